`timescale 1ns/1ps

module imd_out_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        out_free;
  logic        coef_out_write = 1'b0;
  logic [6:0]  coef_out_index = '0;
  logic [31:0] coef_out_data = '0;
  logic        out_post = 1'b0;
  logic [6:0]  out_mb_x = '0;
  logic [7:0]  out_mb_y = '0;
  logic [5:0]  out_qp = '0;
  logic        out_bank = 1'b0;
  logic        out_slice_start = 1'b0;
  logic        out_t8 = 1'b0;
  logic [3:0]  out_cbp = '0;
  logic [63:0] out_modes = '0;
  logic        enc_valid;
  logic [71:0] enc_data;
  logic        enc_ready = 1'b0;
  logic        output_finished;
  logic        output_bank;
  int          failures = 0;
  int          ready_percent = 100;
  int          finished [2] = '{0, 0};

  always #3.625 clk = ~clk;

  imd_out dut (
    .clk, .rst_n, .scan_en(1'b0), .out_free, .coef_out_write, .coef_out_index, .coef_out_data, .out_post, .out_mb_x,
    .out_mb_y, .out_qp, .out_bank, .out_slice_start, .out_t8, .out_cbp, .out_modes, .enc_valid, .enc_data, .enc_ready,
    .output_finished, .output_bank
  );

  logic [71:0] expected [$];

  // macroblock producer in the way imd_decide posts
  task automatic post(input int seed, input logic t8, input logic [3:0] cbp);
    logic [31:0] words [128];
    logic [63:0] modes;
    for (int word = 0; word < 128; word++) begin
      words[word] = {16'(seed * 1000 + 2 * word + 1), 16'(seed * 1000 + 2 * word)};
    end
    modes = {32'(seed * 2654435761), 32'(seed * 40503)};
    if (t8) begin
      modes[63:16] = '0;
    end
    expected.push_back({2'd0, 1'b0, 39'd0, 1'(seed), t8, cbp, 2'b00, 6'(seed + 10), 8'(seed), 1'b0, 7'(seed + 3)});
    expected.push_back({2'd1, cbp == 4'd0, 5'd0, modes});
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (cbp[quadrant]) begin
        for (int beat = 0; beat < 16; beat++) begin
          logic last;
          logic [3:0] block;
          last = 1'b1;
          for (int later = quadrant + 1; later < 4; later++) begin
            if (cbp[later]) last = 1'b0;
          end
          last = last && beat == 15;
          block = t8 ? 4'(quadrant) : 4'(4 * quadrant + beat / 4);
          expected.push_back({2'd2, last, 1'b0, block, words[32*quadrant+2*beat+1], words[32*quadrant+2*beat]});
        end
      end
    end
    while (!out_free) @(posedge clk);
    for (int word = 0; word < 128; word++) begin
      #1;
      coef_out_write = 1'b1;
      coef_out_index = 7'(word);
      coef_out_data = words[word];
      @(posedge clk);
      #1;
      coef_out_write = 1'b0;
      if ($urandom_range(3) == 0) @(posedge clk);
    end
    #1;
    out_post = 1'b1;
    out_mb_x = 7'(seed + 3);
    out_mb_y = 8'(seed);
    out_qp = 6'(seed + 10);
    out_bank = 1'(seed);
    out_slice_start = 1'(seed);
    out_t8 = t8;
    out_cbp = cbp;
    out_modes = modes;
    @(posedge clk);
    #1;
    out_post = 1'b0;
    out_modes = '0;
  endtask

  // coder side
  logic        held_valid = 1'b0;
  logic [71:0] held_data;
  logic [71:0] moved_data = '0;
  int          beats = 0;

  always @(posedge clk) begin
    if (held_valid && (!enc_valid || enc_data !== held_data)) begin
      $display("FAIL beat changed while stalled");
      failures++;
    end
    if (!enc_valid && enc_data !== moved_data) begin
      $display("FAIL enc_data %h while not valid, last beat %h", enc_data, moved_data);
      failures++;
    end
    if (enc_valid && enc_ready) begin
      moved_data <= enc_data;
    end
    held_valid <= enc_valid & ~enc_ready;
    held_data <= enc_data;
    if (enc_valid && enc_ready) begin
      beats++;
      if (expected.size() == 0) begin
        $display("FAIL unexpected beat %h", enc_data);
        failures++;
      end else if (enc_data !== expected[0]) begin
        $display("FAIL beat %0d: %h, expected %h", beats, enc_data, expected[0]);
        failures++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
    end
    if (output_finished) begin
      finished[output_bank]++;
    end
    enc_ready <= $urandom_range(99) < ready_percent;
  end

  int cycles;

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    post(1, 1'b0, 4'b1111);
    post(2, 1'b1, 4'b0101);
    post(3, 1'b0, 4'b0000);
    post(4, 1'b1, 4'b1000);
    ready_percent = 30;
    post(5, 1'b0, 4'b0110);
    post(6, 1'b0, 4'b1111);
    post(7, 1'b1, 4'b0000);
    ready_percent = 0;
    repeat (300) @(posedge clk);
    ready_percent = 100;
    post(8, 1'b0, 4'b0011);
    wait (expected.size() == 0);
    repeat (5) @(posedge clk);
    if (finished[0] != 4 || finished[1] != 4) begin
      $display("FAIL finished counts %0d %0d, expected 4 4", finished[0], finished[1]);
      failures++;
    end

    // full rate with the coder always ready
    cycles = 0;
    post(9, 1'b0, 4'b1111);
    fork
      post(10, 1'b0, 4'b1111);
      begin
        wait (expected.size() == 66);
        while (expected.size() != 0) begin
          @(posedge clk);
          cycles++;
        end
      end
    join
    $display("66 beats in %0d cycles", cycles);
    if (cycles > 4 * 66) begin
      $display("FAIL link rate");
      failures++;
    end

    if (failures == 0) begin
      $display("PASS imd_out_tb");
    end else begin
      $display("FAIL imd_out_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL imd_out_tb: watchdog, %0d beats left", expected.size());
    $finish;
  end

endmodule
