module gerda_imd #(
  parameter int COEF_LANES = 4,
  parameter int SCAN_CHAINS = 48
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   src_valid,
  input  logic                   src_first,
  input  logic [63:0]            src_data,
  output logic                   src_ready,
  output logic                   enc_valid,
  output logic [71:0]            enc_data,
  input  logic                   enc_ready,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic core_reset_hclk_n;

  imd_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_reset_n)
  );

  imd_reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_reset_hclk_n)
  );

  // the forward slices, trellis, reconstruction and decision leave reset two cycles after the rest, through a
  // shared stage and a flop of their own beside them, so that the synchronized reset reaches only a few loads
  // across the core. No record can reach them sooner, because enable must be written first.
  logic inner_reset_n;
  logic recon_reset_n;
  logic decide_reset_n;

  // a first stage between the synchronizer and the inner units' stages, which placement puts among them
  imd_reset_stage u_inner_reset (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (inner_reset_n)
  );

  imd_reset_stage u_recon_reset (
    .clk         (core_clk),
    .rst_n       (inner_reset_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (recon_reset_n)
  );

  imd_reset_stage u_decide_reset (
    .clk         (core_clk),
    .rst_n       (inner_reset_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (decide_reset_n)
  );

  // register interface
  logic          bridge_request;
  logic [5:0]    bridge_address;
  logic          bridge_write;
  logic [31:0]   bridge_write_data;
  logic          bridge_acknowledge;
  logic          bridge_error;
  logic [31:0]   bridge_read_data;
  logic          enable;
  logic [5:0]    bank0_qp;
  logic [5:0]    bank1_qp;
  logic [16:0]   bank0_lambda;
  logic [16:0]   bank1_lambda;
  logic [1023:0] rate_table;
  logic          src_partial;
  logic [1:0]    partial_banks;
  logic          src_resync;
  logic          record_accepted;
  logic          record_bank;
  logic          update_finished;
  logic          mb_bank;
  logic          output_finished;
  logic          output_bank;

  imd_ahb u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_reset_n       (core_reset_hclk_n),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans_active      (htrans[1]),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data)
  );

  imd_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data),
    .src_partial        (src_partial),
    .partial_banks      (partial_banks),
    .src_resync         (src_resync),
    .record_accepted    (record_accepted),
    .record_bank        (record_bank),
    .update_finished    (update_finished),
    .update_bank        (mb_bank),
    .output_finished    (output_finished),
    .output_bank        (output_bank),
    .enable             (enable),
    .bank0_qp           (bank0_qp),
    .bank1_qp           (bank1_qp),
    .bank0_lambda       (bank0_lambda),
    .bank1_lambda       (bank1_lambda),
    .rate_table         (rate_table)
  );

  // source interface
  logic         rec_valid;
  logic         rec_kind;
  logic         rec_slice_start;
  logic         rec_bank;
  logic [5:0]   rec_slice_qp;
  logic         rec_states;
  logic         rec_states_only;
  logic [3:0]   rec_avail;
  logic [6:0]   rec_mb_x;
  logic [7:0]   rec_mb_y;
  logic [191:0] rec_cand4;
  logic [31:0]  rec_cand8;
  logic         rec_release;
  logic         src_read;
  logic [4:0]   src_read_index;
  logic [63:0]  src_read_data;

  imd_src u_src (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .src_valid       (src_valid),
    .src_first       (src_first),
    .src_data        (src_data),
    .src_ready       (src_ready),
    .enable          (enable),
    .src_partial     (src_partial),
    .partial_banks   (partial_banks),
    .src_resync      (src_resync),
    .record_accepted (record_accepted),
    .record_bank     (record_bank),
    .rec_valid       (rec_valid),
    .rec_kind        (rec_kind),
    .rec_slice_start (rec_slice_start),
    .rec_bank        (rec_bank),
    .rec_slice_qp    (rec_slice_qp),
    .rec_states      (rec_states),
    .rec_states_only (rec_states_only),
    .rec_avail       (rec_avail),
    .rec_mb_x        (rec_mb_x),
    .rec_mb_y        (rec_mb_y),
    .rec_cand4       (rec_cand4),
    .rec_cand8       (rec_cand8),
    .rec_release     (rec_release),
    .src_read        (src_read),
    .src_read_index  (src_read_index),
    .src_read_data   (src_read_data)
  );

  // sequencer and predictor
  logic [5:0]                  mb_qp;
  logic [16:0]                 mb_lambda;
  logic                        mb_start;
  logic                        mb_kind;
  logic                        mb_slice_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                  mb_avail;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]                  mb_x;
  logic [7:0]                  mb_y;
  logic                        mb_loaded;
  logic                        update_valid;
  logic [3:0]                  update_index;
  logic [63:0]                 update_data;
  logic                        blk4_start;
  logic [3:0]                  blk4_block;
  logic [11:0]                 blk4_modes;
  logic [2:0]                  blk4_used;
  logic                        cand8_start;
  logic [2:0]                  cand8_lane;
  logic [1:0]                  cand8_block;
  logic                        cand8_slot;
  logic [3:0]                  cand8_mode;
  logic                        cand8_last;
  logic                        blk_done_p4;
  logic                        blk_done_p8;
  logic [COEF_LANES-1:0]       lane_release;
  logic                        out_free;
  logic                        mb_decide;
  logic                        mb_done;
  logic [23:0][7:0]            nbr_p4_top;
  logic [15:0][7:0]            nbr_p4_left;
  logic [3:0][7:0]             nbr_p4_corner;
  logic [23:0][7:0]            nbr_p8_top;
  logic [15:0][7:0]            nbr_p8_left;
  logic [1:0][7:0]             nbr_p8_corner;
  logic [COEF_LANES-1:0]       fe4_valid;
  logic [15:0][7:0]            fe4_source;
  logic [15:0][7:0]            fe4_pred;
  logic [COEF_LANES-1:0]       fe8_valid;
  logic                        fe8_replay;
  logic [2:0]                  fe8_row;
  logic [7:0][7:0]             fe8_source;
  logic [7:0][7:0]             fe8_pred;
  logic [COEF_LANES-1:0]       lane_start;
  logic [COEF_LANES-1:0]       lane_path;
  logic [COEF_LANES-1:0]       lane_replay;

  imd_ctrl #(
    .COEF_LANES  (COEF_LANES),
    .LAMBDA_BITS (17)
  ) u_ctrl (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .rec_valid       (rec_valid),
    .rec_kind        (rec_kind),
    .rec_slice_start (rec_slice_start),
    .rec_bank        (rec_bank),
    .rec_states      (rec_states),
    .rec_avail       (rec_avail),
    .rec_mb_x        (rec_mb_x),
    .rec_mb_y        (rec_mb_y),
    .rec_cand4       (rec_cand4),
    .rec_cand8       (rec_cand8),
    .rec_release     (rec_release),
    .src_read        (src_read),
    .src_read_index  (src_read_index),
    .src_read_data   (src_read_data),
    .bank0_qp        (bank0_qp),
    .bank1_qp        (bank1_qp),
    .bank0_lambda    (bank0_lambda),
    .bank1_lambda    (bank1_lambda),
    .update_finished (update_finished),
    .mb_qp           (mb_qp),
    .mb_lambda       (mb_lambda),
    .mb_start        (mb_start),
    .mb_kind         (mb_kind),
    .mb_slice_start  (mb_slice_start),
    .mb_bank         (mb_bank),
    .mb_avail        (mb_avail),
    .mb_x            (mb_x),
    .mb_y            (mb_y),
    .mb_loaded       (mb_loaded),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_data     (update_data),
    .blk4_start      (blk4_start),
    .blk4_block      (blk4_block),
    .blk4_modes      (blk4_modes),
    .blk4_used       (blk4_used),
    .cand8_start     (cand8_start),
    .cand8_lane      (cand8_lane),
    .cand8_block     (cand8_block),
    .cand8_slot      (cand8_slot),
    .cand8_mode      (cand8_mode),
    .cand8_last      (cand8_last),
    .blk_done_p4     (blk_done_p4),
    .blk_done_p8     (blk_done_p8),
    .lane_release    (lane_release),
    .out_free        (out_free),
    .mb_decide       (mb_decide),
    .mb_done         (mb_done),
    .nbr_p4_top      (nbr_p4_top),
    .nbr_p4_left     (nbr_p4_left),
    .nbr_p4_corner   (nbr_p4_corner),
    .nbr_p8_top      (nbr_p8_top),
    .nbr_p8_left     (nbr_p8_left),
    .nbr_p8_corner   (nbr_p8_corner),
    .fe4_valid       (fe4_valid),
    .fe4_source      (fe4_source),
    .fe4_pred        (fe4_pred),
    .fe8_valid       (fe8_valid),
    .fe8_replay      (fe8_replay),
    .fe8_row         (fe8_row),
    .fe8_source      (fe8_source),
    .fe8_pred        (fe8_pred),
    .lane_start      (lane_start),
    .lane_path       (lane_path),
    .lane_replay     (lane_replay)
  );

  // forward transform and quantiser, one slice per lane
  logic [COEF_LANES-1:0]             coef_valid;
  logic [COEF_LANES-1:0]             coef_ready;
  logic [COEF_LANES-1:0]             coef_last;
  logic [COEF_LANES-1:0][5:0]        coef_position;
  logic [COEF_LANES-1:0][11:0]       coef_q;
  logic [COEF_LANES-1:0]             coef_sign;
  logic [COEF_LANES-1:0][15:0]       coef_dd1;
  logic [COEF_LANES-1:0][15:0]       coef_dd0;
  logic [COEF_LANES-1:0][15:0]       coef_dq;

  for (genvar lane = 0; lane < COEF_LANES; lane++) begin : g_lane
    // lanes 0 to 2 carry P4, and P8 runs on lanes 0 and 1 at three lanes or on lanes 3 and 4 otherwise
    localparam bit HAS4 = lane < 3;
    localparam bit HAS8 = (COEF_LANES == 3) ? (lane < 2) : (lane >= 3 && lane <= 4);

    if (HAS4 || HAS8) begin : g_fwd
      logic fwd_reset_n;

      imd_reset_stage u_fwd_reset (
        .clk         (core_clk),
        .rst_n       (inner_reset_n),
        .scan_mode   (scan_mode),
        .stage_rst_n (fwd_reset_n)
      );

      imd_fwd #(
        .HAS4 (HAS4),
        .HAS8 (HAS8)
      ) u_fwd (
        .clk           (core_clk),
        .rst_n         (fwd_reset_n),
        .scan_en       (scan_en),
        .mb_qp         (mb_qp),
        .mb_lambda     (mb_lambda),
        .fe4_valid     (fe4_valid[lane]),
        .fe4_source    (fe4_source),
        .fe4_pred      (fe4_pred),
        .fe8_valid     (fe8_valid[lane]),
        .fe8_replay    (fe8_replay),
        .fe8_row       (fe8_row),
        .fe8_source    (fe8_source),
        .fe8_pred      (fe8_pred),
        .lane_start    (lane_start[lane]),
        .lane_path     (lane_path[lane]),
        .coef_valid    (coef_valid[lane]),
        .coef_ready    (coef_ready[lane]),
        .coef_last     (coef_last[lane]),
        .coef_position (coef_position[lane]),
        .coef_q        (coef_q[lane]),
        .coef_sign     (coef_sign[lane]),
        .coef_dd1      (coef_dd1[lane]),
        .coef_dd0      (coef_dd0[lane]),
        .coef_dq       (coef_dq[lane])
      );
    end else begin : g_idle
      assign coef_valid[lane] = 1'b0;
      assign coef_last[lane] = 1'b0;
      assign coef_position[lane] = '0;
      assign coef_q[lane] = '0;
      assign coef_sign[lane] = 1'b0;
      assign coef_dd1[lane] = '0;
      assign coef_dd0[lane] = '0;
      assign coef_dq[lane] = '0;
    end
  end

  // trellis lanes
  logic [40:0][6:0]                       p4_ctx;
  logic [33:0][6:0]                       p8_ctx;
  logic                                   p4_ctx_valid;
  logic                                   p8_ctx_valid;
  logic [COEF_LANES-1:0]                  choice_valid;
  logic [COEF_LANES-1:0][63:0][1:0]       choice;
  logic [COEF_LANES-1:0][63:0][11:0]      lane_q;
  logic [COEF_LANES-1:0][63:0]            lane_sign;
  logic [COEF_LANES-1:0]                  lane_ctx_valid;
  logic [COEF_LANES-1:0][18:0]            lane_rate;
  logic [COEF_LANES-1:0]                  lane_nonzero;
  logic [COEF_LANES-1:0][40:0][6:0]       lane_ctx;
  logic [COEF_LANES-1:0][5:0]             lane_level_read;
  logic [COEF_LANES-1:0][1:0][15:0]       lane_level;

  imd_trellis #(
    .COEF_LANES (COEF_LANES)
  ) u_trellis (
    .clk             (core_clk),
    .rst_n           (inner_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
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

  // reconstruction
  logic [COEF_LANES-1:0]           lane_done;
  logic [COEF_LANES-1:0][21:0]     lane_ssd;
  logic [COEF_LANES-1:0][7:0][7:0] lane_edge_right;
  logic [COEF_LANES-1:0][7:0][7:0] lane_edge_bottom;
  logic                            win_valid;
  logic [2:0]                      win_lane;
  logic                            win_path;
  logic [3:0]                      win_block;
  logic                            win_mb_half;
  logic                            recon_read;
  logic                            recon_read_path;
  logic [5:0]                      recon_read_address;
  logic [63:0]                     recon_read_data;

  imd_recon #(
    .COEF_LANES (COEF_LANES)
  ) u_recon (
    .clk                (core_clk),
    .rst_n              (recon_reset_n),
    .scan_en            (scan_en),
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

  // decision
  logic        coef_out_write;
  logic [6:0]  coef_out_index;
  logic [31:0] coef_out_data;
  logic        out_post;
  logic [6:0]  out_mb_x;
  logic [7:0]  out_mb_y;
  logic [5:0]  out_qp;
  logic        out_bank;
  logic        out_slice_start;
  logic        out_t8;
  logic [3:0]  out_cbp;
  logic [63:0] out_modes;

  imd_decide #(
    .COEF_LANES (COEF_LANES)
  ) u_decide (
    .clk                (core_clk),
    .rst_n              (decide_reset_n),
    .scan_en            (scan_en),
    .mb_start           (mb_start),
    .mb_kind            (mb_kind),
    .mb_slice_start     (mb_slice_start),
    .mb_bank            (mb_bank),
    .mb_avail           (mb_avail[1:0]),
    .mb_x               (mb_x),
    .mb_y               (mb_y),
    .mb_qp              (mb_qp),
    .mb_lambda          (mb_lambda),
    .rec_slice_qp       (rec_slice_qp),
    .rec_states         (rec_states),
    .rec_states_only    (rec_states_only),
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

  // coder link
  imd_out u_out (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .out_free        (out_free),
    .coef_out_write  (coef_out_write),
    .coef_out_index  (coef_out_index),
    .coef_out_data   (coef_out_data),
    .out_post        (out_post),
    .out_mb_x        (out_mb_x),
    .out_mb_y        (out_mb_y),
    .out_qp          (out_qp),
    .out_bank        (out_bank),
    .out_slice_start (out_slice_start),
    .out_t8          (out_t8),
    .out_cbp         (out_cbp),
    .out_modes       (out_modes),
    .enc_valid       (enc_valid),
    .enc_data        (enc_data),
    .enc_ready       (enc_ready),
    .output_finished (output_finished),
    .output_bank     (output_bank)
  );

endmodule
