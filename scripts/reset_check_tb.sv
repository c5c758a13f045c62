`timescale 1ns/1ps
module reset_check_tb;

  localparam realtime CORE_PERIOD = 7.25ns;
  localparam realtime HCLK_PERIOD = 10ns;
  localparam realtime EDGE_MARGIN = 1ns;
  localparam int HOLD_CYCLES = 12;
  localparam int SETTLE_CYCLES = 6;
  localparam int AFTER_CYCLES = 32;
  localparam int REPORT_LIMIT = 20;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  wire         src_ready;
  wire         enc_valid;
  wire  [71:0] enc_data;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [47:0] scan_out;
  realtime     core_rise = 0;

  gerda_imd dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .src_valid  (1'b0),
    .src_first  (1'b0),
    .src_data   (64'd0),
    .src_ready  (src_ready),
    .enc_valid  (enc_valid),
    .enc_data   (enc_data),
    .enc_ready  (1'b1),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // clocks, hclk offset from core_clk
  initial begin
    #1.3ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  always #(CORE_PERIOD / 2) begin
    core_clk = ~core_clk;
    if (core_clk) core_rise = $realtime;
  end

  // checks
  string phase = "power-up";
  bit    checking = 1'b0;
  int    failures = 0;
  int    core_samples = 0;
  int    fabric_samples = 0;

  function automatic void expect_value(string name, logic [71:0] value, logic [71:0] reset_value);
    if ($isunknown(value)) begin
      report_unknown(name);
    end else if (value !== reset_value) begin
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("error: %0t ps, %s: %s is %0h, reset value %0h", $time, phase, name, value, reset_value);
    end
  endfunction

  function automatic void report_unknown(string name);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("error: %0t ps, %s: %s is unknown", $time, phase, name);
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      expect_value("src_ready", 72'(src_ready), 72'd0);
      expect_value("enc_valid", 72'(enc_valid), 72'd0);
      expect_value("enc_data", enc_data, 72'd0);
      `include "reset_check_internal.svh"
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_samples++;
      expect_value("hreadyout", 72'(hreadyout), 72'd1);
      expect_value("hresp", 72'(hresp), 72'd0);
      expect_value("hrdata", 72'(hrdata), 72'd0);
    end
  end

  // reset edges keep a margin from the rising edges of both clocks
  task automatic wait_for_gap();
    @(negedge hclk);
    while ($realtime - core_rise < EDGE_MARGIN || core_rise + CORE_PERIOD - $realtime < EDGE_MARGIN)
      #0.25ns;
  endtask

  task automatic pulse(bit core, bit fabric, string name);
    phase = {name, " asserted"};
    wait_for_gap();
    if (core) core_rst_n = 1'b0;
    if (fabric) hresetn = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    release_after(core, fabric, name);
  endtask

  task automatic release_after(bit core, bit fabric, string name);
    phase = {name, " held"};
    checking = 1'b1;
    repeat (HOLD_CYCLES - SETTLE_CYCLES) @(posedge hclk);
    wait_for_gap();
    phase = {name, " released"};
    if (core) core_rst_n = 1'b1;
    if (fabric) hresetn = 1'b1;
    repeat (AFTER_CYCLES) @(posedge hclk);
  endtask

  // both resets fall before the first clock edge, as at power-up
  initial begin
    #0.5ns;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge hclk);
    release_after(1'b1, 1'b1, "power-up");
    pulse(1'b1, 1'b0, "core_rst_n");
    pulse(1'b0, 1'b1, "hresetn");
    pulse(1'b1, 1'b1, "both resets");
    @(negedge hclk);
    $display("%0d core_clk and %0d hclk samples checked", core_samples, fabric_samples);
    if (failures > REPORT_LIMIT)
      $display("%0d more errors", failures - REPORT_LIMIT);
    $display("RESET CHECK %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
