module tb_lane;

  parameter int CASES = 20;
  localparam int LANES = 3;
  localparam int RECORD = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [7:0]  rate_mem [128];
  logic [31:0] mem [CASES * RECORD];

  logic [127:0][7:0]              rate_table;
  logic [5:0]                     mb_qp;
  logic [16:0]                    mb_lambda;
  logic [40:0][6:0]               p4_ctx;
  logic                           p4_ctx_valid;
  logic [33:0][6:0]               p8_ctx;
  logic                           p8_ctx_valid;
  logic [LANES-1:0]               lane_path;
  logic [LANES-1:0]               lane_start;
  logic [LANES-1:0]               fe4_valid;
  logic [15:0][7:0]               fe4_source;
  logic [15:0][7:0]               fe4_pred;
  logic [LANES-1:0]               fe8_valid;
  logic                           fe8_replay;
  logic [2:0]                     fe8_row;
  logic [7:0][7:0]                fe8_source;
  logic [7:0][7:0]                fe8_pred;

  logic [LANES-1:0]               coef_valid;
  logic [LANES-1:0]               coef_ready;
  logic [LANES-1:0]               coef_last;
  logic [LANES-1:0][5:0]          coef_position;
  logic [LANES-1:0][11:0]         coef_q;
  logic [LANES-1:0]               coef_sign;
  logic [LANES-1:0][15:0]         coef_dd1;
  logic [LANES-1:0][15:0]         coef_dd0;
  logic [LANES-1:0][15:0]         coef_dq;

  logic [LANES-1:0]               choice_valid;
  logic [LANES-1:0][63:0][1:0]    choice;
  logic [LANES-1:0][63:0][11:0]   lane_q;
  logic [LANES-1:0][63:0]         lane_sign;
  logic [LANES-1:0]               lane_ctx_valid;
  logic [LANES-1:0][18:0]         lane_rate;
  logic [LANES-1:0]               lane_nonzero;
  logic [LANES-1:0][40:0][6:0]    lane_ctx;
  logic [LANES-1:0][5:0]          lane_level_read;
  logic [LANES-1:0][1:0][15:0]    lane_level;
  logic [LANES-1:0]               lane_release;
  logic [LANES-1:0]               lane_replay;
  logic [LANES-1:0]               lane_done;
  logic [LANES-1:0][21:0]         lane_ssd;
  logic [LANES-1:0][7:0][7:0]     lane_edge_right;
  logic [LANES-1:0][7:0][7:0]     lane_edge_bottom;

  logic        win_valid;
  logic [2:0]  win_lane;
  logic        win_path;
  logic [3:0]  win_block;
  logic        win_mb_half;
  logic        recon_read;
  logic        recon_read_path;
  logic [5:0]  recon_read_address;
  logic [63:0] recon_read_data;

  for (genvar l = 0; l < LANES; l++) begin : g_fwd
    imd_fwd #(.HAS4(1'b1), .HAS8(l < 2)) u_fwd (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .mb_qp         (mb_qp),
      .mb_lambda     (mb_lambda),
      .fe4_valid     (fe4_valid[l]),
      .fe4_source    (fe4_source),
      .fe4_pred      (fe4_pred),
      .fe8_valid     (fe8_valid[l]),
      .fe8_replay    (fe8_replay),
      .fe8_row       (fe8_row),
      .fe8_source    (fe8_source),
      .fe8_pred      (fe8_pred),
      .lane_start    (lane_start[l]),
      .lane_path     (lane_path[l]),
      .coef_valid    (coef_valid[l]),
      .coef_ready    (coef_ready[l]),
      .coef_last     (coef_last[l]),
      .coef_position (coef_position[l]),
      .coef_q        (coef_q[l]),
      .coef_sign     (coef_sign[l]),
      .coef_dd1      (coef_dd1[l]),
      .coef_dd0      (coef_dd0[l]),
      .coef_dq       (coef_dq[l])
    );
  end

  imd_trellis #(.COEF_LANES(LANES)) u_trellis (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .rate_table      (rate_table),
    .p4_ctx          (p4_ctx),
    .p4_ctx_valid    (p4_ctx_valid),
    .p8_ctx          (p8_ctx),
    .p8_ctx_valid    (p8_ctx_valid),
    .lane_path       (lane_path),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_last       (coef_last),
    .coef_position   (coef_position),
    .coef_q          (coef_q),
    .coef_sign       (coef_sign),
    .coef_dd1        (coef_dd1),
    .coef_dd0        (coef_dd0),
    .choice_valid    (choice_valid),
    .choice          (choice),
    .lane_q          (lane_q),
    .lane_sign       (lane_sign),
    .lane_ctx_valid  (lane_ctx_valid),
    .lane_rate       (lane_rate),
    .lane_nonzero    (lane_nonzero),
    .lane_ctx        (lane_ctx),
    .lane_level_read (lane_level_read),
    .lane_level      (lane_level),
    .lane_release    (lane_release)
  );

  imd_recon #(.COEF_LANES(LANES)) u_recon (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .mb_qp              (mb_qp),
    .fe4_valid          (fe4_valid),
    .fe4_source         (fe4_source),
    .fe4_pred           (fe4_pred),
    .fe8_valid          (fe8_valid),
    .fe8_replay         (fe8_replay),
    .fe8_row            (fe8_row),
    .fe8_source         (fe8_source),
    .fe8_pred           (fe8_pred),
    .lane_start         (lane_start),
    .lane_path          (lane_path),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_position      (coef_position),
    .coef_sign          (coef_sign),
    .coef_dq            (coef_dq),
    .choice_valid       (choice_valid),
    .choice             (choice),
    .lane_q             (lane_q),
    .lane_sign          (lane_sign),
    .lane_ctx_valid     (lane_ctx_valid),
    .lane_release       (lane_release),
    .lane_replay        (lane_replay),
    .lane_done          (lane_done),
    .lane_ssd           (lane_ssd),
    .lane_edge_right    (lane_edge_right),
    .lane_edge_bottom   (lane_edge_bottom),
    .win_valid          (win_valid),
    .win_lane           (win_lane),
    .win_path           (win_path),
    .win_block          (win_block),
    .win_mb_half        (win_mb_half),
    .recon_read         (recon_read),
    .recon_read_path    (recon_read_path),
    .recon_read_address (recon_read_address),
    .recon_read_data    (recon_read_data)
  );

  int errors = 0;
  int tested = 0;
  int cycle = 0;
  int last_beat_cycle;
  int done_cycle;
  int worst_loop = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (coef_valid[0] && coef_ready[0] && coef_last[0]) begin
      last_beat_cycle <= cycle;
    end
    if (lane_done[0]) begin
      done_cycle <= cycle;
    end
  end


  int readouts = 0;

  // 4x4 levels are read at half speed, slower than imd_decide, so that the next candidate overlaps the readout
  task automatic readout(input int c, input int base, input int size);
    repeat (2) @(negedge clk);
    for (int p = 0; p < size * size; p += 2) begin
      lane_level_read[0] = 6'(p);
      @(negedge clk);
      check($sformatf("level %0d", p), c, int'(lane_level[0][0]), int'(mem[base + 192 + p][15:0]));
      check($sformatf("level %0d", p + 1), c, int'(lane_level[0][1]), int'(mem[base + 193 + p][15:0]));
      if (size == 4) begin
        @(negedge clk);
      end
    end
    for (int w = 0; w < (size == 8 ? 8 : 2); w++) begin
      recon_read = 1'b1;
      recon_read_path = size == 8;
      recon_read_address = (size == 8) ? {c[0], 2'(c % 4), 3'(w)} : {c[0], 4'(c % 16), 1'(w)};
      @(negedge clk);
      recon_read = 1'b0;
      repeat (3) @(negedge clk);
      for (int x = 0; x < 8; x++) begin
        int y;
        int px;
        y = (size == 8) ? w : 2 * w + x / 4;
        px = (size == 8) ? x : x % 4;
        check($sformatf("recon %0d %0d", y, px), c, int'(recon_read_data[8 * x +: 8]), int'(mem[base + 256 + 8 * y + px]));
      end
    end
    readouts++;
  endtask

  task automatic check(input string what, input int item, input int got, input int want);
    if (got != want) begin
      errors++;
      if (errors < 30) begin
        $display("case %0d: %s is %0d, expected %0d", item, what, got, want);
      end
    end
  endtask

  initial begin
    $readmemh("rate.hex", rate_mem);
    $readmemh("lane.hex", mem);
    for (int i = 0; i < 128; i++) begin
      rate_table[i] = rate_mem[i];
    end
    p4_ctx_valid = 1'b0;
    p8_ctx_valid = 1'b0;
    lane_path = '0;
    lane_start = '0;
    fe4_valid = '0;
    fe8_valid = '0;
    fe8_replay = 1'b0;
    lane_release = '0;
    lane_level_read = '0;
    win_valid = 1'b0;
    win_lane = 3'd0;
    win_path = 1'b0;
    win_block = 4'd0;
    win_mb_half = 1'b0;
    recon_read = 1'b0;
    recon_read_path = 1'b0;
    recon_read_address = 6'd0;
    mb_qp = 6'd0;
    mb_lambda = 17'd0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < CASES; c++) begin
      int base;
      int size;
      int timeout;
      base = c * RECORD;
      size = mem[base][0] ? 8 : 4;
      tested++;

      @(negedge clk);
      mb_qp = mem[base + 1][5:0];
      mb_lambda = mem[base + 2][16:0];
      for (int i = 0; i < 41; i++) begin
        if (size == 4) begin
          p4_ctx[i] = mem[base + 3 + i][6:0];
        end else if (i < 34) begin
          p8_ctx[i] = mem[base + 3 + i][6:0];
        end
      end
      if (size == 4) begin
        p4_ctx_valid = 1'b1;
      end else begin
        p8_ctx_valid = 1'b1;
      end
      @(negedge clk);
      p4_ctx_valid = 1'b0;
      p8_ctx_valid = 1'b0;
      repeat (3) @(negedge clk);

      lane_path[0] = size == 8;
      if (size == 4) begin
        for (int i = 0; i < 16; i++) begin
          fe4_source[i] = mem[base + 64 + 8 * (i / 4) + i % 4][15:8];
          fe4_pred[i] = mem[base + 64 + 8 * (i / 4) + i % 4][7:0];
        end
        fe4_valid[0] = 1'b1;
        lane_start[0] = 1'b1;
        @(negedge clk);
        fe4_valid[0] = 1'b0;
        lane_start[0] = 1'b0;
      end else begin
        for (int y = 0; y < 8; y++) begin
          for (int x = 0; x < 8; x++) begin
            fe8_source[x] = mem[base + 64 + 8 * y + x][15:8];
            fe8_pred[x] = mem[base + 64 + 8 * y + x][7:0];
          end
          fe8_row = 3'(y);
          fe8_replay = 1'b0;
          fe8_valid[0] = 1'b1;
          lane_start[0] = y == 7;
          @(negedge clk);
          fe8_valid[0] = 1'b0;
          lane_start[0] = 1'b0;
        end
        timeout = 0;
        while (!lane_replay[0]) begin
          @(negedge clk);
          timeout++;
          if (timeout > 400) begin
            $display("case %0d: no lane_replay", c);
            $finish;
          end
        end
        repeat (6) @(negedge clk);
        for (int y = 0; y < 8; y++) begin
          for (int x = 0; x < 8; x++) begin
            fe8_source[x] = mem[base + 64 + 8 * y + x][15:8];
            fe8_pred[x] = mem[base + 64 + 8 * y + x][7:0];
          end
          fe8_row = 3'(y);
          fe8_replay = 1'b1;
          fe8_valid[0] = 1'b1;
          @(negedge clk);
          fe8_valid[0] = 1'b0;
          if (y == 2) begin
            @(negedge clk);
          end
        end
        fe8_replay = 1'b0;
      end

      timeout = 0;
      while (!lane_done[0]) begin
        @(negedge clk);
        timeout++;
        if (timeout > 400) begin
          $display("case %0d: no lane_done", c);
          $finish;
        end
      end
      @(negedge clk);
      // the last trellis update comes four cycles after the last coefficient is taken
      if (size == 4) begin
        if (done_cycle - (last_beat_cycle + 4) > worst_loop) begin
          worst_loop = done_cycle - (last_beat_cycle + 4);
        end
      end

      check("rate", c, int'(lane_rate[0]), int'(mem[base + 128]));
      check("nonzero", c, int'(lane_nonzero[0]), int'(mem[base + 129]));
      check("ssd", c, int'(lane_ssd[0]), int'(mem[base + 130]));
      for (int i = 0; i < 41; i++) begin
        check($sformatf("ctx %0d", i), c, int'(lane_ctx[0][i]), int'(mem[base + 131 + i]));
      end
      for (int i = 0; i < size; i++) begin
        check($sformatf("right %0d", i), c, int'(lane_edge_right[0][i]), int'(mem[base + 256 + 8 * i + size - 1]));
        check($sformatf("bottom %0d", i), c, int'(lane_edge_bottom[0][i]), int'(mem[base + 256 + 8 * (size - 1) + i]));
      end
      // the lane is released first and read while the next candidate starts
      win_valid = 1'b1;
      win_lane = 3'd0;
      win_path = size == 8;
      win_block = 4'(c % (size == 8 ? 4 : 16));
      win_mb_half = c[0];
      @(negedge clk);
      win_valid = 1'b0;
      lane_release[0] = 1'b1;
      @(negedge clk);
      lane_release[0] = 1'b0;
      fork
        automatic int read_case = c;
        automatic int read_base = base;
        automatic int read_size = size;
        readout(read_case, read_base, read_size);
      join_none
    end

    while (readouts < tested) begin
      @(negedge clk);
    end
    $display("worst 4x4 loop share: lane_done in S+%0d", worst_loop);
    if (errors == 0) begin
      $display("PASS %0d cases", tested);
    end else begin
      $display("FAIL %0d errors in %0d cases", errors, tested);
    end
    $finish;
  end

endmodule
