`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_shift_plan.svh"

  localparam time PERIOD = 40ns;

  logic                core_clk = 1'b0;
  logic                hclk = 1'b0;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;
  wire                 src_ready;
  wire                 enc_valid;
  wire  [71:0]         enc_data;
  wire                 hreadyout;
  wire                 hresp;
  wire  [31:0]         hrdata;
  logic [CHAINS:0]     stimulus [CYCLES];

  gerda_imd dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .src_valid  (VALUE_SRC_VALID),
    .src_first  (VALUE_SRC_FIRST),
    .src_data   (VALUE_SRC_DATA),
    .src_ready  (src_ready),
    .enc_valid  (enc_valid),
    .enc_data   (enc_data),
    .enc_ready  (VALUE_ENC_READY),
    .hsel       (VALUE_HSEL),
    .haddr      (VALUE_HADDR),
    .htrans     (VALUE_HTRANS),
    .hwrite     (VALUE_HWRITE),
    .hsize      (VALUE_HSIZE),
    .hwdata     (VALUE_HWDATA),
    .hready     (VALUE_HREADY),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // scan_en changes while both clocks are low, so that the gate latches take it before the edge
  initial begin
    string stimulus_file;
    string samples_file;
    int samples;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) stimulus_file = "stimulus.txt";
    if (!$value$plusargs("samples=%s", samples_file)) samples_file = "samples.txt";
    $readmemb(stimulus_file, stimulus);
    samples = $fopen(samples_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 8);
      {scan_en, scan_in} = stimulus[cycle];
      #(PERIOD / 4);
      $fwrite(samples, "%b\n", scan_out);
      #(PERIOD / 8);
      core_clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      hclk = 1'b0;
    end
    $fclose(samples);
    $display("scan shift testbench: %0d cycles", CYCLES);
    $finish;
  end

endmodule
