`timescale 1ns/1ps

module imd_ahb_tb;

  logic        hclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        record_accepted = 1'b0;
  logic        record_bank = 1'b0;
  logic        output_finished = 1'b0;
  logic        output_bank = 1'b0;

  logic        core_reset_n;
  logic        core_reset_hclk_n;
  logic        bridge_request;
  logic [5:0]  bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic        bridge_error;
  logic [31:0] bridge_read_data;
  logic        enable;
  logic [5:0]  bank0_qp;
  logic [5:0]  bank1_qp;
  logic [16:0] bank0_lambda;
  logic [16:0] bank1_lambda;
  logic [1023:0] rate_table;
  int          failures = 0;

  always #5 hclk = ~hclk;
  always #3.625 core_clk = ~core_clk;

  imd_reset_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .scan_mode(1'b0), .sync_rst_n(core_reset_n));
  imd_reset_sync u_hclk_reset (.clk(hclk), .rst_n(core_rst_n), .scan_mode(1'b0), .sync_rst_n(core_reset_hclk_n));

  imd_ahb dut_ahb (
    .hclk, .hresetn, .core_reset_n(core_reset_hclk_n), .hsel, .haddr, .htrans_active(htrans[1]), .hwrite, .hsize,
    .hwdata, .hready(hreadyout), .hreadyout, .hresp, .hrdata, .bridge_request, .bridge_address, .bridge_write,
    .bridge_write_data, .bridge_acknowledge, .bridge_error, .bridge_read_data
  );

  imd_regs dut_regs (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(1'b0), .bridge_request, .bridge_address, .bridge_write,
    .bridge_write_data, .bridge_acknowledge, .bridge_error, .bridge_read_data, .src_partial(1'b0),
    .src_resync(1'b1), .record_accepted, .record_bank, .update_finished(1'b0), .update_bank(1'b0),
    .output_finished, .output_bank, .enable, .bank0_qp, .bank1_qp, .bank0_lambda, .bank1_lambda, .rate_table
  );

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: 0x%08x, expected 0x%08x", what, seen, wanted);
      failures++;
    end
  endtask

  // one transfer, started right after an edge, returns response and read data
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic error, output logic [31:0] read);
    logic error_seen;
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    do @(posedge hclk); while (!hreadyout);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error_seen = 1'b0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      error_seen = hresp;
    end
    error = hresp;
    read = hrdata;
    if (hresp && !error_seen) begin
      $display("FAIL ERROR response without its first cycle at 0x%03x", address);
      failures++;
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic error_wanted);
    logic        error;
    logic [31:0] read;
    transfer(1'b1, address, data, 3'd2, error, read);
    check($sformatf("write 0x%03x response", address), {31'b0, error}, {31'b0, error_wanted});
  endtask

  task automatic read_word(input logic [11:0] address, input logic [31:0] wanted, input logic error_wanted);
    logic        error;
    logic [31:0] read;
    transfer(1'b0, address, 32'd0, 3'd2, error, read);
    check($sformatf("read 0x%03x response", address), {31'b0, error}, {31'b0, error_wanted});
    if (!error) begin
      check($sformatf("read 0x%03x data", address), read, wanted);
    end
  endtask

  // write to BANK1_QP with a read of it pipelined behind, and core_rst_n falling at a chosen point of the write.
  // ends are hclk edges counted from the first one after the fall
  task automatic pair_at_core_reset(input int point, input logic [31:0] data, output logic write_error,
                                    output int write_end, output logic read_error, output int read_end);
    realtime first_edge;
    fork
      begin
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr = 12'h018;
        hsize = 3'd2;
        @(posedge hclk);
        #1;
        hwrite = 1'b0;
        hwdata = data;
        do @(posedge hclk); while (!hreadyout);
        write_error = hresp;
        write_end = int'(($realtime - first_edge) / 10.0) + 1;
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        do @(posedge hclk); while (!hreadyout);
        read_error = hresp;
        read_end = int'(($realtime - first_edge) / 10.0) + 1;
      end
      begin
        wait (bridge_request);
        if (point == 0) begin
          #1;
        end else begin
          wait (bridge_acknowledge);
          repeat (point) @(posedge hclk);
          #2;
        end
        core_rst_n = 1'b0;
        @(posedge hclk);
        first_edge = $realtime;
      end
    join
    #3 core_rst_n = 1'b1;
    repeat (6) @(posedge hclk);
  endtask

  logic [7:0]  entries [128];
  logic        error;
  logic [31:0] read;
  int          edges;

  initial begin
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(posedge hclk);

    // reset values
    read_word(12'h000, 32'h0, 1'b0);
    read_word(12'h004, 32'h11, 1'b0);

    // banks
    write_word(12'h010, 32'd28, 1'b0);
    read_word(12'h010, 32'd28, 1'b0);
    write_word(12'h010, 32'd52, 1'b1);
    read_word(12'h010, 32'd28, 1'b0);
    write_word(12'h014, 32'h000C0EEE, 1'b0);
    read_word(12'h014, 32'h000C0EEE, 1'b0);
    write_word(12'h01C, 32'hFFFFFFFF, 1'b0);
    read_word(12'h01C, 32'h001F0FFF, 1'b0);
    write_word(12'h018, 32'hFFFFFFF3, 1'b0);
    read_word(12'h018, 32'h33, 1'b0);

    // refused addresses and sizes
    read_word(12'h008, 32'h0, 1'b1);
    write_word(12'h020, 32'h0, 1'b1);
    write_word(12'h180, 32'h0, 1'b1);
    read_word(12'h200, 32'h0, 1'b1);
    write_word(12'h004, 32'h0, 1'b1);
    read_word(12'h100, 32'h0, 1'b1);
    write_word(12'h012, 32'h0, 1'b1);
    transfer(1'b1, 12'h010, 32'd5, 3'd0, error, read);
    check("byte write response", {31'b0, error}, 32'd1);
    transfer(1'b0, 12'h010, 32'd0, 3'd1, error, read);
    check("halfword read response", {31'b0, error}, 32'd1);
    read_word(12'h010, 32'd28, 1'b0);
    write_word(12'h018, 32'd33, 1'b0);
    read_word(12'h008, 32'h0, 1'b1);
    check("hrdata held after a write and an error", hrdata, 32'd28);

    // rate table
    for (int i = 0; i < 128; i++) begin
      entries[i] = 8'((i * 37 + 11) % 256);
    end
    for (int word = 0; word < 32; word++) begin
      write_word(12'h100 + 12'(4 * word), {entries[4*word+3], entries[4*word+2], entries[4*word+1], entries[4*word]},
                 1'b0);
    end
    for (int i = 0; i < 128; i++) begin
      check($sformatf("rate entry %0d", i), 32'(rate_table[8*i +: 8]), 32'(entries[i]));
    end

    // enable blocks the table
    write_word(12'h000, 32'h1, 1'b0);
    read_word(12'h000, 32'h1, 1'b0);
    write_word(12'h100, 32'h0, 1'b1);
    write_word(12'h000, 32'h0, 1'b0);
    write_word(12'h100, {entries[3], entries[2], entries[1], entries[0]}, 1'b0);

    // bank in use
    @(posedge core_clk);
    #1 record_accepted = 1'b1;
    record_bank = 1'b0;
    @(posedge core_clk);
    #1 record_accepted = 1'b0;
    repeat (2) @(posedge hclk);
    read_word(12'h004, 32'h12, 1'b0);
    write_word(12'h010, 32'd30, 1'b1);
    write_word(12'h014, 32'd30, 1'b1);
    write_word(12'h018, 32'd30, 1'b0);
    write_word(12'h100, 32'h0, 1'b1);
    @(posedge core_clk);
    #1 output_finished = 1'b1;
    output_bank = 1'b0;
    @(posedge core_clk);
    #1 output_finished = 1'b0;
    repeat (2) @(posedge hclk);
    read_word(12'h004, 32'h11, 1'b0);
    write_word(12'h010, 32'd30, 1'b0);
    read_word(12'h010, 32'd30, 1'b0);

    // core reset during an outstanding write
    fork
      transfer(1'b1, 12'h018, 32'd7, 3'd2, error, read);
      begin
        repeat (2) @(posedge hclk);
        #2 core_rst_n = 1'b0;
        edges = 0;
        do begin
          @(posedge hclk);
          edges++;
        end while (!(hreadyout && hresp));
      end
    join
    check("write during core reset", {31'b0, error}, 32'd1);
    check("edge of the ERROR completion after core_rst_n falls", 32'(edges), 32'd5);
    read_word(12'h010, 32'd0, 1'b1);
    #3 core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    read_word(12'h010, 32'd30, 1'b0);
    read_word(12'h000, 32'h0, 1'b0);
    check("banks kept over core reset", 32'(bank0_qp), 32'd30);

    // release edges, the fifth edge after core_rst_n rises is the first that accepts
    #2 core_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #3 core_rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    read_word(12'h010, 32'd30, 1'b1);
    #2 core_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    #3 core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    read_word(12'h010, 32'd30, 1'b0);

    // table kept over core reset
    for (int i = 0; i < 128; i++) begin
      check($sformatf("rate entry %0d after core reset", i), 32'(rate_table[8*i +: 8]), 32'(entries[i]));
    end

    // hresetn pulse with a request outstanding
    fork
      begin
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr = 12'h018;
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = 32'd44;
      end
      begin
        wait (bridge_request);
        @(posedge hclk);
        #2 hresetn = 1'b0;
        @(posedge hclk);
        #2 hresetn = 1'b1;
      end
    join
    check("hreadyout after hresetn", {31'b0, hreadyout}, 32'd1);
    @(posedge hclk);
    read_word(12'h018, 32'd44, 1'b0);
    write_word(12'h018, 32'd45, 1'b0);
    read_word(12'h018, 32'd45, 1'b0);

    // core reset before the core answers (point 0), while the answer is in the first synchroniser stage (point 1),
    // and just after it has left the synchroniser (point 2)
    for (int point = 0; point <= 2; point++) begin
      int   write_end;
      int   read_end;
      logic read_error;
      logic taken;
      taken = point == 2;
      pair_at_core_reset(point, 32'(46 + point), error, write_end, read_error, read_end);
      check($sformatf("write at point %0d, response", point), {31'b0, error}, {31'b0, ~taken});
      check($sformatf("write at point %0d, end edge", point), 32'(write_end), taken ? 32'd2 : 32'd5);
      check($sformatf("read behind it at point %0d, response", point), {31'b0, read_error}, 32'd1);
      check($sformatf("read behind it at point %0d, end edge", point), 32'(read_end), taken ? 32'd5 : 32'd7);
      read_word(12'h018, point == 0 ? 32'd45 : 32'(46 + point), 1'b0);
    end

    if (failures == 0) begin
      $display("PASS imd_ahb_tb");
    end else begin
      $display("FAIL imd_ahb_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL imd_ahb_tb: watchdog");
    $finish;
  end

endmodule
