module imd_decide_path #(
  parameter int SIZE = 4,
  localparam int LANE_CTX = (SIZE == 4) ? 41 : 34
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     load_word,
  input  logic [3:0]               load_index,
  input  logic [62:0]              load_data,

  input  logic                     load_nbr,
  input  logic [3:0][3:0]          left_modes,
  input  logic [3:0]               left_coded,
  input  logic [1:0]               left_cbp,
  input  logic [3:0][3:0]          above_modes,
  input  logic [3:0]               above_coded,
  input  logic [1:0]               above_cbp,
  input  logic [1:0]               t8_increment,

  input  logic                     load_top,
  input  logic                     load_half,
  input  logic [7:0][7:0]          top_in,
  input  logic [7:0]               above_left_in,
  input  logic [15:0]              left_write,
  input  logic [15:0][7:0]         left_in,

  input  logic                     commit,
  input  logic [SIZE-1:0][7:0]     commit_right,
  input  logic [SIZE-1:0][7:0]     commit_bottom,
  input  logic [LANE_CTX-1:0][6:0] commit_ctx,
  input  logic [3:0]               commit_mode,
  input  logic [3:0]               commit_code,
  input  logic [13:0]              commit_mode_states,
  input  logic [6:0]               commit_cbp_state,
  input  logic                     commit_nonzero,
  input  logic [20:0]              commit_cost,

  output logic                     job_request,
  output logic [6:0]               job_state,
  output logic                     job_bin,
  input  logic                     job_accept,
  input  logic                     job_done,
  input  logic [9:0]               job_cost,
  input  logic [6:0]               job_state_done,

  output logic [3:0]               block,
  output logic [LANE_CTX-1:0][6:0] ctx,
  output logic [3:0]               mpm,
  output logic [13:0]              mode_states,
  output logic [6:0]               cbp_state,

  output logic [15:0][7:0]         top,
  output logic [15:0][7:0]         left,
  output logic [16/SIZE-1:0][7:0]  corner,

  output logic [24:0]              total,
  output logic [3:0]               cbp,
  output logic [63:0]              codes,
  output logic [3:0][3:0]          right_modes,
  output logic [3:0][3:0]          bottom_modes,
  output logic [3:0]               right_coded,
  output logic [3:0]               bottom_coded,
  output logic                     busy,

  input  logic [3:0]               word_index,
  output logic [62:0]              word_data
);

  localparam int N = 16 / SIZE;
  localparam int NB = $clog2(N);
  localparam int BLOCKS = N * N;
  localparam int STEP = SIZE / 4;
  // local entries: own transform size, then the shared contexts
  localparam int OWN_BASE = (SIZE == 4) ? 0 : 44;
  localparam int OWN_COUNT = (SIZE == 4) ? 44 : 34;
  localparam int SHARED_BASE = 78;
  localparam int LOCAL = OWN_COUNT + 9;
  localparam int CBF_LOCAL = 40;
  localparam int CBP_LOCAL = OWN_COUNT;
  localparam int FLAG_LOCAL = OWN_COUNT + 4;
  localparam int REM_LOCAL = OWN_COUNT + 5;
  localparam int T8_LOCAL = OWN_COUNT + 6;

  // slot words: 0 to 4 hold entries 0 to 43, 5 to 8 entries 44 to 77, 9 the shared entries 78 to 86
  function automatic int entry_of(input int word, input int field);
    if (word < 5) begin
      return (9 * word + field < 44) ? 9 * word + field : -1;
    end
    if (word < 9) begin
      return (9 * (word - 5) + field < 34) ? 44 + 9 * (word - 5) + field : -1;
    end
    return SHARED_BASE + field;
  endfunction

  function automatic int local_of(input int word, input int field);
    int entry;
    entry = entry_of(word, field);
    if (entry >= OWN_BASE && entry < OWN_BASE + OWN_COUNT) begin
      return entry - OWN_BASE;
    end
    if (entry >= SHARED_BASE && entry < SHARED_BASE + 9) begin
      return OWN_COUNT + entry - SHARED_BASE;
    end
    return -1;
  endfunction

  localparam int JOB_T8 = 0;
  localparam int JOB_CBP = 1;
  localparam int JOB_CBF = 2;

  logic                   ctx_clk;
  logic [LOCAL-1:0][6:0]  state;
  logic [3:0][6:0]        cbf_saved;
  logic [3:0][3:0]        left_mode;
  logic [3:0][3:0]        above_mode;
  logic [3:0]             left_nonzero;
  logic [3:0]             above_nonzero;
  logic [1:0]             left_mb_cbp;
  logic [1:0]             above_mb_cbp;
  logic [1:0]             t8_index;
  logic [6:0]             t8_state;
  logic [6:0]             cbf_state;
  logic                   add_pending;
  logic                   delta_pending;
  logic [24:0]            delta;
  logic [20:0]            add_block;
  logic [9:0]             add_bin;
  logic [9:0]             remove_flags;
  logic [BLOCKS-1:0][3:0] code_store;
  logic [NB-1:0]          block_x;
  logic [NB-1:0]          block_y;
  logic [1:0]             quadrant;
  logic                   quadrant_end;
  logic                   last_block;
  logic [3:0]             cbp_next;
  logic [1:0]             cbf_increment;
  logic [1:0]             cbp_increment;
  logic [3:0]             mode_a;
  logic [3:0]             mode_b;
  logic [2:0]             job_pending;
  logic [1:0]             job_kind;
  logic [1:0]             job_slot;
  logic                   job_active;
  logic [1:0]             cbp_job_quadrant;
  logic [1:0]             cbp_job_increment;
  logic [9:0]             cbf_zero_cost;
  logic [9:0]             cbf_zero_sum;
  logic                   quadrant_zero;

  generate
    if (SIZE == 4) begin : g_position4
      assign block_x = {block[2], block[0]};
      assign block_y = {block[3], block[1]};
      assign quadrant = block[3:2];
      assign quadrant_end = block[1:0] == 2'd3;
    end else begin : g_position8
      assign block_x = block[0];
      assign block_y = block[1];
      assign quadrant = block[1:0];
      assign quadrant_end = 1'b1;
    end
  endgenerate

  assign last_block = int'(block) == BLOCKS - 1;

  // pixel neighbours
  imd_decide_nbr #(
    .SIZE (SIZE)
  ) u_nbr (
    .clk           (clk),
    .scan_en       (scan_en),
    .load_top      (load_top),
    .load_half     (load_half),
    .top_in        (top_in),
    .above_left_in (above_left_in),
    .left_write    (left_write),
    .left_in       (left_in),
    .commit        (commit),
    .commit_block  (block[2*NB-1:0]),
    .commit_right  (commit_right),
    .commit_bottom (commit_bottom),
    .top           (top),
    .left          (left),
    .corner        (corner)
  );

  // neighbour-dependent context selection
  assign cbf_increment = {above_nonzero[STEP * int'(block_x)], left_nonzero[STEP * int'(block_y)]};
  assign cbp_increment = {~(quadrant[1] ? cbp[{1'b0, quadrant[0]}] : above_mb_cbp[quadrant[0]]),
                          ~(quadrant[0] ? cbp[{quadrant[1], 1'b0}] : left_mb_cbp[quadrant[1]])};
  assign cbp_state = state[CBP_LOCAL + int'(cbp_increment)];

  always_comb begin
    cbp_next = cbp;
    cbp_next[quadrant] = cbp[quadrant] | commit_nonzero;
  end

  assign quadrant_zero = SIZE == 4 && quadrant_end && !cbp_next[quadrant];

  // context states
  imd_clock_gate u_ctx_gate (
    .clk       (clk),
    .enable    (load_word | commit | job_done),
    .scan_en   (scan_en),
    .gated_clk (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    if (load_word) begin
      for (int w = 0; w < 10; w++) begin
        for (int f = 0; f < 9; f++) begin
          if (int'(load_index) == w && local_of(w, f) >= 0) begin
            state[local_of(w, f)] <= load_data[7 * f +: 7];
          end
        end
      end
    end else begin
      if (commit) begin
        for (int j = 0; j < LANE_CTX && j < 40; j++) begin
          state[j] <= commit_ctx[j];
        end
        state[FLAG_LOCAL] <= commit_mode_states[6:0];
        state[REM_LOCAL] <= commit_mode_states[13:7];
        if (SIZE == 4) begin
          state[CBF_LOCAL + int'(cbf_increment)] <= commit_ctx[LANE_CTX - 1];
          // a quadrant that ends all zero codes no coded_block_flag bins
          if (quadrant_zero) begin
            for (int j = 0; j < 4; j++) begin
              state[CBF_LOCAL + j] <= cbf_saved[j];
            end
          end
        end else begin
          state[CBP_LOCAL + int'(cbp_increment)] <= commit_cbp_state;
        end
      end
      if (job_done) begin
        case (job_kind)
          2'(JOB_T8): state[T8_LOCAL + ((t8_index == 2'd0) ? 0 : ((t8_index == 2'd1) ? 1 : 2))] <= job_state_done;
          2'(JOB_CBP): state[CBP_LOCAL + int'(cbp_job_increment)] <= job_state_done;
          default: ;
        endcase
      end
    end
  end

  generate
    if (SIZE == 4) begin : g_cbf_save
      always_ff @(posedge clk) begin
        if (load_nbr) begin
          cbf_saved <= {state[CBF_LOCAL + 3], state[CBF_LOCAL + 2], state[CBF_LOCAL + 1], state[CBF_LOCAL]};
        end else if (commit && quadrant_end && !quadrant_zero) begin
          cbf_saved <= {state[CBF_LOCAL + 3], state[CBF_LOCAL + 2], state[CBF_LOCAL + 1], state[CBF_LOCAL]};
          cbf_saved[cbf_increment] <= commit_ctx[LANE_CTX - 1];
        end
      end
    end else begin : g_no_cbf
      assign cbf_saved = '0;
    end
  endgenerate

  assign t8_state = (t8_index == 2'd0) ? state[T8_LOCAL] : ((t8_index == 2'd1) ? state[T8_LOCAL + 1] : state[T8_LOCAL + 2]);

  generate
    if (SIZE == 4) begin : g_cbf_state
      assign cbf_state = state[CBF_LOCAL + int'(cbf_increment)];
    end else begin : g_no_cbf_state
      assign cbf_state = 7'd0;
    end
  endgenerate

  always_comb begin
    for (int j = 0; j < LANE_CTX && j < 40; j++) begin
      ctx[j] = state[j];
    end
    if (SIZE == 4) begin
      ctx[LANE_CTX - 1] = cbf_state;
    end
  end

  // predicted mode, 15 marks an unavailable neighbour
  assign mode_a = left_mode[STEP * int'(block_y)];
  assign mode_b = above_mode[STEP * int'(block_x)];
  assign mpm = (mode_a > 4'd8 || mode_b > 4'd8) ? 4'd2 : ((mode_a < mode_b) ? mode_a : mode_b);
  assign mode_states = {state[REM_LOCAL], state[FLAG_LOCAL]};

  // single-bin pricing jobs
  always_comb begin
    job_slot = 2'(JOB_CBF);
    if (job_pending[JOB_T8]) begin
      job_slot = 2'(JOB_T8);
    end else if (job_pending[JOB_CBP]) begin
      job_slot = 2'(JOB_CBP);
    end
  end

  always_comb begin
    case (job_slot)
      2'(JOB_T8): begin
        job_state = t8_state;
        job_bin = SIZE == 8;
      end
      2'(JOB_CBP): begin
        job_state = state[CBP_LOCAL + int'(cbp_job_increment)];
        job_bin = cbp[cbp_job_quadrant];
      end
      default: begin
        job_state = cbf_state;
        job_bin = 1'b0;
      end
    endcase
  end

  assign job_request = |job_pending && !job_active;
  assign busy = |job_pending || job_active || add_pending || delta_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pending <= 3'd0;
      job_active <= 1'b0;
    end else begin
      if (job_accept) begin
        job_pending[job_slot] <= 1'b0;
        job_active <= 1'b1;
      end else if (job_done) begin
        job_active <= 1'b0;
      end
      if (load_nbr) begin
        job_pending[JOB_T8] <= 1'b1;
        job_pending[JOB_CBF] <= SIZE == 4;
      end
      if (commit && SIZE == 4) begin
        job_pending[JOB_CBP] <= quadrant_end;
        job_pending[JOB_CBF] <= !last_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      job_kind <= job_slot;
    end
    if (load_nbr) begin
      t8_index <= t8_increment;
    end
    if (commit) begin
      cbp_job_quadrant <= quadrant;
      cbp_job_increment <= cbp_increment;
    end
    if (SIZE == 4 && job_done && job_kind == 2'(JOB_CBF)) begin
      cbf_zero_cost <= job_cost;
    end
  end

  // neighbour modes, coded flags and CBP
  always_ff @(posedge clk) begin
    if (load_nbr) begin
      left_mode <= left_modes;
      above_mode <= above_modes;
      left_nonzero <= left_coded;
      above_nonzero <= above_coded;
      left_mb_cbp <= left_cbp;
      above_mb_cbp <= above_cbp;
    end else if (commit) begin
      for (int i = 0; i < STEP; i++) begin
        left_mode[STEP * int'(block_y) + i] <= commit_mode;
        above_mode[STEP * int'(block_x) + i] <= commit_mode;
        left_nonzero[STEP * int'(block_y) + i] <= commit_nonzero;
        above_nonzero[STEP * int'(block_x) + i] <= commit_nonzero;
      end
      code_store[block[2*NB-1:0]] <= commit_code;
    end
  end

  // path cost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 4'd0;
      cbp <= 4'd0;
      cbf_zero_sum <= 10'd0;
      total <= 25'd0;
      delta <= 25'd0;
    end else if (load_nbr) begin
      block <= 4'd0;
      cbp <= 4'd0;
      cbf_zero_sum <= 10'd0;
      total <= 25'd0;
      delta <= 25'd0;
    end else begin
      if (commit) begin
        block <= last_block ? 4'd0 : block + 4'd1;
        cbp <= cbp_next;
        cbf_zero_sum <= quadrant_end ? 10'd0 : cbf_zero_sum + (commit_nonzero ? 10'd0 : cbf_zero_cost);
      end
      delta <= {4'd0, add_block} + {15'd0, add_bin} - {15'd0, remove_flags};
      total <= total + delta;
    end
  end

  // the terms are registered and then summed into one delta, so that the accumulator adds two operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_pending <= 1'b0;
      delta_pending <= 1'b0;
      add_block <= 21'd0;
      add_bin <= 10'd0;
      remove_flags <= 10'd0;
    end else begin
      add_pending <= commit || job_done;
      delta_pending <= add_pending;
      add_block <= commit ? commit_cost : 21'd0;
      add_bin <= (job_done && job_kind != 2'(JOB_CBF)) ? job_cost : 10'd0;
      remove_flags <= (commit && quadrant_zero) ? cbf_zero_sum + cbf_zero_cost : 10'd0;
    end
  end

  always_comb begin
    codes = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      codes[4 * b +: 4] = code_store[b];
    end
  end

  assign right_modes = left_mode;
  assign bottom_modes = above_mode;
  assign right_coded = left_nonzero;
  assign bottom_coded = above_nonzero;

  always_comb begin
    word_data = '0;
    for (int w = 0; w < 10; w++) begin
      for (int f = 0; f < 9; f++) begin
        if (int'(word_index) == w && local_of(w, f) >= 0) begin
          word_data[7 * f +: 7] = state[local_of(w, f)];
        end
      end
    end
  end

endmodule
