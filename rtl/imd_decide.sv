module imd_decide #(
  parameter int COEF_LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              mb_start,
  input  logic                              mb_kind,
  input  logic                              mb_slice_start,
  input  logic                              mb_bank,
  input  logic [1:0]                        mb_avail,
  input  logic [6:0]                        mb_x,
  input  logic [7:0]                        mb_y,
  input  logic [5:0]                        mb_qp,
  input  logic [16:0]                       mb_lambda,
  input  logic [5:0]                        rec_slice_qp,
  input  logic                              rec_states,
  input  logic                              rec_states_only,
  output logic                              mb_loaded,
  input  logic                              update_valid,
  input  logic [3:0]                        update_index,
  input  logic [63:0]                       update_data,

  input  logic                              blk4_start,
  input  logic [3:0]                        blk4_block,
  input  logic [11:0]                       blk4_modes,
  input  logic [2:0]                        blk4_used,
  input  logic                              cand8_start,
  input  logic [2:0]                        cand8_lane,
  input  logic [1:0]                        cand8_block,
  input  logic                              cand8_slot,
  input  logic [3:0]                        cand8_mode,
  input  logic                              cand8_last,
  output logic                              blk_done_p4,
  output logic                              blk_done_p8,
  output logic [COEF_LANES-1:0]             lane_release,
  input  logic                              mb_decide,
  output logic                              mb_done,

  output logic [23:0][7:0]                  nbr_p4_top,
  output logic [15:0][7:0]                  nbr_p4_left,
  output logic [3:0][7:0]                   nbr_p4_corner,
  output logic [23:0][7:0]                  nbr_p8_top,
  output logic [15:0][7:0]                  nbr_p8_left,
  output logic [1:0][7:0]                   nbr_p8_corner,

  output logic [40:0][6:0]                  p4_ctx,
  output logic [33:0][6:0]                  p8_ctx,
  output logic                              p4_ctx_valid,
  output logic                              p8_ctx_valid,
  input  logic [127:0][7:0]                 rate_table,
  input  logic [COEF_LANES-1:0]             lane_done,
  input  logic [COEF_LANES-1:0][18:0]       lane_rate,
  input  logic [COEF_LANES-1:0][21:0]       lane_ssd,
  input  logic [COEF_LANES-1:0]             lane_nonzero,
  input  logic [COEF_LANES-1:0][40:0][6:0]  lane_ctx,
  input  logic [COEF_LANES-1:0][7:0][7:0]   lane_edge_right,
  input  logic [COEF_LANES-1:0][7:0][7:0]   lane_edge_bottom,
  output logic [COEF_LANES-1:0][5:0]        lane_level_read,
  input  logic [COEF_LANES-1:0][31:0]       lane_level,

  output logic                              win_valid,
  output logic [2:0]                        win_lane,
  output logic                              win_path,
  output logic [3:0]                        win_block,
  output logic                              win_mb_half,
  output logic                              recon_read,
  output logic                              recon_read_path,
  output logic [5:0]                        recon_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                       recon_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                              coef_out_write,
  output logic [6:0]                        coef_out_index,
  output logic [31:0]                       coef_out_data,
  output logic                              out_post,
  output logic [6:0]                        out_mb_x,
  output logic [7:0]                        out_mb_y,
  output logic [5:0]                        out_qp,
  output logic                              out_bank,
  output logic                              out_slice_start,
  output logic                              out_t8,
  output logic [3:0]                        out_cbp,
  output logic [63:0]                       out_modes
);

  localparam int L = COEF_LANES;
  localparam int LB = (COEF_LANES > 4) ? 3 : 2;
  // P4 candidates run on lanes 0 to 2, P8 candidates on P8_FIRST and the lane after it
  localparam int P8_FIRST = (COEF_LANES == 3) ? 0 : 3;
  localparam logic [1:0] SLOT_START = 2'd2;

  // per-lane candidate records
  logic [L-1:0]             lane_active;
  logic [L-1:0]             lane_p8;
  logic [L-1:0][3:0]        lane_block;
  logic [L-1:0][1:0]        lane_slot;
  logic [L-1:0][3:0]        lane_mode;
  logic [L-1:0]             lane_mode_issued;
  logic [L-1:0]             lane_mode_priced;
  logic [L-1:0]             lane_cbp_issued;
  logic [L-1:0]             lane_cbp_priced;
  logic [L-1:0]             lane_finished;
  logic [L-1:0]             lane_costed;
  logic [L-1:0][9:0]        lane_mode_bits;
  logic [L-1:0][3:0]        lane_code;
  logic [L-1:0][13:0]       lane_mode_states;
  logic [L-1:0][7:0]        lane_cbp_bits;
  logic [L-1:0][6:0]        lane_cbp_state;
  logic [L-1:0]             release_now;
  logic [L-1:0]             lane_start_now;

  // paths
  logic                     p4_load_word;
  logic                     p8_load_word;
  logic                     load_shared;
  logic [3:0]               p4_load_index;
  logic [3:0]               p8_load_index;
  logic [62:0]              p4_load_data;
  logic [62:0]              p8_load_data;
  logic [62:0]              shared_data;
  logic                     load_nbr;
  logic [3:0][3:0]          left_modes_in;
  logic [3:0]               left_coded_in;
  logic [1:0]               left_cbp_in;
  logic [3:0][3:0]          above_modes_in;
  logic [3:0]               above_coded_in;
  logic [1:0]               above_cbp_in;
  logic [1:0]               t8_increment;
  logic                     load_top;
  logic                     load_half;
  logic [7:0]               above_left;
  logic [2:0]               start_count;
  logic [15:0]              left_write;
  logic [15:0][7:0]         left_in;

  logic                     p4_commit;
  logic [LB-1:0]            p4_winner;
  logic [3:0][7:0]          p4_win_right;
  logic [3:0][7:0]          p4_win_bottom;
  logic [40:0][6:0]         p4_win_ctx;
  logic [3:0]               p4_win_mode;
  logic [3:0]               p4_win_code;
  logic [13:0]              p4_win_mode_states;
  logic                     p4_win_nonzero;
  logic [LB-1:0]            p8_lane;
  logic [20:0]              p4_winner_cost;
  logic                     p4_job_request;
  logic [6:0]               p4_job_state;
  logic                     p4_job_bin;
  logic                     p4_job_accept;
  logic                     p4_job_done;
  logic [3:0]               p4_block;
  logic [3:0]               p4_mpm;
  logic [13:0]              p4_mode_states;
  logic [15:0][7:0]         p4_top;
  logic [24:0]              p4_total;
  logic [3:0]               p4_cbp;
  logic [63:0]              p4_codes;
  logic [3:0][3:0]          p4_right_modes;
  logic [3:0][3:0]          p4_bottom_modes;
  logic [3:0]               p4_right_coded;
  logic [3:0]               p4_bottom_coded;
  logic                     p4_busy;
  logic [62:0]              p4_word;

  logic                     p8_commit;
  logic                     p8_job_request;
  logic [6:0]               p8_job_state;
  logic                     p8_job_bin;
  logic                     p8_job_accept;
  logic                     p8_job_done;
  logic [3:0]               p8_mpm;
  logic [13:0]              p8_mode_states;
  logic [6:0]               p8_cbp_state;
  logic [15:0][7:0]         p8_top;
  logic [24:0]              p8_total;
  logic [3:0]               p8_cbp;
  logic [63:0]              p8_codes;
  logic [3:0][3:0]          p8_right_modes;
  logic [3:0][3:0]          p8_bottom_modes;
  logic [3:0]               p8_right_coded;
  logic [3:0]               p8_bottom_coded;
  logic                     p8_busy;
  logic [62:0]              p8_word;
  logic [3:0]               word_index;

  // running best per path
  logic                     p4_best_valid;
  logic [20:0]              p4_best_cost;
  logic [1:0]               p4_best_slot;
  logic [LB-1:0]            p4_best_lane;
  logic [3:0]               p4_outstanding;
  logic                     p4_last_seen;
  logic                     p8_best_valid;
  logic [20:0]              p8_best_cost;
  logic [1:0]               p8_best_slot;
  logic [7:0][7:0]          p8_best_right;
  logic [7:0][7:0]          p8_best_bottom;
  logic [33:0][6:0]         p8_best_ctx;
  logic [3:0]               p8_best_mode;
  logic [3:0]               p8_best_code;
  logic [13:0]              p8_best_mode_states;
  logic [6:0]               p8_best_cbp_state;
  logic                     p8_best_nonzero;
  logic [3:0]               p8_outstanding;
  logic                     p8_last_seen;
  logic                     p8_finish;
  logic                     best_clk;

  // pricer
  logic                     pricer_start;
  logic [4:0]               pricer_tag;
  logic [6:0]               pricer_state_first;
  logic [6:0]               pricer_state_rest;
  logic [3:0]               pricer_bins;
  logic [2:0]               pricer_count;
  logic                     pricer_busy;
  logic                     pricer_done;
  logic [4:0]               pricer_done_tag;
  logic [9:0]               pricer_cost;
  logic [6:0]               pricer_state_first_done;
  logic [6:0]               pricer_state_rest_done;
  logic [3:0]               job_mode;
  logic [3:0]               job_mpm;
  logic                     job_flag;
  logic [2:0]               job_rem;
  logic [LB-1:0]            job_lane;

  // cost
  logic [L-1:0]             cost_eligible;
  logic                     cost_request;
  logic [LB-1:0]            cost_request_lane;
  logic                     cost_valid;
  logic [2:0]               cost_lane;
  logic [LB-1:0]            cost_index;
  logic [20:0]              cost;
  logic                     cost_p8;
  logic [1:0]               cost_slot;
  logic                     p4_better;
  logic                     p8_better;
  logic                     p4_final;
  logic                     p8_final;

  // level readout and u_coef_cand
  logic                     read4_active;
  logic [LB-1:0]            read4_lane;
  logic [3:0]               read4_block;
  logic [2:0]               read4_count;
  logic                     read8_active;
  logic [LB-1:0]            read8_lane;
  logic [1:0]               read8_block;
  logic [4:0]               read8_count;
  logic                     level_read;
  logic [5:0]               level_position;
  logic                     level_write;
  logic [LB-1:0]            level_write_lane;
  logic [7:0]               level_write_address;
  logic                     cand_request;
  logic                     cand_write;
  logic [7:0]               cand_address;
  logic [31:0]              cand_read_data;

  // copy into u_coef_out
  logic                     copy_active;
  logic                     copy_half;
  logic [6:0]               copy_count;
  logic                     copy_read;
  logic [2:0]               copy_stage_valid;
  logic [2:0][6:0]          copy_stage_index;
  logic                     copy_last;

  // macroblock sequence
  typedef enum logic [3:0] {
    IDLE,
    INIT,
    LOAD,
    NEIGHBOURS,
    RUN,
    FINISH,
    COMMIT,
    UPDATE
  } phase_t;

  phase_t                   phase;
  logic                     kind_update;
  logic [5:0]               step;
  logic                     winner_p8;
  logic [1:0]               p4_slot;
  logic [1:0]               p8_slot;
  logic                     shared_p8;
  logic [1:0]               shared_slot;
  logic [1:0]               new_slot;
  logic [3:0]               commit_word;
  logic                     mb_half;
  logic [3:0]               win_age;
  logic                     update_written;
  logic [5:0]               slice_qp;
  logic                     states_record;
  logic                     states_only;
  logic                     update_nbr;
  logic                     update_state;
  logic [3:0]               state_word;
  logic                     init_start;
  logic                     init_busy;
  logic                     init_word_valid;
  logic [3:0]               init_word_index;
  logic [62:0]              init_word_data;
  logic [2:0]               recon_stage_valid;
  logic [2:0][3:0]          recon_stage_index;
  logic [3:0]               recon_index;

  logic [3:0][3:0]          left_mb_modes;
  logic [3:0]               left_mb_coded;
  logic [1:0]               left_mb_cbp;
  logic                     left_mb_t8;

  logic                     line_request;
  logic                     line_write;
  logic [7:0]               line_address;
  logic [63:0]              line_write_data;
  logic [63:0]              line_read_data;
  logic                     info_request;
  logic                     info_write;
  logic [7:0]               info_address;
  logic [31:0]              info_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]              info_read_data;
  logic [63:0]              ctx4_read_data;
  logic [63:0]              ctx8_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     ctx4_request;
  logic                     ctx8_request;
  logic                     ctx_write;
  logic [5:0]               ctx4_address;
  logic [5:0]               ctx8_address;
  logic [63:0]              ctx_write_data;
  logic [2:0]               ctx_stage_valid;
  logic [2:0][3:0]          ctx_stage_index;

  // candidate records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= '0;
      lane_mode_issued <= '0;
      lane_mode_priced <= '0;
      lane_cbp_issued <= '0;
      lane_cbp_priced <= '0;
      lane_finished <= '0;
      lane_costed <= '0;
    end else begin
      for (int l = 0; l < L; l++) begin
        if (lane_start_now[l]) begin
          lane_active[l] <= 1'b1;
          lane_mode_issued[l] <= 1'b0;
          lane_mode_priced[l] <= 1'b0;
          lane_cbp_issued[l] <= 1'b0;
          lane_cbp_priced[l] <= !(cand8_start && int'(cand8_lane) == l);
          lane_finished[l] <= 1'b0;
          lane_costed[l] <= 1'b0;
        end else begin
          if (release_now[l]) begin
            lane_active[l] <= 1'b0;
          end
          if (lane_done[l]) begin
            lane_finished[l] <= 1'b1;
          end
          if (pricer_start && pricer_tag == {2'd0, 3'(l)}) begin
            lane_mode_issued[l] <= 1'b1;
          end
          if (pricer_start && pricer_tag == {2'd1, 3'(l)}) begin
            lane_cbp_issued[l] <= 1'b1;
          end
          if (pricer_done && pricer_done_tag == {2'd0, 3'(l)}) begin
            lane_mode_priced[l] <= 1'b1;
          end
          if (pricer_done && pricer_done_tag == {2'd1, 3'(l)}) begin
            lane_cbp_priced[l] <= 1'b1;
          end
          if (cost_request && int'(cost_request_lane) == l) begin
            lane_costed[l] <= 1'b1;
          end
        end
      end
    end
  end

  // lane starts
  always_comb begin
    for (int l = 0; l < L; l++) begin
      lane_start_now[l] = (cand8_start && int'(cand8_lane) == l) || (l < 3 && blk4_start && blk4_used[l % 3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < L; l++) begin
      if (cand8_start && int'(cand8_lane) == l) begin
        lane_p8[l] <= 1'b1;
        lane_block[l] <= {2'd0, cand8_block};
        lane_slot[l] <= {1'b0, cand8_slot};
        lane_mode[l] <= cand8_mode;
      end else if (l < 3 && blk4_start && blk4_used[l % 3]) begin
        lane_p8[l] <= 1'b0;
        lane_block[l] <= blk4_block;
        lane_slot[l] <= 2'(l);
        lane_mode[l] <= blk4_modes[4 * (l % 3) +: 4];
      end
      if (pricer_start && pricer_tag == {2'd0, 3'(l)}) begin
        lane_code[l] <= {job_flag, job_flag ? 3'd0 : job_rem};
      end
      if (pricer_done && pricer_done_tag == {2'd0, 3'(l)}) begin
        lane_mode_bits[l] <= pricer_cost;
        lane_mode_states[l] <= {pricer_state_rest_done, pricer_state_first_done};
      end
      if (pricer_done && pricer_done_tag == {2'd1, 3'(l)}) begin
        lane_cbp_bits[l] <= pricer_cost[7:0];
        lane_cbp_state[l] <= pricer_state_first_done;
      end
    end
  end

  // pricer jobs
  always_comb begin
    pricer_start = 1'b0;
    pricer_tag = 5'd0;
    for (int l = L - 1; l >= 0; l--) begin
      if (lane_active[l] && lane_p8[l] && (lane_finished[l] || lane_done[l]) && !lane_cbp_issued[l]) begin
        pricer_start = 1'b1;
        pricer_tag = {2'd1, 3'(l)};
      end
    end
    for (int l = L - 1; l >= 0; l--) begin
      if (lane_active[l] && !lane_mode_issued[l]) begin
        pricer_start = 1'b1;
        pricer_tag = {2'd0, 3'(l)};
      end
    end
    if (!pricer_start && p4_job_request) begin
      pricer_start = 1'b1;
      pricer_tag = {2'd2, 3'd0};
    end else if (!pricer_start && p8_job_request) begin
      pricer_start = 1'b1;
      pricer_tag = {2'd2, 3'd1};
    end
    pricer_start = pricer_start && !pricer_busy;
  end

  assign job_lane = pricer_tag[LB-1:0];

  always_comb begin
    job_mode = lane_mode[job_lane];
    job_mpm = lane_p8[job_lane] ? p8_mpm : p4_mpm;
    job_flag = job_mode == job_mpm;
    job_rem = (job_mode < job_mpm) ? job_mode[2:0] : 3'(job_mode - 4'd1);
    pricer_state_rest = 7'd0;
    pricer_bins = 4'd0;
    pricer_count = 3'd1;
    case (pricer_tag[4:3])
      2'd0: begin
        pricer_state_first = lane_p8[job_lane] ? p8_mode_states[6:0] : p4_mode_states[6:0];
        pricer_state_rest = lane_p8[job_lane] ? p8_mode_states[13:7] : p4_mode_states[13:7];
        pricer_bins = {job_rem, job_flag};
        pricer_count = job_flag ? 3'd1 : 3'd4;
      end
      2'd1: begin
        pricer_state_first = p8_cbp_state;
        pricer_bins = {3'd0, lane_nonzero[job_lane]};
      end
      default: begin
        pricer_state_first = pricer_tag[0] ? p8_job_state : p4_job_state;
        pricer_bins = {3'd0, pricer_tag[0] ? p8_job_bin : p4_job_bin};
      end
    endcase
  end

  assign p4_job_accept = pricer_start && pricer_tag == {2'd2, 3'd0};
  assign p8_job_accept = pricer_start && pricer_tag == {2'd2, 3'd1};
  assign p4_job_done = pricer_done && pricer_done_tag == {2'd2, 3'd0};
  assign p8_job_done = pricer_done && pricer_done_tag == {2'd2, 3'd1};

  imd_decide_pricer u_pricer (
    .clk               (clk),
    .rst_n             (rst_n),
    .rate_table        (rate_table),
    .start             (pricer_start),
    .start_tag         (pricer_tag),
    .start_state_first (pricer_state_first),
    .start_state_rest  (pricer_state_rest),
    .start_bins        (pricer_bins),
    .start_count       (pricer_count),
    .busy              (pricer_busy),
    .done              (pricer_done),
    .done_tag          (pricer_done_tag),
    .done_cost         (pricer_cost),
    .done_state_first  (pricer_state_first_done),
    .done_state_rest   (pricer_state_rest_done)
  );

  // cost, P4 lanes first
  always_comb begin
    cost_request = 1'b0;
    cost_request_lane = '0;
    for (int l = 0; l < L; l++) begin
      cost_eligible[l] = lane_active[l] && (lane_finished[l] || lane_done[l]) && lane_mode_priced[l]
                         && lane_cbp_priced[l] && !lane_costed[l];
    end
    for (int l = L - 1; l >= 0; l--) begin
      if (cost_eligible[l] && lane_p8[l]) begin
        cost_request = 1'b1;
        cost_request_lane = LB'(l);
      end
    end
    for (int l = L - 1; l >= 0; l--) begin
      if (cost_eligible[l] && !lane_p8[l]) begin
        cost_request = 1'b1;
        cost_request_lane = LB'(l);
      end
    end
  end

  imd_decide_cost u_cost (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (cost_request),
    .request_lane (3'(cost_request_lane)),
    .ssd          (lane_ssd[cost_request_lane]),
    .rate         (lane_rate[cost_request_lane]),
    .mode_bits    ({1'b0, lane_mode_bits[cost_request_lane]}
                   + (lane_p8[cost_request_lane] ? {3'd0, lane_cbp_bits[cost_request_lane]} : 11'd0)),
    .lambda_m     (mb_lambda[11:0]),
    .lambda_e     (mb_lambda[16:12]),
    .cost_valid   (cost_valid),
    .cost_lane    (cost_lane),
    .cost         (cost)
  );

  // block decisions, lower slot on equal cost
  assign cost_index = cost_lane[LB-1:0];
  assign cost_p8 = lane_p8[cost_index];
  assign cost_slot = lane_slot[cost_index];
  assign p4_better = !p4_best_valid || cost < p4_best_cost || (cost == p4_best_cost && cost_slot < p4_best_slot);
  assign p8_better = !p8_best_valid || cost < p8_best_cost || (cost == p8_best_cost && cost_slot < p8_best_slot);
  assign p4_final = cost_valid && !cost_p8 && p4_outstanding == 4'd1 && p4_last_seen;
  assign p8_final = cost_valid && cost_p8 && p8_outstanding == 4'd1 && p8_last_seen;
  assign p4_commit = p4_final;
  assign p4_winner = p4_better ? cost_index : p4_best_lane;
  assign p4_winner_cost = p4_better ? cost : p4_best_cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_best_valid <= 1'b0;
      p4_outstanding <= 4'd0;
      p4_last_seen <= 1'b0;
      p8_best_valid <= 1'b0;
      p8_outstanding <= 4'd0;
      p8_last_seen <= 1'b0;
      p8_finish <= 1'b0;
    end else begin
      p8_finish <= p8_final;
      p4_outstanding <= p4_outstanding + (blk4_start ? 4'(blk4_used[0]) + 4'(blk4_used[1]) + 4'(blk4_used[2]) : 4'd0)
                        - {3'd0, cost_valid && !cost_p8};
      p8_outstanding <= p8_outstanding + {3'd0, cand8_start} - {3'd0, cost_valid && cost_p8};
      if (blk4_start) begin
        p4_last_seen <= 1'b1;
      end else if (p4_final) begin
        p4_last_seen <= 1'b0;
      end
      if (cand8_start) begin
        p8_last_seen <= cand8_last;
      end else if (p8_final) begin
        p8_last_seen <= 1'b0;
      end
      if (cost_valid && !cost_p8) begin
        p4_best_valid <= !p4_final;
      end
      if (cost_valid && cost_p8) begin
        p8_best_valid <= 1'b1;
      end else if (p8_finish) begin
        p8_best_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid && !cost_p8 && p4_better) begin
      p4_best_cost <= cost;
      p4_best_slot <= cost_slot;
      p4_best_lane <= cost_index;
    end
  end

  // copy the best P8 candidate here, because its lane is reused before the block ends.
  imd_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (cost_valid && cost_p8 && p8_better),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  // loaded on every edge of the gated clock
  always_ff @(posedge best_clk) begin
    p8_best_cost <= cost;
    p8_best_slot <= cost_slot;
    p8_best_right <= lane_edge_right[p8_lane];
    p8_best_bottom <= lane_edge_bottom[p8_lane];
    p8_best_ctx <= lane_ctx[p8_lane][33:0];
    p8_best_mode <= lane_mode[p8_lane];
    p8_best_code <= lane_code[p8_lane];
    p8_best_mode_states <= lane_mode_states[p8_lane];
    p8_best_cbp_state <= lane_cbp_state[p8_lane];
    p8_best_nonzero <= lane_nonzero[p8_lane];
  end

  assign p8_commit = p8_finish;
  assign p8_lane = (COEF_LANES == 4 || cost_index == LB'(P8_FIRST)) ? LB'(P8_FIRST) : LB'(P8_FIRST + 1);

  always_comb begin
    p4_win_right = lane_edge_right[0][3:0];
    p4_win_bottom = lane_edge_bottom[0][3:0];
    p4_win_ctx = lane_ctx[0];
    p4_win_mode = lane_mode[0];
    p4_win_code = lane_code[0];
    p4_win_mode_states = lane_mode_states[0];
    p4_win_nonzero = lane_nonzero[0];
    for (int l = 1; l < 3; l++) begin
      if (p4_winner == LB'(l)) begin
        p4_win_right = lane_edge_right[l][3:0];
        p4_win_bottom = lane_edge_bottom[l][3:0];
        p4_win_ctx = lane_ctx[l];
        p4_win_mode = lane_mode[l];
        p4_win_code = lane_code[l];
        p4_win_mode_states = lane_mode_states[l];
        p4_win_nonzero = lane_nonzero[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_done_p4 <= 1'b0;
      blk_done_p8 <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      blk_done_p4 <= p4_commit;
      blk_done_p8 <= p8_commit;
      win_valid <= p4_commit || (cost_valid && cost_p8 && p8_better);
    end
  end

  always_ff @(posedge clk) begin
    if (p4_commit) begin
      win_lane <= 3'(p4_winner);
      win_path <= 1'b0;
      win_block <= lane_block[p4_winner];
    end else if (cost_valid && cost_p8) begin
      win_lane <= cost_lane;
      win_path <= 1'b1;
      win_block <= lane_block[cost_index];
    end
  end

  assign win_mb_half = mb_half;
  assign p4_ctx_valid = blk_done_p4 || mb_loaded;
  assign p8_ctx_valid = blk_done_p8 || mb_loaded;

  // release on results taken
  always_comb begin
    release_now = '0;
    for (int l = 0; l < L; l++) begin
      if (p4_commit && lane_active[l] && !lane_p8[l]) begin
        release_now[l] = 1'b1;
      end
      if (cost_valid && cost_p8 && LB'(l) == cost_index) begin
        release_now[l] = 1'b1;
      end
    end
  end

  // level readout into u_coef_cand, P4 before P8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_release <= '0;
      read4_active <= 1'b0;
      read8_active <= 1'b0;
      level_write <= 1'b0;
    end else begin
      lane_release <= release_now;
      level_write <= level_read;
      if (p4_commit) begin
        read4_active <= 1'b1;
      end else if (read4_active && read4_count == 3'd7) begin
        read4_active <= 1'b0;
      end
      if (cost_valid && cost_p8 && p8_better) begin
        read8_active <= 1'b1;
      end else if (!read4_active && read8_active && read8_count == 5'd31) begin
        read8_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read4_count <= 3'd0;
      read8_count <= 5'd0;
    end else begin
      if (p4_commit) begin
        read4_count <= 3'd0;
      end else if (read4_active) begin
        read4_count <= read4_count + 3'd1;
      end
      if (cost_valid && cost_p8 && p8_better) begin
        read8_count <= 5'd0;
      end else if (!read4_active && read8_active) begin
        read8_count <= read8_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p4_commit) begin
      read4_lane <= p4_winner;
      read4_block <= p4_block;
    end
    if (cost_valid && cost_p8 && p8_better) begin
      read8_lane <= cost_index;
      read8_block <= lane_block[cost_index][1:0];
    end
    level_write_lane <= read4_active ? read4_lane : read8_lane;
    level_write_address <= read4_active ? {1'b0, read4_block, read4_count} : {1'b1, read8_block, read8_count};
  end

  assign level_read = read4_active || read8_active;
  assign level_position = read4_active ? {2'd0, read4_count, 1'b0} : {read8_count, 1'b0};

  always_comb begin
    for (int l = 0; l < L; l++) begin
      lane_level_read[l] = level_position;
    end
  end

  // u_coef_cand: level writes first, the copy reads in free cycles
  assign copy_read = copy_active && !level_write;
  assign cand_request = level_write || copy_read;
  assign cand_write = level_write;
  assign cand_address = level_write ? level_write_address : {copy_half, copy_count};

  imd_sram_256x32 u_coef_cand (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (cand_request),
    .write      (cand_write),
    .address    (cand_address),
    .write_data (lane_level[level_write_lane]),
    .write_mask ('1),
    .read_data  (cand_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_stage_valid <= 3'd0;
      coef_out_write <= 1'b0;
      out_post <= 1'b0;
    end else begin
      copy_stage_valid <= {copy_stage_valid[1:0], copy_read};
      coef_out_write <= copy_stage_valid[2];
      out_post <= copy_last;
      if (phase == COMMIT && step == 6'd0) begin
        copy_active <= 1'b1;
      end else if (copy_read && copy_count == 7'd127) begin
        copy_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_stage_index <= {copy_stage_index[1:0], copy_count};
    coef_out_index <= copy_stage_index[2];
    if (phase == COMMIT && step == 6'd0) begin
      copy_half <= winner_p8;
      copy_count <= 7'd0;
    end else if (copy_read) begin
      copy_count <= copy_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    coef_out_data <= cand_read_data;
  end

  assign copy_last = coef_out_write && coef_out_index == 7'd127;

  // context load: own words, then the shared word 9 from the last winner's macro
  assign load_shared = ctx_stage_index[2] == 4'd5;
  assign p4_load_word = ctx_stage_valid[2];
  assign p8_load_word = ctx_stage_valid[2] && ctx_stage_index[2] != 4'd4;
  assign shared_data = shared_p8 ? ctx8_read_data[62:0] : ctx4_read_data[62:0];
  assign p4_load_index = load_shared ? 4'd9 : ctx_stage_index[2];
  assign p8_load_index = load_shared ? 4'd9 : ctx_stage_index[2] + 4'd5;
  assign p4_load_data = load_shared ? shared_data : ctx4_read_data[62:0];
  assign p8_load_data = load_shared ? shared_data : ctx8_read_data[62:0];

  imd_decide_path #(
    .SIZE (4)
  ) u_p4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .load_word          (p4_load_word),
    .load_index         (p4_load_index),
    .load_data          (p4_load_data),
    .load_nbr           (load_nbr),
    .left_modes         (left_modes_in),
    .left_coded         (left_coded_in),
    .left_cbp           (left_cbp_in),
    .above_modes        (above_modes_in),
    .above_coded        (above_coded_in),
    .above_cbp          (above_cbp_in),
    .t8_increment       (t8_increment),
    .load_top           (load_top),
    .load_half          (load_half),
    .top_in             (line_read_data),
    .above_left_in      (above_left),
    .left_write         (left_write),
    .left_in            (left_in),
    .commit             (p4_commit),
    .commit_right       (p4_win_right),
    .commit_bottom      (p4_win_bottom),
    .commit_ctx         (p4_win_ctx),
    .commit_mode        (p4_win_mode),
    .commit_code        (p4_win_code),
    .commit_mode_states (p4_win_mode_states),
    .commit_cbp_state   (7'd0),
    .commit_nonzero     (p4_win_nonzero),
    .commit_cost        (p4_winner_cost),
    .job_request        (p4_job_request),
    .job_state          (p4_job_state),
    .job_bin            (p4_job_bin),
    .job_accept         (p4_job_accept),
    .job_done           (p4_job_done),
    .job_cost           (pricer_cost),
    .job_state_done     (pricer_state_first_done),
    .block              (p4_block),
    .ctx                (p4_ctx),
    .mpm                (p4_mpm),
    .mode_states        (p4_mode_states),
    /* verilator lint_off PINCONNECTEMPTY */
    .cbp_state          (),
    /* verilator lint_on PINCONNECTEMPTY */
    .top                (p4_top),
    .left               (nbr_p4_left),
    .corner             (nbr_p4_corner),
    .total              (p4_total),
    .cbp                (p4_cbp),
    .codes              (p4_codes),
    .right_modes        (p4_right_modes),
    .bottom_modes       (p4_bottom_modes),
    .right_coded        (p4_right_coded),
    .bottom_coded       (p4_bottom_coded),
    .busy               (p4_busy),
    .word_index         (word_index),
    .word_data          (p4_word)
  );

  imd_decide_path #(
    .SIZE (8)
  ) u_p8 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .load_word          (p8_load_word),
    .load_index         (p8_load_index),
    .load_data          (p8_load_data),
    .load_nbr           (load_nbr),
    .left_modes         (left_modes_in),
    .left_coded         (left_coded_in),
    .left_cbp           (left_cbp_in),
    .above_modes        (above_modes_in),
    .above_coded        (above_coded_in),
    .above_cbp          (above_cbp_in),
    .t8_increment       (t8_increment),
    .load_top           (load_top),
    .load_half          (load_half),
    .top_in             (line_read_data),
    .above_left_in      (above_left),
    .left_write         (left_write),
    .left_in            (left_in),
    .commit             (p8_commit),
    .commit_right       (p8_best_right),
    .commit_bottom      (p8_best_bottom),
    .commit_ctx         (p8_best_ctx),
    .commit_mode        (p8_best_mode),
    .commit_code        (p8_best_code),
    .commit_mode_states (p8_best_mode_states),
    .commit_cbp_state   (p8_best_cbp_state),
    .commit_nonzero     (p8_best_nonzero),
    .commit_cost        (p8_best_cost),
    .job_request        (p8_job_request),
    .job_state          (p8_job_state),
    .job_bin            (p8_job_bin),
    .job_accept         (p8_job_accept),
    .job_done           (p8_job_done),
    .job_cost           (pricer_cost),
    .job_state_done     (pricer_state_first_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .block              (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ctx                (p8_ctx),
    .mpm                (p8_mpm),
    .mode_states        (p8_mode_states),
    .cbp_state          (p8_cbp_state),
    .top                (p8_top),
    .left               (nbr_p8_left),
    .corner             (nbr_p8_corner),
    .total              (p8_total),
    .cbp                (p8_cbp),
    .codes              (p8_codes),
    .right_modes        (p8_right_modes),
    .bottom_modes       (p8_bottom_modes),
    .right_coded        (p8_right_coded),
    .bottom_coded       (p8_bottom_coded),
    .busy               (p8_busy),
    .word_index         (word_index),
    .word_data          (p8_word)
  );

  // the line buffer's output register holds the above-right word for the whole macroblock and feeds the
  // predictor directly.
  assign nbr_p4_top = {line_read_data, p4_top};
  assign nbr_p8_top = {line_read_data, p8_top};

  // line buffer and neighbour info
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 3'd0;
    end else if (mb_start) begin
      start_count <= 3'd1;
    end else if (start_count != 3'd0) begin
      start_count <= (start_count == 3'd5) ? 3'd0 : start_count + 3'd1;
    end
  end

  assign load_top = start_count == 3'd3 || start_count == 3'd4;
  assign load_half = start_count == 3'd4;

  // above pixel 15 is the next above-left
  always_ff @(posedge clk) begin
    if (start_count == 3'd4 && !states_only) begin
      above_left <= line_read_data[63:56];
    end
  end

  always_comb begin
    line_request = 1'b0;
    line_write = 1'b0;
    line_address = {mb_x, 1'b0};
    line_write_data = winner_p8 ? p8_top[7:0] : p4_top[7:0];
    if (mb_start || start_count == 3'd1 || start_count == 3'd2) begin
      line_request = 1'b1;
      line_address = {mb_x, 1'b0} + (mb_start ? 8'd0 : 8'(start_count));
    end else if (update_nbr && (update_index == 4'd2 || update_index == 4'd3)) begin
      line_request = 1'b1;
      line_write = 1'b1;
      line_address = {mb_x, update_index[0]};
      line_write_data = update_data;
    end else if (phase == COMMIT && (step == 6'd0 || step == 6'd1)) begin
      line_request = 1'b1;
      line_write = 1'b1;
      line_address = {mb_x, step[0]};
      if (step[0]) begin
        line_write_data = winner_p8 ? p8_top[15:8] : p4_top[15:8];
      end
    end
  end

  imd_sram_256x64 u_line_buf (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (line_request),
    .write      (line_write),
    .address    (line_address),
    .write_data (line_write_data),
    .write_mask ('1),
    .read_data  (line_read_data)
  );

  always_comb begin
    info_request = mb_start;
    info_write = 1'b0;
    info_address = {1'b0, mb_x};
    info_write_data = {9'd0, winner_p8, winner_p8 ? p8_cbp[3:2] : p4_cbp[3:2],
                       winner_p8 ? p8_bottom_coded : p4_bottom_coded,
                       winner_p8 ? p8_bottom_modes : p4_bottom_modes};
    if (update_nbr && update_index == 4'd4) begin
      info_request = 1'b1;
      info_write = 1'b1;
      info_write_data = {9'd0, update_data[20], update_data[19:18], update_data[15:14], update_data[11:10],
                         16'h2222};
    end else if (phase == COMMIT && step == 6'd0) begin
      info_request = 1'b1;
      info_write = 1'b1;
    end
  end

  imd_sram_256x32 u_nbr_info (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (info_request),
    .write      (info_write),
    .address    (info_address),
    .write_data (info_write_data),
    .write_mask ('1),
    .read_data  (info_read_data)
  );

  // neighbour macroblocks
  always_comb begin
    left_modes_in = mb_avail[0] ? left_mb_modes : {4{4'd15}};
    left_coded_in = mb_avail[0] ? left_mb_coded : 4'hF;
    left_cbp_in = mb_avail[0] ? left_mb_cbp : 2'b11;
    above_modes_in = mb_avail[1] ? info_read_data[15:0] : {4{4'd15}};
    above_coded_in = mb_avail[1] ? info_read_data[19:16] : 4'hF;
    above_cbp_in = mb_avail[1] ? info_read_data[21:20] : 2'b11;
    t8_increment = {1'b0, mb_avail[0] & left_mb_t8} + {1'b0, mb_avail[1] & info_read_data[22]};
  end

  always_ff @(posedge clk) begin
    if (update_nbr && update_index == 4'd4) begin
      left_mb_modes <= {4{4'd2}};
      left_mb_coded <= {update_data[15], update_data[13], update_data[7], update_data[5]};
      left_mb_cbp <= {update_data[19], update_data[17]};
      left_mb_t8 <= update_data[20];
    end else if (phase == COMMIT && step == 6'd0) begin
      left_mb_modes <= winner_p8 ? p8_right_modes : p4_right_modes;
      left_mb_coded <= winner_p8 ? p8_right_coded : p4_right_coded;
      left_mb_cbp <= winner_p8 ? {p8_cbp[3], p8_cbp[1]} : {p4_cbp[3], p4_cbp[1]};
      left_mb_t8 <= winner_p8;
    end
  end

  // left column writes
  always_comb begin
    left_write = '0;
    left_in = '0;
    if (update_nbr && update_index[3:1] == 3'd0) begin
      for (int y = 0; y < 8; y++) begin
        left_write[8 * int'(update_index[0]) + y] = 1'b1;
        left_in[8 * int'(update_index[0]) + y] = update_data[8 * y +: 8];
      end
    end else if (recon_stage_valid[2]) begin
      if (winner_p8) begin
        left_write[recon_stage_index[2]] = 1'b1;
        left_in[recon_stage_index[2]] = recon_read_data[63:56];
      end else begin
        left_write[{recon_stage_index[2][2:0], 1'b0}] = 1'b1;
        left_write[{recon_stage_index[2][2:0], 1'b1}] = 1'b1;
        left_in[{recon_stage_index[2][2:0], 1'b0}] = recon_read_data[31:24];
        left_in[{recon_stage_index[2][2:0], 1'b1}] = recon_read_data[63:56];
      end
    end
  end

  assign recon_index = step[3:0];
  assign recon_read = phase == COMMIT && step < (winner_p8 ? 6'd16 : 6'd8);
  assign recon_read_path = winner_p8;
  assign recon_read_address = winner_p8 ? {mb_half, recon_index[3], 1'b1, recon_index[2:0]}
                                        : {mb_half, recon_index[2], 1'b1, recon_index[1], 1'b1, recon_index[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_stage_valid <= 3'd0;
    end else begin
      recon_stage_valid <= {recon_stage_valid[1:0], recon_read};
    end
  end

  always_ff @(posedge clk) begin
    recon_stage_index <= {recon_stage_index[1:0], recon_index};
  end

  // context slots
  // an update record is released before its initial states are done, so its header fields are kept here
  always_ff @(posedge clk) begin
    if (mb_start) begin
      slice_qp <= rec_slice_qp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      states_record <= 1'b0;
      states_only <= 1'b0;
    end else if (mb_start) begin
      states_record <= rec_states;
      states_only <= rec_states_only;
    end
  end

  assign update_nbr = update_valid && !states_only;
  assign update_state = update_valid && update_index >= 4'd5;
  assign state_word = update_index - 4'd5;

  imd_decide_ctx_init u_ctx_init (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (init_start),
    .qp         (slice_qp),
    .busy       (init_busy),
    .word_valid (init_word_valid),
    .word_index (init_word_index),
    .word_data  (init_word_data)
  );

  assign init_start = phase == IDLE && mb_start && mb_slice_start && !rec_states;

  // winner's words to its free slot
  assign new_slot = ((winner_p8 ? p8_slot : p4_slot) == 2'd0) ? 2'd1 : 2'd0;
  assign commit_word = winner_p8 ? step[3:0] + 4'd5 : ((step[3:0] < 4'd5) ? step[3:0] : 4'd9);
  assign word_index = commit_word;

  always_comb begin
    ctx4_request = 1'b0;
    ctx8_request = 1'b0;
    ctx_write = 1'b0;
    ctx4_address = {p4_slot, step[3:0]};
    ctx8_address = {p8_slot, step[3:0] + 4'd5};
    ctx_write_data = {1'b0, winner_p8 ? p8_word : p4_word};
    case (phase)
      INIT: begin
        ctx4_request = init_word_valid;
        ctx8_request = init_word_valid;
        ctx_write = 1'b1;
        ctx4_address = {SLOT_START, init_word_index};
        ctx8_address = {SLOT_START, init_word_index};
        ctx_write_data = {1'b0, init_word_data};
      end
      LOAD: begin
        if (step < 6'd5) begin
          ctx4_request = 1'b1;
          ctx8_request = step < 6'd4;
        end else if (step == 6'd5) begin
          ctx4_request = !shared_p8;
          ctx8_request = shared_p8;
          ctx4_address = {shared_slot, 4'd9};
          ctx8_address = {shared_slot, 4'd9};
        end
      end
      UPDATE: begin
        ctx4_request = update_state;
        ctx8_request = update_state;
        ctx_write = 1'b1;
        ctx4_address = {SLOT_START, state_word};
        ctx8_address = {SLOT_START, state_word};
        ctx_write_data = {1'b0, update_data[62:0]};
      end
      COMMIT: begin
        ctx4_request = step < 6'd6 && !winner_p8;
        ctx8_request = step < 6'd5 && winner_p8;
        ctx_write = 1'b1;
        ctx4_address = {new_slot, commit_word};
        ctx8_address = {new_slot, commit_word};
      end
      default: ;
    endcase
  end

  imd_sram_64x64 u_ctx_p4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ctx4_request),
    .write      (ctx_write),
    .address    (ctx4_address),
    .write_data (ctx_write_data),
    .write_mask ('1),
    .read_data  (ctx4_read_data)
  );

  imd_sram_64x64 u_ctx_p8 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (ctx8_request),
    .write      (ctx_write),
    .address    (ctx8_address),
    .write_data (ctx_write_data),
    .write_mask ('1),
    .read_data  (ctx8_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_stage_valid <= 3'd0;
    end else begin
      ctx_stage_valid <= {ctx_stage_valid[1:0], phase == LOAD && step < 6'd6};
    end
  end

  always_ff @(posedge clk) begin
    ctx_stage_index <= {ctx_stage_index[1:0], step[3:0]};
  end

  // macroblock phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= 6'd0;
      kind_update <= 1'b0;
      winner_p8 <= 1'b0;
      p4_slot <= SLOT_START;
      p8_slot <= SLOT_START;
      shared_p8 <= 1'b0;
      shared_slot <= SLOT_START;
      mb_half <= 1'b0;
      win_age <= 4'd0;
      update_written <= 1'b0;
      load_nbr <= 1'b0;
      mb_loaded <= 1'b0;
      mb_done <= 1'b0;
    end else begin
      load_nbr <= 1'b0;
      mb_loaded <= load_nbr;
      mb_done <= 1'b0;
      step <= step + 6'd1;
      if (win_valid) begin
        win_age <= 4'd0;
      end else if (win_age != 4'd15) begin
        win_age <= win_age + 4'd1;
      end
      if (mb_start) begin
        update_written <= 1'b0;
      end else if (update_valid && update_index == (states_record ? 4'd14 : 4'd4)) begin
        update_written <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (mb_start) begin
            kind_update <= mb_kind;
            step <= 6'd0;
            if (mb_slice_start && !rec_states) begin
              phase <= INIT;
            end else begin
              phase <= mb_kind ? UPDATE : LOAD;
            end
          end
        end
        INIT: begin
          if (!init_busy) begin
            p4_slot <= SLOT_START;
            p8_slot <= SLOT_START;
            shared_p8 <= 1'b0;
            shared_slot <= SLOT_START;
            step <= 6'd0;
            phase <= kind_update ? UPDATE : LOAD;
          end
        end
        LOAD: begin
          if (step == 6'd8) begin
            load_nbr <= 1'b1;
            phase <= NEIGHBOURS;
          end
        end
        NEIGHBOURS: begin
          phase <= RUN;
        end
        RUN: begin
          if (mb_decide) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          step <= 6'd0;
          // imd_recon writes an 8x8 winner in the eight cycles after win_valid, and the left-column
          // read-back must not pass those writes
          if (!p4_busy && !p8_busy && !pricer_busy && !copy_active && win_age >= 4'd7) begin
            winner_p8 <= p8_total < p4_total;
            phase <= COMMIT;
          end
        end
        COMMIT: begin
          if (step == 6'd19) begin
            if (winner_p8) begin
              p8_slot <= new_slot;
            end else begin
              p4_slot <= new_slot;
            end
            shared_p8 <= winner_p8;
            shared_slot <= new_slot;
            mb_half <= ~mb_half;
            mb_done <= 1'b1;
            phase <= IDLE;
          end
        end
        UPDATE: begin
          if (update_written) begin
            if (states_record) begin
              p4_slot <= SLOT_START;
              p8_slot <= SLOT_START;
              shared_p8 <= 1'b0;
              shared_slot <= SLOT_START;
            end
            mb_done <= 1'b1;
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // fields for the coder link
  always_ff @(posedge clk) begin
    if (phase == COMMIT && step == 6'd0) begin
      out_mb_x <= mb_x;
      out_mb_y <= mb_y;
      out_qp <= mb_qp;
      out_bank <= mb_bank;
      out_slice_start <= mb_slice_start;
      out_t8 <= winner_p8;
      out_cbp <= winner_p8 ? p8_cbp : p4_cbp;
      out_modes <= winner_p8 ? p8_codes : p4_codes;
    end
  end

endmodule
