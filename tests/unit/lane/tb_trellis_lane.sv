module tb_trellis_lane;

  parameter int POSITIONS = 64;
  parameter int BLOCKS = 50;
  localparam int PBITS = $clog2(POSITIONS);
  localparam int RECORD = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [7:0]  rate_mem [128];
  logic [31:0] block_mem [BLOCKS * RECORD];
  logic [127:0][7:0] rate_table;

  logic                      fill;
  logic [9:0][6:0]           level_ctx;
  logic [14:0][6:0]          sig_ctx;
  logic [14:0][6:0]          last_ctx;
  logic [6:0]                cbf_ctx;
  logic                      tables_ready;
  logic [4:0][13:0][11:0]    run_cost;
  logic [3:0][13:0][6:0]     run_end;
  logic [4:0][15:0]          first_pair;
  logic [15:0]               cbf_pair;

  logic                      block8;
  logic                      in_valid;
  logic                      in_ready;
  logic                      in_last;
  logic [5:0]                in_position;
  logic [11:0]               in_q;
  logic                      in_sign;
  logic [15:0]               in_dd1;
  logic [15:0]               in_dd0;

  logic                      choice_valid;
  logic [POSITIONS-1:0][1:0] choice;
  logic                      done;
  logic [18:0]               rate;
  logic                      nonzero;
  logic [9:0][6:0]           level_ctx_out;
  logic [14:0][6:0]          sig_ctx_out;
  logic [14:0][6:0]          last_ctx_out;
  logic [6:0]                cbf_ctx_out;
  logic [PBITS-1:0]          level_read;
  logic [1:0][15:0]          level;
  logic                      release_lane;

  imd_trellis_table u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill       (fill),
    .level_ctx  (level_ctx),
    .cbf_ctx    (cbf_ctx),
    .rate_table (rate_table),
    .ready      (tables_ready),
    .run_cost   (run_cost),
    .run_end    (run_end),
    .first_pair (first_pair),
    .cbf_pair   (cbf_pair)
  );

  imd_trellis_lane #(.POSITIONS(POSITIONS)) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .loop_rst_n    (rst_n),
    .flags_rst_n   (rst_n),
    .block8        (block8),
    .tables_ready  (tables_ready),
    .sig_ctx       (sig_ctx),
    .last_ctx      (last_ctx),
    .level_ctx     (level_ctx),
    .cbf_ctx       (cbf_ctx),
    .run_cost      (run_cost),
    .run_end       (run_end),
    .first_pair    (first_pair),
    .cbf_pair      (cbf_pair),
    .rate_table    (rate_table),
    .replay_table  (rate_table),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_last       (in_last),
    .in_position   (in_position),
    .in_q          (in_q),
    .in_sign       (in_sign),
    .in_dd1        (in_dd1),
    .in_dd0        (in_dd0),
    .choice_valid  (choice_valid),
    .choice        (choice),
    .q_store       (),
    .sign_store    (),
    .done          (done),
    .rate          (rate),
    .nonzero       (nonzero),
    .level_ctx_out (level_ctx_out),
    .sig_ctx_out   (sig_ctx_out),
    .last_ctx_out  (last_ctx_out),
    .cbf_ctx_out   (cbf_ctx_out),
    .level_read    (level_read),
    .level         (level),
    .release_lane  (release_lane),
    .active        ()
  );

  int errors = 0;
  int tested = 0;

  task automatic check(input string what, input int block, input int got, input int want);
    if (got != want) begin
      errors++;
      if (errors < 20) begin
        $display("block %0d: %s is %0d, expected %0d", block, what, got, want);
      end
    end
  endtask

  initial begin
    $readmemh("rate.hex", rate_mem);
    $readmemh("blocks.hex", block_mem);
    for (int i = 0; i < 128; i++) begin
      rate_table[i] = rate_mem[i];
    end
    fill = 1'b0;
    in_valid = 1'b0;
    release_lane = 1'b0;
    level_read = '0;
    block8 = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int b = 0; b < BLOCKS; b++) begin
      int base;
      int beats;
      int settle;
      base = b * RECORD;
      if (POSITIONS == 16 && block_mem[base] != 0) begin
        continue;
      end
      tested++;

      @(negedge clk);
      block8 = block_mem[base][0];
      for (int i = 0; i < 15; i++) begin
        sig_ctx[i] = block_mem[base + 1 + i][6:0];
        last_ctx[i] = block_mem[base + 16 + i][6:0];
      end
      for (int i = 0; i < 10; i++) begin
        level_ctx[i] = block_mem[base + 31 + i][6:0];
      end
      cbf_ctx = block_mem[base + 41][6:0];
      fill = 1'b1;
      @(negedge clk);
      fill = 1'b0;

      beats = block_mem[base + 42];
      for (int i = 0; i < beats; i++) begin
        logic [31:0] word;
        word = block_mem[base + 43 + 3 * i];
        in_valid = 1'b1;
        in_position = word[18:13];
        in_sign = word[12];
        in_q = word[11:0];
        in_dd1 = block_mem[base + 44 + 3 * i][15:0];
        in_dd0 = block_mem[base + 45 + 3 * i][15:0];
        in_last = i == beats - 1;
        @(posedge clk);
        while (!in_ready) begin
          @(posedge clk);
        end
        @(negedge clk);
      end
      in_valid = 1'b0;

      settle = 0;
      while (!done) begin
        @(posedge clk);
        settle++;
        if (settle > 200) begin
          $display("block %0d: no done", b);
          $finish;
        end
      end
      @(negedge clk);

      check("rate", b, int'(rate), int'(block_mem[base + 256]));
      check("nonzero", b, int'(nonzero), int'(block_mem[base + 257]));
      for (int p = 0; p < beats; p++) begin
        check($sformatf("choice %0d", p), b, int'(choice[p]), int'(block_mem[base + 258 + p]));
      end
      for (int i = 0; i < 10; i++) begin
        check($sformatf("level ctx %0d", i), b, int'(level_ctx_out[i]), int'(block_mem[base + 322 + i]));
      end
      for (int i = 0; i < 15; i++) begin
        check($sformatf("sig ctx %0d", i), b, int'(sig_ctx_out[i]), int'(block_mem[base + 332 + i]));
        check($sformatf("last ctx %0d", i), b, int'(last_ctx_out[i]), int'(block_mem[base + 347 + i]));
      end
      if (!block8) begin
        check("cbf ctx", b, int'(cbf_ctx_out), int'(block_mem[base + 362]));
      end

      for (int p = 0; p < beats; p += 2) begin
        level_read = p[PBITS-1:0];
        @(negedge clk);
        for (int i = 0; i < 2; i++) begin
          int want;
          logic [31:0] word;
          word = block_mem[base + 43 + 3 * (beats - 1 - (p + i))];
          case (block_mem[base + 258 + p + i])
            2: want = word[11:0];
            1: want = word[11:0] - 1;
            default: want = 0;
          endcase
          if (word[12]) begin
            want = -want;
          end
          check($sformatf("level %0d", p + i), b, int'(signed'(level[i])), want);
        end
      end

      release_lane = 1'b1;
      @(negedge clk);
      release_lane = 1'b0;
    end

    if (errors == 0) begin
      $display("PASS %0d blocks", tested);
    end else begin
      $display("FAIL %0d errors in %0d blocks", errors, tested);
    end
    $finish;
  end

endmodule
