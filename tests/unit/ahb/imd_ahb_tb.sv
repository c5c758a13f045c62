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
    .hclk, .hresetn, .core_reset_n(core_reset_hclk_n), .scan_en(1'b0), .hsel, .haddr, .htrans_active(htrans[1]), .hwrite, .hsize,
    .hwdata, .hready(hreadyout), .hreadyout, .hresp, .hrdata, .bridge_request, .bridge_address, .bridge_write,
    .bridge_write_data, .bridge_acknowledge, .bridge_error, .bridge_read_data
  );

  imd_regs dut_regs (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(1'b0), .bridge_request, .bridge_address, .bridge_write,
    .bridge_write_data, .bridge_acknowledge, .bridge_error, .bridge_read_data, .src_partial(1'b0), .partial_banks(2'b00),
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

  // port and bridge flops change only at an edge of their own clock
  realtime hclk_edge = 0;
  realtime core_edge = 0;
  int      off_edge = 0;

  always @(posedge hclk) hclk_edge = $realtime;
  always @(posedge core_clk) core_edge = $realtime;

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

  // hresetn asserts asynchronously by the AHB rules, so its own effect is left out
  always @(hreadyout or hresp or hrdata) if (hresetn) off_edge_change("hreadyout, hresp or hrdata", hclk_edge);
  always @(bridge_request) off_edge_change("bridge_request", hclk_edge);
  always @(dut_ahb.acknowledge) off_edge_change("acknowledge seen by the bridge", hclk_edge);
  always @(bridge_acknowledge or bridge_error or bridge_read_data) off_edge_change("bridge answer", core_edge);
  always @(core_reset_n) off_edge_change("core reset in the core domain", core_edge);
  always @(core_reset_hclk_n) off_edge_change("core reset in the hclk domain", hclk_edge);

  // register contents as the core holds them
  function automatic logic [31:0] register_value(input logic [11:0] address);
    case (address)
      12'h000: return {31'd0, enable};
      12'h010: return {26'd0, bank0_qp};
      12'h014: return {11'd0, bank0_lambda[16:12], 4'd0, bank0_lambda[11:0]};
      12'h018: return {26'd0, bank1_qp};
      12'h01C: return {11'd0, bank1_lambda[16:12], 4'd0, bank1_lambda[11:0]};
      default: return 32'hDEAD_BEEF;
    endcase
  endfunction

  // release sweep: one read per core reset, its address phase sampled at hclk edge k after core_rst_n rises,
  // with the rise placed at 20 points of the hclk period
  int release_okay [1:8];
  int release_error [1:8];

  task automatic release_sweep(input int first_accepting);
    logic        error;
    logic [31:0] read;
    for (int k = 1; k <= 8; k++) begin
      release_okay[k] = 0;
      release_error[k] = 0;
    end
    for (int point = 0; point < 20; point++) begin
      for (int k = 1; k <= 8; k++) begin
        @(posedge hclk);
        #2 core_rst_n = 1'b0;
        repeat (8) @(posedge hclk);
        #(0.25 + 0.5 * point) core_rst_n = 1'b1;
        repeat (k - 1) @(posedge hclk);
        transfer(1'b0, 12'h018, 32'd0, 3'd2, error, read);
        if (error) begin
          release_error[k]++;
        end else begin
          release_okay[k]++;
          check($sformatf("read after release at edge %0d", k), read, register_value(12'h018));
        end
        repeat (6) @(posedge hclk);
      end
    end
    for (int k = 1; k <= 8; k++) begin
      $display("release: address phase at hclk edge %0d, %0d OKAY, %0d ERROR", k, release_okay[k], release_error[k]);
      if (k <= 2) begin
        check($sformatf("OKAY at hclk edge %0d after release", k), 32'(release_okay[k]), 32'd0);
      end
      if (k >= first_accepting) begin
        check($sformatf("ERROR at hclk edge %0d after release", k), 32'(release_error[k]), 32'd0);
      end
    end
  endtask

  // short core_rst_n pulses placed at many points of a write, with reads of other registers behind it. A read
  // that ends OKAY must return its own register, and the write must have taken effect if it ended OKAY
  int pulse_write_okay;
  int pulse_write_error;

  task automatic pulse_sweep(input realtime width, input int points);
    logic        error;
    logic [31:0] read;
    logic [11:0] addresses [4] = '{12'h010, 12'h014, 12'h01C, 12'h000};
    logic [31:0] value;
    logic        write_error;
    pulse_write_okay = 0;
    pulse_write_error = 0;
    for (int point = 0; point < points; point++) begin
      value = 32'(point % 52);
      fork
        begin
          transfer(1'b1, 12'h018, value, 3'd2, write_error, read);
        end
        begin
          @(posedge hclk);
          #(1.0 + 0.37 * point);
          core_rst_n = 1'b0;
          #(width);
          core_rst_n = 1'b1;
        end
      join
      if (write_error) begin
        pulse_write_error++;
      end else begin
        pulse_write_okay++;
        check($sformatf("BANK1_QP after an OKAY write, pulse %0.1f ns at point %0d", width, point),
              register_value(12'h018), value);
      end
      for (int round = 0; round < 2; round++) begin
        foreach (addresses[i]) begin
          transfer(1'b0, addresses[i], 32'd0, 3'd2, error, read);
          if (!error) begin
            check($sformatf("read 0x%03x after a pulse of %0.1f ns at point %0d", addresses[i], width, point), read,
                  register_value(addresses[i]));
          end
        end
      end
      repeat (8) @(posedge hclk);
      foreach (addresses[i]) begin
        transfer(1'b0, addresses[i], 32'd0, 3'd2, error, read);
        check($sformatf("read 0x%03x settled after a pulse at point %0d, response", addresses[i], point),
              {31'b0, error}, 32'd0);
        check($sformatf("read 0x%03x settled after a pulse at point %0d, data", addresses[i], point), read,
              register_value(addresses[i]));
      end
    end
    $display("pulses of %0.1f ns: write OKAY %0d, ERROR %0d", width, pulse_write_okay, pulse_write_error);
  endtask

  logic [7:0]  entries [128];
  logic        error;
  logic [31:0] read;
  int          edges;
  int          first_accepting = 4;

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

    // release edges: a transfer sampled at the second edge after core_rst_n rises is refused, one at the fourth
    // is accepted
    #2 core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #3 core_rst_n = 1'b1;
    repeat (1) @(posedge hclk);
    read_word(12'h010, 32'd30, 1'b1);
    #2 core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #3 core_rst_n = 1'b1;
    repeat (3) @(posedge hclk);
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
    // and just after it has left the synchroniser (point 2). a write that ends with ERROR may have been performed,
    // and the read behind it is refused two edges after its address phase, or at edge 5 if that came earlier
    for (int point = 0; point <= 2; point++) begin
      int   write_end;
      int   read_end;
      logic read_error;
      pair_at_core_reset(point, 32'(46 + point), error, write_end, read_error, read_end);
      $display("core reset at point %0d: write ended with %0s at hclk edge %0d", point, error ? "ERROR" : "OKAY",
               write_end);
      if (error) begin
        check($sformatf("write at point %0d, ERROR edge", point), 32'(write_end), 32'd5);
      end else if (write_end > 3) begin
        check($sformatf("write at point %0d, OKAY edge", point), 32'(write_end), 32'd3);
      end
      check($sformatf("read behind it at point %0d, response", point), {31'b0, read_error}, 32'd1);
      check($sformatf("read behind it at point %0d, end edge", point), 32'(read_end),
            write_end <= 2 ? 32'd5 : 32'(write_end + 2));
      if (!error || bank1_qp != 6'(45 + point)) begin
        read_word(12'h018, 32'(46 + point), 1'b0);
      end else begin
        read_word(12'h018, 32'(45 + point), 1'b0);
      end
    end

    // release edges at every phase
    release_sweep(first_accepting);

    // short core resets in mid-transfer: the shortest allowed, and the 15 ns pulse of the design review
    pulse_sweep(30.0, 160);
    pulse_sweep(15.0, 160);

    foreach (off_edge_count[what]) begin
      $display("%s changed away from its clock edge %0d times", what, off_edge_count[what]);
    end
    if (failures == 0) begin
      $display("PASS imd_ahb_tb");
    end else begin
      $display("FAIL imd_ahb_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL imd_ahb_tb: watchdog");
    $finish;
  end

endmodule
