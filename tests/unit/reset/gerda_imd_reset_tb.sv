`timescale 1ns/1ps

module gerda_imd_reset_tb;

  localparam realtime CORE_PERIOD = 7.25;
  localparam realtime AHB_PERIOD = 10.0;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        src_valid = 1'b0;
  logic        src_first = 1'b0;
  logic [63:0] src_data = '0;
  logic        src_ready;
  logic        enc_valid;
  logic [71:0] enc_data;
  logic        enc_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [47:0] scan_out;
  int          failures = 0;

  gerda_imd dut (
    .core_clk, .core_rst_n, .hclk, .hresetn, .src_valid, .src_first, .src_data, .src_ready, .enc_valid, .enc_data,
    .enc_ready, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready(hreadyout), .hreadyout, .hresp, .hrdata,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out
  );

  // clocks
  realtime core_edge = 0;
  realtime ahb_edge = 0;

  initial begin
    #1.0;
    forever begin
      core_clk = 1'b1;
      core_edge = $realtime;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #2.3;
    forever begin
      hclk = 1'b1;
      ahb_edge = $realtime;
      #(AHB_PERIOD / 2.0);
      hclk = 1'b0;
      #(AHB_PERIOD / 2.0);
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: 0x%08x, expected 0x%08x", what, seen, wanted);
      failures++;
    end
  endtask

  // port and bridge flops change only just after a rising edge of their own clock
  int off_edge_count [string];

  task automatic off_edge_change(input string what, input realtime clock_edge);
    if ($realtime > 1.0 && $realtime != clock_edge) begin
      if (!off_edge_count.exists(what)) begin
        off_edge_count[what] = 0;
      end
      if (off_edge_count[what] < 3) begin
        $display("FAIL %s changed at %0.3f ns, %0.3f ns after its clock edge", what, $realtime, $realtime - clock_edge);
      end
      off_edge_count[what]++;
      failures++;
    end
  endtask

  always @(src_ready) off_edge_change("src_ready", core_edge);
  always @(enc_valid) off_edge_change("enc_valid", core_edge);
  always @(enc_data) off_edge_change("enc_data", core_edge);
  always @(dut.bridge_acknowledge) off_edge_change("bridge_acknowledge", core_edge);
  always @(hreadyout or hresp) if (hresetn) off_edge_change("hreadyout or hresp", ahb_edge);
  always @(dut.bridge_request) off_edge_change("bridge_request", ahb_edge);

  // port values from the third core_clk edge of each core reset on
  int core_low_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      if (core_low_edges >= 3) begin
        check("src_ready in core reset", {31'd0, src_ready}, 32'd0);
        check("enc_valid in core reset", {31'd0, enc_valid}, 32'd0);
        check("enc_data in core reset", {31'd0, |enc_data}, 32'd0);
      end
    end
  end

  // ahb-lite manager, one transfer at a time
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output logic error,
                          output logic [31:0] read);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(posedge hclk); while (!hreadyout);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (!hreadyout);
    error = hresp;
    read = hrdata;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic error_wanted);
    logic        error;
    logic [31:0] read;
    transfer(1'b1, address, data, error, read);
    check($sformatf("write 0x%03x at %0t, response", address, $time), {31'b0, error}, {31'b0, error_wanted});
  endtask

  task automatic read_word(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted);
    logic        error;
    logic [31:0] read;
    transfer(1'b0, address, 32'd0, error, read);
    check($sformatf("read 0x%03x at %0t, response", address, $time), {31'b0, error}, 32'd0);
    check($sformatf("read 0x%03x at %0t, data", address, $time), read & mask, wanted);
  endtask

  // decide record: DC in slot 0 of every block, random pixels
  logic [63:0] record [37];

  function automatic void make_record(input logic slice_start, input logic bank, input int seed);
    record[0] = {40'd0, 8'(seed), 1'b0, 7'(seed), 4'b0000, 1'b0, bank, slice_start, 1'b0};
    record[1] = {16{4'd2}};
    record[2] = '1;
    record[3] = '1;
    record[4] = {32'd0, {4{8'hF2}}};
    for (int beat = 5; beat < 37; beat++) begin
      record[beat] = {32'(seed * 2654435761 + beat * 40503), 32'(beat * 69069 + seed * 1013904223)};
    end
  endfunction

  task automatic send(input int first, input int last);
    for (int beat = first; beat <= last; beat++) begin
      #1;
      src_valid = 1'b1;
      src_first = beat == 0;
      src_data = record[beat];
      do @(posedge core_clk); while (!src_ready);
      #1;
      src_valid = 1'b0;
    end
  endtask

  task automatic configure();
    write_word(12'h010, 32'd26, 1'b0);
    write_word(12'h014, 32'h000C_0EEE, 1'b0);
    write_word(12'h018, 32'd30, 1'b0);
    write_word(12'h01C, 32'h000C_0EEE, 1'b0);
    for (int word = 0; word < 32; word++) begin
      write_word(12'h100 + 12'(4 * word), 32'h2020_2020, 1'b0);
    end
    write_word(12'h000, 32'd1, 1'b0);
  endtask

  task automatic align(input bit on_core_clk);
    if (on_core_clk) begin
      @(posedge core_clk);
    end else begin
      @(posedge hclk);
    end
  endtask

  // a core reset with both edges placed a little before a rising edge of the given clock, while enc_valid is held
  // high, a source record is half received and a write waits for the core
  task automatic reset_near_edges(input bit on_core_clk, input realtime lead, input int seed);
    logic        error;
    logic [31:0] read;
    realtime     period;
    period = on_core_clk ? CORE_PERIOD : AHB_PERIOD;

    make_record(1'b1, 1'b0, seed);
    send(0, 36);
    wait (enc_valid);
    make_record(1'b0, 1'b0, seed + 1);
    fork
      send(0, 36);
      transfer(1'b1, 12'h01C, 32'h000C_0EEE, error, read);
      begin
        wait (dut.bridge_request);
        repeat (2) @(posedge core_clk);
        align(on_core_clk);
        #(period - lead);
        core_rst_n = 1'b0;
      end
    join_any
    wait (!core_rst_n);
    repeat (2) @(posedge hclk);
    disable fork;
    #1;
    src_valid = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (12) @(posedge core_clk);
    align(on_core_clk);
    #(period - lead);
    core_rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    check("src_ready after release", {31'd0, src_ready}, 32'd0);
    check("enc_valid after release", {31'd0, enc_valid}, 32'd0);
    write_word(12'h000, 32'd1, 1'b0);
  endtask

  initial begin
    logic        error;
    logic [31:0] read;

    #0.5;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    configure();

    // a bank is in use from the header beat of a record that names it
    make_record(1'b1, 1'b1, 1);
    send(0, 9);
    repeat (4) @(posedge core_clk);
    write_word(12'h018, 32'd31, 1'b1);
    write_word(12'h01C, 32'h000C_0EEE, 1'b1);
    write_word(12'h010, 32'd26, 1'b0);
    read_word(12'h004, 32'h6, 32'h4);
    read_word(12'h018, 32'h3F, 32'd30);

    // a header that cuts the record short frees its bank
    make_record(1'b1, 1'b0, 2);
    send(0, 9);
    repeat (4) @(posedge core_clk);
    write_word(12'h018, 32'd31, 1'b0);
    write_word(12'h010, 32'd27, 1'b1);
    read_word(12'h004, 32'h6, 32'h2);
    send(10, 36);
    write_word(12'h010, 32'd27, 1'b1);
    enc_ready = 1'b1;
    wait (enc_valid && enc_ready && enc_data[69]);
    @(posedge core_clk);
    #1;
    enc_ready = 1'b0;
    repeat (20) @(posedge core_clk);
    read_word(12'h004, 32'h7, 32'h1);
    write_word(12'h010, 32'd26, 1'b0);

    // core reset edges near core_clk and hclk edges
    reset_near_edges(1'b1, 0.2, 10);
    reset_near_edges(1'b0, 0.2, 20);
    reset_near_edges(1'b1, 0.6, 30);
    reset_near_edges(1'b0, 0.6, 40);

    foreach (off_edge_count[what]) begin
      $display("%s changed away from its clock edge %0d times", what, off_edge_count[what]);
    end
    if (failures == 0) begin
      $display("PASS gerda_imd_reset_tb");
    end else begin
      $display("FAIL gerda_imd_reset_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL gerda_imd_reset_tb: watchdog");
    $finish;
  end

endmodule
