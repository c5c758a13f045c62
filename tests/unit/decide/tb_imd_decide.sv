`timescale 1ns/10ps

module tb_imd_decide #(
  parameter int L = 4
);

  // P8 lanes: one after the other on lane 3 with four lanes, two at once otherwise (lanes 0 and 1 after P4 with three)
  localparam int P8_BASE = (L == 3) ? 0 : 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic                   mb_start = 1'b0;
  logic                   mb_kind = 1'b0;
  logic                   mb_slice_start = 1'b0;
  logic                   mb_bank = 1'b0;
  logic [3:0]             mb_avail = 4'd0;
  logic [6:0]             mb_x = 7'd0;
  logic [7:0]             mb_y = 8'd0;
  logic [5:0]             mb_qp = 6'd0;
  logic [16:0]            mb_lambda = 17'd0;
  logic                   update_valid = 1'b0;
  logic [2:0]             update_index = 3'd0;
  logic [63:0]            update_data = 64'd0;
  logic                   blk4_start = 1'b0;
  logic [3:0]             blk4_block = 4'd0;
  logic [11:0]            blk4_modes = 12'd0;
  logic [2:0]             blk4_used = 3'd0;
  logic                   cand8_start = 1'b0;
  logic [2:0]             cand8_lane = 3'd0;
  logic [1:0]             cand8_block = 2'd0;
  logic                   cand8_slot = 1'b0;
  logic [3:0]             cand8_mode = 4'd0;
  logic                   cand8_last = 1'b0;
  logic                   mb_decide = 1'b0;
  logic [127:0][7:0]      rate_table;

  logic [2:0]             p4_done_pulse = 3'd0;
  logic [1:0]             p8_done_pulse = 2'd0;
  logic [L-1:0]           lane_done;
  logic [L-1:0][18:0]     lane_rate;
  logic [L-1:0][21:0]     lane_ssd;
  logic [L-1:0]           lane_nonzero;
  logic [L-1:0][40:0][6:0] lane_ctx;
  logic [L-1:0][7:0][7:0] lane_edge_right;
  logic [L-1:0][7:0][7:0] lane_edge_bottom;
  logic [L-1:0][31:0]     lane_level;
  logic [63:0]            recon_read_data;

  // responses
  logic                   mb_loaded;
  logic                   blk_done_p4;
  logic                   blk_done_p8;
  logic [L-1:0]           lane_release;
  logic                   mb_done;
  logic [23:0][7:0]       nbr_p4_top;
  logic [15:0][7:0]       nbr_p4_left;
  logic [3:0][7:0]        nbr_p4_corner;
  logic [23:0][7:0]       nbr_p8_top;
  logic [15:0][7:0]       nbr_p8_left;
  logic [1:0][7:0]        nbr_p8_corner;
  logic [40:0][6:0]       p4_ctx;
  logic [33:0][6:0]       p8_ctx;
  logic                   p4_ctx_valid;
  logic                   p8_ctx_valid;
  logic [L-1:0][5:0]      lane_level_read;
  logic                   win_valid;
  logic [2:0]             win_lane;
  logic                   win_path;
  logic [3:0]             win_block;
  logic                   win_mb_half;
  logic                   recon_read;
  logic                   recon_read_path;
  logic [5:0]             recon_read_address;
  logic                   coef_out_write;
  logic [6:0]             coef_out_index;
  logic [31:0]            coef_out_data;
  logic                   out_post;
  logic [6:0]             out_mb_x;
  logic [7:0]             out_mb_y;
  logic [5:0]             out_qp;
  logic                   out_bank;
  logic                   out_slice_start;
  logic                   out_t8;
  logic [3:0]             out_cbp;
  logic [63:0]            out_modes;

  always_comb begin
    lane_done = '0;
    lane_done[2:0] = p4_done_pulse;
    lane_done[P8_BASE] = lane_done[P8_BASE] | p8_done_pulse[0];
    if (L != 4) begin
      lane_done[P8_BASE + 1] = lane_done[P8_BASE + 1] | p8_done_pulse[1];
    end
  end

  imd_decide #(
    .COEF_LANES (L)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .mb_start           (mb_start),
    .mb_kind            (mb_kind),
    .mb_slice_start     (mb_slice_start),
    .mb_bank            (mb_bank),
    .mb_avail           (mb_avail[1:0]),
    .mb_x               (mb_x),
    .mb_y               (mb_y),
    .mb_qp              (mb_qp),
    .mb_lambda          (mb_lambda),
    .mb_loaded          (mb_loaded),
    .update_valid       (update_valid),
    .update_index       (update_index),
    .update_data        (update_data),
    .blk4_start         (blk4_start),
    .blk4_block         (blk4_block),
    .blk4_modes         (blk4_modes),
    .blk4_used          (blk4_used),
    .cand8_start        (cand8_start),
    .cand8_lane         (cand8_lane),
    .cand8_block        (cand8_block),
    .cand8_slot         (cand8_slot),
    .cand8_mode         (cand8_mode),
    .cand8_last         (cand8_last),
    .blk_done_p4        (blk_done_p4),
    .blk_done_p8        (blk_done_p8),
    .lane_release       (lane_release),
    .mb_decide          (mb_decide),
    .mb_done            (mb_done),
    .nbr_p4_top         (nbr_p4_top),
    .nbr_p4_left        (nbr_p4_left),
    .nbr_p4_corner      (nbr_p4_corner),
    .nbr_p8_top         (nbr_p8_top),
    .nbr_p8_left        (nbr_p8_left),
    .nbr_p8_corner      (nbr_p8_corner),
    .p4_ctx             (p4_ctx),
    .p8_ctx             (p8_ctx),
    .p4_ctx_valid       (p4_ctx_valid),
    .p8_ctx_valid       (p8_ctx_valid),
    .rate_table         (rate_table),
    .lane_done          (lane_done),
    .lane_rate          (lane_rate),
    .lane_ssd           (lane_ssd),
    .lane_nonzero       (lane_nonzero),
    .lane_ctx           (lane_ctx),
    .lane_edge_right    (lane_edge_right),
    .lane_edge_bottom   (lane_edge_bottom),
    .lane_level_read    (lane_level_read),
    .lane_level         (lane_level),
    .win_valid          (win_valid),
    .win_lane           (win_lane),
    .win_path           (win_path),
    .win_block          (win_block),
    .win_mb_half        (win_mb_half),
    .recon_read         (recon_read),
    .recon_read_path    (recon_read_path),
    .recon_read_address (recon_read_address),
    .recon_read_data    (recon_read_data),
    .coef_out_write     (coef_out_write),
    .coef_out_index     (coef_out_index),
    .coef_out_data      (coef_out_data),
    .out_post           (out_post),
    .out_mb_x           (out_mb_x),
    .out_mb_y           (out_mb_y),
    .out_qp             (out_qp),
    .out_bank           (out_bank),
    .out_slice_start    (out_slice_start),
    .out_t8             (out_t8),
    .out_cbp            (out_cbp),
    .out_modes          (out_modes)
  );

  // one macroblock of vectors: blocks 0..15 are P4, 16..19 are P8
  int                     block_count;
  int                     block_size [20];
  int                     block_index [20];
  logic [40:0][6:0]       block_ctx [20];
  logic [15:0][7:0]       block_top [20];
  logic [7:0][7:0]        block_left [20];
  logic [7:0]             block_corner [20];
  logic [3:0]             block_avail [20];
  int                     block_candidates [20];
  logic [3:0]             cand_mode_v [20][3];
  logic [18:0]            cand_rate_v [20][3];
  logic [21:0]            cand_ssd_v [20][3];
  logic                   cand_nonzero_v [20][3];
  logic [40:0][6:0]       cand_ctx_v [20][3];
  logic [7:0][7:0]        cand_right_v [20][3];
  logic [7:0][7:0]        cand_bottom_v [20][3];
  logic [63:0][15:0]      cand_levels_v [20][3];
  logic [63:0][7:0]       cand_recon_v [20][3];
  logic                   expect_t8;
  logic [3:0]             expect_cbp;
  logic [63:0]            expect_modes;
  logic [24:0]            expect_cost4;
  logic [24:0]            expect_cost8;
  logic [31:0]            expect_words [128];
  logic [63:0]            update_words [5];
  logic [62:0]            expect_slot [10];
  logic                   slot_expected = 1'b0;
  int                     slot_checks = 0;

  // lane models
  logic [63:0][15:0]      lane_levels [L];
  logic [63:0][7:0]       lane_recon [L];
  logic [L-1:0]           lane_busy = '0;
  logic [63:0]            recon_memory [2][64];
  logic [2:0]             recon_pipe_valid;
  logic [2:0][5:0]        recon_pipe_address;
  logic [2:0]             recon_pipe_path;

  int                     errors = 0;
  int                     checks = 0;
  int                     p4_done_count = 0;
  int                     p8_done_count = 0;
  int                     loaded_count = 0;
  int                     done_count = 0;
  int                     post_count = 0;
  int                     posts_expected = 0;
  int                     worst_loop = 0;
  logic [31:0]            out_words [128];
  int                     macroblocks = 0;

  always_ff @(posedge clk) begin
    if (blk_done_p4) p4_done_count <= p4_done_count + 1;
    if (blk_done_p8) p8_done_count <= p8_done_count + 1;
    if (mb_loaded) loaded_count <= loaded_count + 1;
    if (mb_done) done_count <= done_count + 1;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < L; l++) begin
      lane_level[l] <= {lane_levels[l][lane_level_read[l] + 6'd1], lane_levels[l][lane_level_read[l]]};
      if (lane_release[l]) begin
        lane_busy[l] <= 1'b0;
      end
    end
    if (blk4_start) begin
      for (int l = 0; l < 3; l++) begin
        if (blk4_used[l]) begin
          lane_busy[l] <= 1'b1;
        end
      end
    end
    if (cand8_start) begin
      lane_busy[cand8_lane] <= 1'b1;
    end
  end

  // reconstruction memories in the lanes' word layout
  always_ff @(posedge clk) begin
    if (win_valid) begin
      if (!win_path) begin
        for (int w = 0; w < 2; w++) begin
          logic [63:0] word;
          for (int i = 0; i < 8; i++) begin
            word[8 * i +: 8] = lane_recon[win_lane][8 * w + i];
          end
          recon_memory[0][{win_mb_half, win_block, w[0]}] <= word;
        end
      end else begin
        for (int r = 0; r < 8; r++) begin
          logic [63:0] word;
          for (int i = 0; i < 8; i++) begin
            word[8 * i +: 8] = lane_recon[win_lane][8 * r + i];
          end
          recon_memory[1][{win_mb_half, win_block[1:0], r[2:0]}] <= word;
        end
      end
    end
    recon_pipe_valid <= {recon_pipe_valid[1:0], recon_read};
    recon_pipe_address <= {recon_pipe_address[1:0], recon_read_address};
    recon_pipe_path <= {recon_pipe_path[1:0], recon_read_path};
    if (recon_pipe_valid[1]) begin
      recon_read_data <= recon_memory[recon_pipe_path[1]][recon_pipe_address[1]];
    end
  end

  // slice-start slot words as the initialisation writes them, sampled away from the clock edge
  always @(negedge clk) begin
    if (slot_expected && dut.init_word_valid) begin
      slot_checks = slot_checks + 1;
      if (dut.init_word_data !== expect_slot[dut.init_word_index]) begin
        fail($sformatf("slice-start slot word %0d is %h, expected %h", dut.init_word_index, dut.init_word_data,
                       expect_slot[dut.init_word_index]));
      end
    end
  end

  // link side
  always_ff @(posedge clk) begin
    if (coef_out_write) begin
      out_words[coef_out_index] <= coef_out_data;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR mb %0d: %s", macroblocks, what);
    end
  endtask

  // the copy into u_coef_out overlaps the next macroblock, so each check gets its own expected values
  task automatic check_post(input logic t8, input logic [3:0] cbp, input logic [63:0] modes, input logic [6:0] x,
                            input logic [7:0] y, input logic [5:0] qp, input logic [31:0] words [128], input int mb);
    wait (out_post);
    @(negedge clk);
    checks++;
    if (out_t8 !== t8 || out_cbp !== cbp || out_modes !== modes) begin
      fail($sformatf("mb %0d out t8 %0d cbp %h modes %h, expected %0d %h %h", mb, out_t8, out_cbp, out_modes,
                     t8, cbp, modes));
    end
    if (out_mb_x !== x || out_mb_y !== y || out_qp !== qp) begin
      fail($sformatf("mb %0d out address or qp", mb));
    end
    for (int i = 0; i < 128; i++) begin
      if (out_words[i] !== words[i]) begin
        fail($sformatf("mb %0d coef word %0d %h, expected %h", mb, i, out_words[i], words[i]));
        break;
      end
    end
    post_count++;
  endtask

  // parse
  int fd;
  string tag;

  task automatic read_block(input int b);
    int n;
    int size;
    int count;
    logic [31:0] value;
    void'($fscanf(fd, "%h %h %h", size, block_index[b], n));
    block_size[b] = size;
    block_ctx[b] = '0;
    for (int i = 0; i < n; i++) begin
      void'($fscanf(fd, "%h", value));
      block_ctx[b][i] = value[6:0];
    end
    for (int i = 0; i < 2 * size; i++) begin
      void'($fscanf(fd, "%h", value));
      block_top[b][i] = value[7:0];
    end
    for (int i = 0; i < size; i++) begin
      void'($fscanf(fd, "%h", value));
      block_left[b][i] = value[7:0];
    end
    void'($fscanf(fd, "%h %h %h", block_corner[b], block_avail[b], count));
    block_candidates[b] = count;
    for (int c = 0; c < count; c++) begin
      int slot;
      void'($fscanf(fd, "%s", tag));
      void'($fscanf(fd, "%h %h %h %h %h", slot, cand_mode_v[b][c], cand_rate_v[b][c], cand_ssd_v[b][c],
                    cand_nonzero_v[b][c]));
      cand_ctx_v[b][c] = '0;
      for (int i = 0; i < n; i++) begin
        void'($fscanf(fd, "%h", value));
        cand_ctx_v[b][c][i] = value[6:0];
      end
      for (int i = 0; i < size; i++) begin
        void'($fscanf(fd, "%h", value));
        cand_right_v[b][c][i] = value[7:0];
      end
      for (int i = 0; i < size; i++) begin
        void'($fscanf(fd, "%h", value));
        cand_bottom_v[b][c][i] = value[7:0];
      end
      cand_levels_v[b][c] = '0;
      for (int i = 0; i < size * size; i++) begin
        void'($fscanf(fd, "%h", value));
        cand_levels_v[b][c][i] = value[15:0];
      end
      for (int i = 0; i < size * size; i++) begin
        void'($fscanf(fd, "%h", value));
        cand_recon_v[b][c][i] = value[7:0];
      end
    end
  endtask

  task automatic start_block4(input int b);
    @(negedge clk);
    blk4_start = 1'b1;
    blk4_block = 4'(block_index[b]);
    blk4_used = 3'((1 << block_candidates[b]) - 1);
    for (int c = 0; c < 3; c++) begin
      blk4_modes[4 * c +: 4] = cand_mode_v[b][c];
    end
    @(negedge clk);
    blk4_start = 1'b0;
  endtask

  task automatic start_candidate8(input int lane, input int b, input int c);
    @(negedge clk);
    cand8_start = 1'b1;
    cand8_lane = 3'(lane);
    cand8_block = 2'(block_index[b]);
    cand8_slot = c[0];
    cand8_mode = cand_mode_v[b][c];
    cand8_last = c == block_candidates[b] - 1;
    @(negedge clk);
    cand8_start = 1'b0;
  endtask

  task automatic load_lane(input int lane, input int b, input int c);
    lane_rate[lane] = cand_rate_v[b][c];
    lane_ssd[lane] = cand_ssd_v[b][c];
    lane_nonzero[lane] = cand_nonzero_v[b][c];
    lane_ctx[lane] = cand_ctx_v[b][c];
    lane_edge_right[lane] = cand_right_v[b][c];
    lane_edge_bottom[lane] = cand_bottom_v[b][c];
    lane_levels[lane] = cand_levels_v[b][c];
    lane_recon[lane] = cand_recon_v[b][c];
  endtask

  task automatic check_p4_block(input int b);
    int bx;
    int by;
    logic [3:0] avail;
    bx = (block_index[b] & 1) | ((block_index[b] >> 1) & 2);
    by = ((block_index[b] >> 1) & 1) | ((block_index[b] >> 2) & 2);
    avail = block_avail[b];
    checks++;
    if (p4_ctx !== block_ctx[b]) begin
      for (int i = 0; i < 41; i++) begin
        if (p4_ctx[i] !== block_ctx[b][i]) begin
          fail($sformatf("p4 block %0d ctx %0d is %h, expected %h", block_index[b], i, p4_ctx[i], block_ctx[b][i]));
          break;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (avail[0] && nbr_p4_top[4 * bx + i] !== block_top[b][i]) begin
        fail($sformatf("p4 block %0d top %0d", block_index[b], i));
      end
      if (avail[0] && avail[3] && nbr_p4_top[4 * bx + 4 + i] !== block_top[b][4 + i]) begin
        fail($sformatf("p4 block %0d above right %0d", block_index[b], i));
      end
      if (avail[1] && nbr_p4_left[4 * by + i] !== block_left[b][i]) begin
        fail($sformatf("p4 block %0d left %0d is %h expected %h", block_index[b], i, nbr_p4_left[4 * by + i],
                       block_left[b][i]));
      end
    end
    if (avail[2] && nbr_p4_corner[by] !== block_corner[b]) begin
      fail($sformatf("p4 block %0d corner", block_index[b]));
    end
  endtask

  task automatic check_p8_block(input int b);
    int bx;
    int by;
    logic [3:0] avail;
    bx = block_index[b] & 1;
    by = block_index[b] >> 1;
    avail = block_avail[b];
    checks++;
    if (p8_ctx !== block_ctx[b][33:0]) begin
      fail($sformatf("p8 block %0d ctx", block_index[b]));
    end
    for (int i = 0; i < 8; i++) begin
      if (avail[0] && nbr_p8_top[8 * bx + i] !== block_top[b][i]) begin
        fail($sformatf("p8 block %0d top %0d", block_index[b], i));
      end
      if (avail[0] && avail[3] && nbr_p8_top[8 * bx + 8 + i] !== block_top[b][8 + i]) begin
        fail($sformatf("p8 block %0d above right %0d", block_index[b], i));
      end
      if (avail[1] && nbr_p8_left[8 * by + i] !== block_left[b][i]) begin
        fail($sformatf("p8 block %0d left %0d", block_index[b], i));
      end
    end
    if (avail[2] && nbr_p8_corner[by] !== block_corner[b]) begin
      fail($sformatf("p8 block %0d corner", block_index[b]));
    end
  endtask

  task automatic run_p4();
    for (int b = 0; b < 16; b++) begin
      int done_before;
      int loop;
      @(negedge clk);
      check_p4_block(b);
      repeat (2) @(negedge clk);
      for (int c = 0; c < block_candidates[b]; c++) begin
        if (lane_busy[c]) begin
          fail($sformatf("p4 block %0d: lane %0d not released before blk4_start", block_index[b], c));
        end
      end
      start_block4(b);
      repeat (24) @(posedge clk);
      // a lane's results, levels included, change only when its candidate finishes
      for (int c = 0; c < block_candidates[b]; c++) begin
        load_lane(c, b, c);
      end
      done_before = p4_done_count;
      @(negedge clk);
      p4_done_pulse = 3'((1 << block_candidates[b]) - 1);
      @(negedge clk);
      p4_done_pulse = 3'd0;
      loop = 1;
      while (!blk_done_p4) begin
        @(negedge clk);
        loop++;
      end
      // lane_done stands for S+8, and blk_done_p4 must come by S+14
      if (loop > worst_loop) worst_loop = loop;
      if (loop > 6) begin
        fail($sformatf("p4 block %0d closed %0d cycles after lane_done", block_index[b], loop));
      end
    end
  endtask

  task automatic run_p8();
    for (int b = 16; b < block_count; b++) begin
      int done_before;
      @(negedge clk);
      check_p8_block(b);
      done_before = p8_done_count;
      if (L == 4) begin
        for (int c = 0; c < block_candidates[b]; c++) begin
          wait (!lane_busy[3]);
          start_candidate8(3, b, c);
          repeat (70) @(posedge clk);
          load_lane(3, b, c);
          @(negedge clk);
          p8_done_pulse = 2'd1;
          @(negedge clk);
          p8_done_pulse = 2'd0;
        end
      end else begin
        for (int c = 0; c < block_candidates[b]; c++) begin
          wait (!lane_busy[P8_BASE + c]);
          start_candidate8(P8_BASE + c, b, c);
        end
        repeat (70) @(posedge clk);
        for (int c = 0; c < block_candidates[b]; c++) begin
          load_lane(P8_BASE + c, b, c);
        end
        @(negedge clk);
        p8_done_pulse = 2'((1 << block_candidates[b]) - 1);
        @(negedge clk);
        p8_done_pulse = 2'd0;
      end
      wait (p8_done_count != done_before);
    end
  endtask

  task automatic run_decide();
    int loaded_before;
    int done_before;
    loaded_before = loaded_count;
    done_before = done_count;
    @(negedge clk);
    mb_start = 1'b1;
    @(negedge clk);
    mb_start = 1'b0;
    wait (loaded_count != loaded_before);
    if (L == 3) begin
      run_p4();
      run_p8();
    end else begin
      fork
        run_p4();
        run_p8();
      join
    end
    repeat (2) @(posedge clk);
    @(negedge clk);
    mb_decide = 1'b1;
    @(negedge clk);
    mb_decide = 1'b0;
    posts_expected++;
    wait (post_count == posts_expected - 1);
    fork
      check_post(expect_t8, expect_cbp, expect_modes, mb_x, mb_y, mb_qp, expect_words, macroblocks);
    join_none
    wait (done_count != done_before);
  endtask

  task automatic run_update();
    int done_before;
    done_before = done_count;
    @(negedge clk);
    mb_start = 1'b1;
    @(negedge clk);
    mb_start = 1'b0;
    repeat (3) @(posedge clk);
    for (int k = 0; k < 5; k++) begin
      @(negedge clk);
      update_valid = 1'b1;
      update_index = 3'(k);
      update_data = update_words[k];
    end
    @(negedge clk);
    update_valid = 1'b0;
    wait (done_count != done_before);
  endtask

  initial begin
    string path;
    logic [31:0] value;
    logic [3:0] avail;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    lane_rate = '0;
    lane_ssd = '0;
    lane_nonzero = '0;
    lane_ctx = '0;
    lane_edge_right = '0;
    lane_edge_bottom = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag == "R") begin
        for (int i = 0; i < 128; i++) begin
          void'($fscanf(fd, "%h", value));
          rate_table[i] = value[7:0];
        end
      end else if (tag == "S") begin
        for (int i = 0; i < 10; i++) begin
          void'($fscanf(fd, "%h", expect_slot[i]));
        end
        slot_expected = 1'b1;
      end else if (tag == "M") begin
        void'($fscanf(fd, "%h %h %h %h %h %h %h %h", mb_kind, mb_slice_start, avail, mb_x, mb_y, mb_bank,
                      mb_qp, mb_lambda));
        mb_avail = avail;
        block_count = 0;
        if (mb_kind) begin
          void'($fscanf(fd, "%s", tag));
          for (int k = 0; k < 5; k++) begin
            void'($fscanf(fd, "%h", update_words[k]));
          end
          run_update();
          macroblocks++;
        end
      end else if (tag == "B") begin
        read_block(block_count);
        block_count++;
      end else if (tag == "E") begin
        void'($fscanf(fd, "%h %h %h %h %h", expect_t8, expect_cbp, expect_modes, expect_cost4, expect_cost8));
        for (int i = 0; i < 128; i++) begin
          void'($fscanf(fd, "%h", expect_words[i]));
        end
        run_decide();
        checks++;
        if (dut.winner_p8 !== expect_t8) begin
          fail($sformatf("path costs %0d %0d, expected %0d %0d", dut.p4_total, dut.p8_total, expect_cost4,
                         expect_cost8));
        end else if (dut.p4_total !== expect_cost4 || dut.p8_total !== expect_cost8) begin
          fail($sformatf("path costs %0d %0d, expected %0d %0d", dut.p4_total, dut.p8_total, expect_cost4,
                         expect_cost8));
        end
        macroblocks++;
      end
    end
    wait (post_count == posts_expected);
    $display("decide, %0d lanes: %0d macroblocks, %0d checks, %0d errors, P4 loop closes %0d cycles after lane_done",
             L, macroblocks, checks + slot_checks, errors, worst_loop);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("ERROR: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
