module imd_ctrl #(
  parameter int COEF_LANES = 4,
  parameter int LAMBDA_BITS = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    rec_valid,
  input  logic                    rec_kind,
  input  logic                    rec_slice_start,
  input  logic                    rec_bank,
  input  logic                    rec_states,
  input  logic [3:0]              rec_avail,
  input  logic [6:0]              rec_mb_x,
  input  logic [7:0]              rec_mb_y,
  input  logic [191:0]            rec_cand4,
  input  logic [31:0]             rec_cand8,
  output logic                    rec_release,
  output logic                    src_read,
  output logic [4:0]              src_read_index,
  input  logic [63:0]             src_read_data,

  input  logic [5:0]              bank0_qp,
  input  logic [5:0]              bank1_qp,
  input  logic [LAMBDA_BITS-1:0]  bank0_lambda,
  input  logic [LAMBDA_BITS-1:0]  bank1_lambda,
  output logic                    update_finished,

  output logic [5:0]              mb_qp,
  output logic [LAMBDA_BITS-1:0]  mb_lambda,
  output logic                    mb_start,
  output logic                    mb_kind,
  output logic                    mb_slice_start,
  output logic                    mb_bank,
  output logic [3:0]              mb_avail,
  output logic [6:0]              mb_x,
  output logic [7:0]              mb_y,
  input  logic                    mb_loaded,
  output logic                    update_valid,
  output logic [3:0]              update_index,
  output logic [63:0]             update_data,
  output logic                    blk4_start,
  output logic [3:0]              blk4_block,
  output logic [11:0]             blk4_modes,
  output logic [2:0]              blk4_used,
  output logic                    cand8_start,
  output logic [2:0]              cand8_lane,
  output logic [1:0]              cand8_block,
  output logic                    cand8_slot,
  output logic [3:0]              cand8_mode,
  output logic                    cand8_last,
  input  logic                    blk_done_p4,
  input  logic                    blk_done_p8,
  input  logic [COEF_LANES-1:0]   lane_release,
  input  logic                    out_free,
  output logic                    mb_decide,
  input  logic                    mb_done,

  input  logic [191:0]            nbr_p4_top,
  input  logic [127:0]            nbr_p4_left,
  input  logic [31:0]             nbr_p4_corner,
  input  logic [191:0]            nbr_p8_top,
  input  logic [127:0]            nbr_p8_left,
  input  logic [15:0]             nbr_p8_corner,

  output logic [COEF_LANES-1:0]   fe4_valid,
  output logic [127:0]            fe4_source,
  output logic [127:0]            fe4_pred,
  output logic [COEF_LANES-1:0]   fe8_valid,
  output logic                    fe8_replay,
  output logic [2:0]              fe8_row,
  output logic [63:0]             fe8_source,
  output logic [63:0]             fe8_pred,
  output logic [COEF_LANES-1:0]   lane_start,
  output logic [COEF_LANES-1:0]   lane_path,
  input  logic [COEF_LANES-1:0]   lane_replay
);

  // P8 runs beside P4 from lane 3, or on lanes 0 and 1 after P4 when only three lanes exist
  localparam int P8_FIRST = (COEF_LANES >= 4) ? 3 : 0;
  localparam int P8_COUNT = (COEF_LANES == 4) ? 1 : 2;

  function automatic logic [COEF_LANES-1:0] lane_bit(input logic [2:0] lane);
    logic [COEF_LANES-1:0] bits;
    for (int l = 0; l < COEF_LANES; l++) begin
      bits[l] = lane == 3'(l);
    end
    return bits;
  endfunction

  typedef enum logic [2:0] {
    RECORD_IDLE,
    RECORD_UPDATE,
    RECORD_LOAD,
    RECORD_RUN,
    RECORD_DECIDE,
    RECORD_FINISH
  } record_state_t;

  typedef enum logic [2:0] {
    P4_IDLE,
    P4_WAIT,
    P4_GENERATE,
    P4_DRAIN,
    P4_FINISHED
  } p4_state_t;

  typedef enum logic [1:0] {
    P8_IDLE,
    P8_WAIT,
    P8_RUN,
    P8_FINISHED
  } p8_state_t;

  record_state_t record_state;
  p4_state_t     p4_state;
  p8_state_t     p8_state;

  logic record_begin;
  logic p4_fire;
  logic p8_fire;

  assign record_begin = record_state == RECORD_IDLE && rec_valid;

  // record sequence
  logic [3:0] update_issued;
  logic [3:0] update_word;
  logic       update_issue;
  logic       tag_update_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state <= RECORD_IDLE;
      mb_start <= 1'b0;
      mb_decide <= 1'b0;
      rec_release <= 1'b0;
      update_finished <= 1'b0;
      update_issued <= '0;
    end else begin
      mb_start <= record_begin;
      mb_decide <= 1'b0;
      rec_release <= 1'b0;
      update_finished <= 1'b0;

      case (record_state)
        RECORD_IDLE: begin
          if (rec_valid) begin
            record_state <= rec_kind ? RECORD_UPDATE : RECORD_LOAD;
            update_issued <= '0;
          end
        end

        RECORD_UPDATE: begin
          if (update_issue) begin
            update_issued <= update_issued + 4'd1;
          end
          if (tag_update_last) begin
            rec_release <= 1'b1;
            record_state <= RECORD_FINISH;
          end
        end

        RECORD_LOAD: begin
          if (mb_loaded) begin
            record_state <= RECORD_RUN;
          end
        end

        RECORD_RUN: begin
          if (p4_state == P4_FINISHED && p8_state == P8_FINISHED) begin
            record_state <= RECORD_DECIDE;
          end
        end

        RECORD_DECIDE: begin
          if (out_free) begin
            mb_decide <= 1'b1;
            rec_release <= 1'b1;
            record_state <= RECORD_FINISH;
          end
        end

        default: begin
          if (mb_done) begin
            update_finished <= mb_kind;
            record_state <= RECORD_IDLE;
          end
        end
      endcase
    end
  end

  // macroblock constants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_kind <= 1'b0;
      mb_slice_start <= 1'b0;
      mb_bank <= 1'b0;
      mb_avail <= '0;
      mb_x <= '0;
      mb_y <= '0;
      mb_qp <= '0;
      mb_lambda <= '0;
    end else if (record_begin) begin
      mb_kind <= rec_kind;
      mb_slice_start <= rec_slice_start;
      mb_bank <= rec_bank;
      mb_avail <= rec_avail;
      mb_x <= rec_mb_x;
      mb_y <= rec_mb_y;
      mb_qp <= rec_bank ? bank1_qp : bank0_qp;
      mb_lambda <= rec_bank ? bank1_lambda : bank0_lambda;
    end
  end

  // lane occupancy
  logic [COEF_LANES-1:0] lane_free;
  logic [COEF_LANES-1:0] lane_taken;
  logic [COEF_LANES-1:0] replay_taken;
  logic [COEF_LANES-1:0] lane_start_p4;
  logic [COEF_LANES-1:0] lane_start_p8;

  // a P4 lane can start its next candidate before imd_decide has read and released the previous one, so each lane
  // counts the candidates that it still holds, and a P8 candidate waits for a count of zero.
  logic [COEF_LANES-1:0][1:0] lane_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= '0;
    end else begin
      for (int l = 0; l < COEF_LANES; l++) begin
        lane_held[l] <= lane_held[l] + 2'(lane_taken[l]) - 2'(lane_release[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < COEF_LANES; l++) begin
      lane_free[l] = lane_held[l] == 2'd0;
    end
  end

  // source buffer reads, update words first, then P4 prefetch, then P8 rows
  logic       p4_fetch_issue;
  logic [4:0] p4_fetch_index;
  logic [1:0] p4_fetch_row;
  logic       p8_issue;
  logic [4:0] p8_index;
  logic       read_issue;
  logic [4:0] read_index;

  logic       p4_fetch_active;
  logic       p8_job_active;
  logic [2:0] p8_row;

  assign update_issue = record_state == RECORD_UPDATE && update_issued < (rec_states ? 4'd15 : 4'd5);
  assign p4_fetch_issue = !update_issue && p4_fetch_active;
  assign p8_issue = !update_issue && !p4_fetch_active && p8_job_active && !(p8_row == 3'd0 && p4_state == P4_GENERATE);
  assign read_issue = update_issue || p4_fetch_issue || p8_issue;

  always_comb begin
    read_index = p8_index;
    if (update_issue) begin
      read_index = {1'b0, update_issued};
    end else if (p4_fetch_issue) begin
      read_index = p4_fetch_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_read <= 1'b0;
    end else begin
      src_read <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    src_read_index <= read_index;
  end

  // read tags, aligned with the 3-cycle read latency
  typedef struct packed {
    logic       update;
    logic       p4;
    logic       p8;
    logic [2:0] row;
    logic [2:0] lane;
    logic [3:0] mode;
    logic       replay;
    logic       start;
    logic       slot;
    logic       last;
  } read_tag_t;

  read_tag_t tag_issue;
  read_tag_t tag [1:4];
  read_tag_t p8_job_tag;

  always_comb begin
    tag_issue = p8_job_tag;
    tag_issue.update = update_issue;
    tag_issue.p4 = p4_fetch_issue;
    tag_issue.p8 = p8_issue;
    if (p4_fetch_issue) begin
      tag_issue.row = {1'b0, p4_fetch_row};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[1] <= '0;
      tag[2] <= '0;
      tag[3] <= '0;
      tag[4] <= '0;
    end else begin
      tag[1] <= tag_issue;
      tag[2] <= tag[1];
      tag[3] <= tag[2];
      tag[4] <= tag[3];
    end
  end

  assign tag_update_last = tag[3].update && update_word == (rec_states ? 4'd14 : 4'd4);

  // update words, which arrive in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_index <= '0;
      update_word <= '0;
    end else begin
      update_valid <= tag[3].update;
      update_index <= update_word;
      if (record_begin) begin
        update_word <= '0;
      end else if (tag[3].update) begin
        update_word <= update_word + 4'd1;
      end
    end
  end

  assign update_data = src_read_data;

  // P4 source prefetch
  logic [2:0]        p4_fetch_count;
  logic [3:0]        p4_block;
  logic              p4_source_ready;
  logic [15:0][7:0]  p4_source;
  logic              p4_prefetch_start;
  logic [3:0]        p4_prefetch_block;

  assign p4_fetch_active = p4_fetch_count != 3'd4;
  assign p4_fetch_row = p4_fetch_count[1:0];
  assign p4_fetch_index = {p4_prefetch_block[3], p4_prefetch_block[1], p4_fetch_row, p4_prefetch_block[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_fetch_count <= 3'd4;
      p4_prefetch_block <= '0;
      p4_source_ready <= 1'b0;
    end else begin
      if (p4_prefetch_start) begin
        p4_fetch_count <= '0;
        p4_source_ready <= 1'b0;
      end else if (p4_fetch_issue) begin
        p4_fetch_count <= p4_fetch_count + 3'd1;
      end
      if (record_begin) begin
        p4_prefetch_block <= '0;
      end else if (p4_prefetch_start) begin
        p4_prefetch_block <= p4_block + 4'd1;
      end
      if (tag[4].p4 && tag[4].row == 3'd3) begin
        p4_source_ready <= 1'b1;
      end
      if (p4_fire) begin
        p4_source_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag[4].p4) begin
      for (int x = 0; x < 4; x++) begin
        p4_source[4 * tag[4].row[1:0] + x] <= p4_prefetch_block[0] ? src_read_data[32 + 8 * x +: 8] : src_read_data[8 * x +: 8];
      end
    end
  end

  assign fe4_source = p4_source;

  // P4 schedule
  logic        p4_armed;
  logic        p4_trigger;
  logic        p8_start_near;
  logic [1:0]  p4_slot;
  logic [11:0] p4_modes;
  logic [2:0]  p4_used;
  logic [2:0]  p4_used_next;
  logic [2:0]  p4_remaining;
  logic [2:0]  p4_remaining_next;
  logic [3:0]  p4_slot_mode;
  logic        p4_generate;
  logic        p4_last;
  logic        p8_gate;

  assign p4_trigger = (p4_block == 4'd0) ? mb_loaded : blk_done_p4;
  // a P8 start two cycles ahead would meet the P4 generate cycles on the shared averages
  assign p4_fire = p4_state == P4_WAIT && (p4_armed || p4_trigger) && p4_source_ready && !p8_start_near;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      p4_used_next[s] = rec_cand4[12 * p4_block + 4 * s + 3 -: 4] <= 4'd8;
    end
  end

  // empty slots take no cycle
  always_comb begin
    p4_slot = p4_remaining[0] ? 2'd0 : (p4_remaining[1] ? 2'd1 : 2'd2);
    p4_remaining_next = p4_remaining;
    p4_remaining_next[p4_slot] = 1'b0;
  end

  assign p4_slot_mode = p4_modes[4 * p4_slot +: 4];
  assign p4_generate = p4_state == P4_GENERATE;
  assign p4_last = p4_generate && p4_remaining_next == 3'd0;
  assign p4_prefetch_start = record_begin && !rec_kind || (p4_last && p4_block != 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_state <= P4_IDLE;
      p4_block <= '0;
      p4_armed <= 1'b0;
      p4_modes <= '0;
      p4_used <= '0;
      p4_remaining <= '0;
    end else begin
      case (p4_state)
        P4_WAIT: begin
          if (p4_fire) begin
            p4_armed <= 1'b0;
            p4_modes <= rec_cand4[12 * p4_block +: 12];
            p4_used <= p4_used_next;
            p4_remaining <= p4_used_next;
            p4_state <= P4_GENERATE;
          end else if (p4_trigger) begin
            p4_armed <= 1'b1;
          end
        end

        P4_GENERATE: begin
          p4_remaining <= p4_remaining_next;
          if (p4_last) begin
            if (p4_block == 4'd15) begin
              p4_state <= P4_DRAIN;
            end else begin
              p4_block <= p4_block + 4'd1;
              p4_state <= P4_WAIT;
            end
          end
        end

        P4_DRAIN: begin
          if (blk_done_p4) begin
            p4_state <= P4_FINISHED;
          end
        end

        default: begin
          if (record_begin && !rec_kind) begin
            p4_block <= '0;
            p4_armed <= 1'b0;
            p4_state <= P4_WAIT;
          end
        end
      endcase
    end
  end

  // P4 beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe4_valid <= '0;
      blk4_start <= 1'b0;
      blk4_block <= '0;
      blk4_modes <= '0;
      blk4_used <= '0;
    end else begin
      fe4_valid <= '0;
      blk4_start <= 1'b0;
      for (int slot = 0; slot < 3; slot++) begin
        fe4_valid[slot] <= p4_generate && p4_slot == 2'(slot);
      end
      if (p4_last) begin
        blk4_start <= 1'b1;
        blk4_block <= p4_block;
        blk4_modes <= p4_modes;
        blk4_used <= p4_used;
      end
    end
  end

  // P8 schedule
  logic        p8_armed;
  logic        p8_trigger;
  logic [1:0]  p8_block;
  logic [7:0]  p8_modes;
  logic [1:0]  p8_used;
  logic [1:0]  p8_dispatched;
  logic [COEF_LANES-1:0] replay_pending;
  logic [1:0][3:0]          p8_lane_mode;

  logic        p8_job_start;
  logic        p8_job_replay;
  logic [2:0]  p8_job_lane;
  logic        p8_job_slot;
  logic [3:0]  p8_job_mode;
  logic        p8_job_last;
  logic        p8_pick_forward;
  logic        p8_pick_replay;
  logic        p8_pick_position;
  logic        p8_replay_position;
  logic        p8_next_slot;
  logic        p8_slot_pending;
  logic        p8_more_after;

  assign p8_gate = (COEF_LANES > 3) || p4_state == P4_FINISHED;
  assign p8_trigger = p8_block == 2'd0 && mb_loaded;
  assign p8_fire = p8_state == P8_WAIT && (p8_armed || p8_trigger) && p8_gate;

  // next candidate and a free lane for it
  always_comb begin
    p8_slot_pending = 1'b0;
    p8_next_slot = 1'b0;
    p8_more_after = 1'b0;
    if (p8_used[0] && !p8_dispatched[0]) begin
      p8_slot_pending = 1'b1;
      p8_next_slot = 1'b0;
      p8_more_after = p8_used[1];
    end else if (p8_used[1] && !p8_dispatched[1]) begin
      p8_slot_pending = 1'b1;
      p8_next_slot = 1'b1;
    end

    p8_pick_forward = 1'b0;
    p8_pick_position = 1'b0;
    for (int i = P8_COUNT - 1; i >= 0; i--) begin
      if (lane_free[P8_FIRST + i]) begin
        p8_pick_forward = p8_slot_pending;
        p8_pick_position = 1'(i);
      end
    end

    p8_pick_replay = 1'b0;
    p8_replay_position = 1'b0;
    for (int i = P8_COUNT - 1; i >= 0; i--) begin
      if (replay_pending[P8_FIRST + i]) begin
        p8_pick_replay = 1'b1;
        p8_replay_position = 1'(i);
      end
    end
  end

  assign p8_job_start = p8_state == P8_RUN && !p8_job_active && (p8_pick_replay || p8_pick_forward);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p8_state <= P8_IDLE;
      p8_block <= '0;
      p8_armed <= 1'b0;
      p8_modes <= '0;
      p8_used <= '0;
      p8_dispatched <= '0;
    end else begin
      case (p8_state)
        P8_WAIT: begin
          if (p8_fire) begin
            p8_armed <= 1'b0;
            p8_modes <= rec_cand8[8 * p8_block +: 8];
            p8_used[0] <= rec_cand8[8 * p8_block +: 4] <= 4'd8;
            p8_used[1] <= rec_cand8[8 * p8_block + 4 +: 4] <= 4'd8;
            p8_dispatched <= '0;
            p8_state <= P8_RUN;
          end else if (p8_trigger) begin
            p8_armed <= 1'b1;
          end
        end

        P8_RUN: begin
          if (p8_job_start && !p8_pick_replay) begin
            p8_dispatched[p8_next_slot] <= 1'b1;
          end
          if (blk_done_p8) begin
            if (p8_block == 2'd3) begin
              p8_state <= P8_FINISHED;
            end else begin
              p8_block <= p8_block + 2'd1;
              p8_armed <= 1'b1;
              p8_state <= P8_WAIT;
            end
          end
        end

        default: begin
          if (record_begin && !rec_kind) begin
            p8_block <= '0;
            p8_armed <= 1'b0;
            p8_state <= P8_WAIT;
          end
        end
      endcase
    end
  end

  // row feeder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p8_job_active <= 1'b0;
      p8_job_replay <= 1'b0;
      p8_job_lane <= '0;
      p8_job_slot <= 1'b0;
      p8_job_mode <= '0;
      p8_job_last <= 1'b0;
      p8_row <= '0;
      replay_pending <= '0;
      p8_lane_mode <= '0;
    end else begin
      replay_pending <= (replay_pending | lane_replay) & ~replay_taken;
      if (p8_job_start) begin
        p8_job_active <= 1'b1;
        p8_row <= '0;
        p8_job_replay <= p8_pick_replay;
        if (p8_pick_replay) begin
          p8_job_lane <= 3'(P8_FIRST + int'(p8_replay_position));
          p8_job_mode <= p8_lane_mode[p8_replay_position];
          p8_job_slot <= 1'b0;
          p8_job_last <= 1'b0;
        end else begin
          p8_job_lane <= 3'(P8_FIRST + int'(p8_pick_position));
          p8_job_mode <= p8_modes[4 * p8_next_slot +: 4];
          p8_job_slot <= p8_next_slot;
          p8_job_last <= !p8_more_after;
          p8_lane_mode[p8_pick_position] <= p8_modes[4 * p8_next_slot +: 4];
        end
      end else if (p8_issue) begin
        p8_row <= p8_row + 3'd1;
        if (p8_row == 3'd7) begin
          p8_job_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    lane_taken = lane_start_p4;
    replay_taken = '0;
    if (p8_job_start && !p8_pick_replay) begin
      lane_taken[P8_FIRST + int'(p8_pick_position)] = 1'b1;
    end
    if (p8_job_start && p8_pick_replay) begin
      replay_taken[P8_FIRST + int'(p8_replay_position)] = 1'b1;
    end
  end

  assign p8_index = {p8_block[1], p8_row, p8_block[0]};
  assign p8_start_near = (p8_issue && p8_row == 3'd0) || (tag[1].p8 && tag[1].row == 3'd0);

  always_comb begin
    p8_job_tag = '0;
    p8_job_tag.row = p8_row;
    p8_job_tag.lane = p8_job_lane;
    p8_job_tag.mode = p8_job_mode;
    p8_job_tag.replay = p8_job_replay;
    p8_job_tag.start = !p8_job_replay && p8_row == 3'd7;
    p8_job_tag.slot = p8_job_slot;
    p8_job_tag.last = p8_job_last;
  end

  // P8 beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe8_valid <= '0;
      fe8_replay <= 1'b0;
      fe8_row <= '0;
      cand8_start <= 1'b0;
      cand8_lane <= '0;
      cand8_block <= '0;
      cand8_slot <= 1'b0;
      cand8_mode <= '0;
      cand8_last <= 1'b0;
    end else begin
      fe8_valid <= '0;
      cand8_start <= 1'b0;
      if (tag[3].p8) begin
        fe8_valid <= lane_bit(tag[3].lane);
        fe8_replay <= tag[3].replay;
        fe8_row <= tag[3].row;
      end
      if (tag[3].p8 && tag[3].start) begin
        cand8_start <= 1'b1;
        cand8_lane <= tag[3].lane;
        cand8_block <= p8_block;
        cand8_slot <= tag[3].slot;
        cand8_mode <= tag[3].mode;
        cand8_last <= tag[3].last;
      end
    end
  end

  assign fe8_source = src_read_data;

  // trellis starts
  assign lane_start_p8 = (tag[3].p8 && tag[3].start) ? lane_bit(tag[3].lane) : '0;

  always_comb begin
    lane_start_p4 = '0;
    if (p4_last) begin
      lane_start_p4[2:0] = p4_used;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= '0;
      lane_path <= '0;
    end else begin
      lane_path <= (lane_path & ~lane_start_p4) | lane_start_p8;
      lane_start <= lane_start_p4 | lane_start_p8;
    end
  end

  // predictor
  logic p8_start;

  assign p8_start = tag[2].p8 && tag[2].row == 3'd0;

  imd_pred u_pred (
    .clk           (clk),
    .mb_avail      (mb_avail),
    .p4_load       (p4_fire),
    .p4_block      (p4_block),
    .nbr_p4_top    (nbr_p4_top),
    .nbr_p4_left   (nbr_p4_left),
    .nbr_p4_corner (nbr_p4_corner),
    .p4_generate   (p4_generate),
    .p4_mode       (p4_slot_mode),
    .p4_pred       (fe4_pred),
    .p8_load       (p8_fire),
    .p8_block      (p8_block),
    .nbr_p8_top    (nbr_p8_top),
    .nbr_p8_left   (nbr_p8_left),
    .nbr_p8_corner (nbr_p8_corner),
    .p8_start      (p8_start),
    .p8_mode       (tag[2].mode),
    .p8_generate   (tag[3].p8),
    .p8_pred       (fe8_pred)
  );

  // one prediction size a cycle
  // the core reset is unknown for its first two edges in a four-state run, so only a released reset enables the check
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(p8_start && p4_generate));

endmodule
