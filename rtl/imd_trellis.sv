module imd_trellis #(
  parameter int COEF_LANES = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   scan_mode,

  input  logic [127:0][7:0]                      rate_table,
  input  logic [40:0][6:0]                       p4_ctx,
  input  logic                                   p4_ctx_valid,
  input  logic [33:0][6:0]                       p8_ctx,
  input  logic                                   p8_ctx_valid,
  input  logic [COEF_LANES-1:0]                  lane_path,

  input  logic [COEF_LANES-1:0]                  coef_valid,
  output logic [COEF_LANES-1:0]                  coef_ready,
  input  logic [COEF_LANES-1:0]                  coef_last,
  input  logic [COEF_LANES-1:0][5:0]             coef_position,
  input  logic [COEF_LANES-1:0][11:0]            coef_q,
  input  logic [COEF_LANES-1:0]                  coef_sign,
  input  logic [COEF_LANES-1:0][15:0]            coef_dd1,
  input  logic [COEF_LANES-1:0][15:0]            coef_dd0,

  output logic [COEF_LANES-1:0]                  choice_valid,
  output logic [COEF_LANES-1:0][63:0][1:0]       choice,
  output logic [COEF_LANES-1:0][63:0][11:0]      lane_q,
  output logic [COEF_LANES-1:0][63:0]            lane_sign,
  output logic [COEF_LANES-1:0]                  lane_ctx_valid,
  output logic [COEF_LANES-1:0][18:0]            lane_rate,
  output logic [COEF_LANES-1:0]                  lane_nonzero,
  output logic [COEF_LANES-1:0][40:0][6:0]       lane_ctx,
  input  logic [COEF_LANES-1:0][5:0]             lane_level_read,
  output logic [COEF_LANES-1:0][1:0][15:0]       lane_level,
  input  logic [COEF_LANES-1:0]                  lane_release
);

  // path tables
  logic                      p4_ready;
  logic [4:0][13:0][11:0]    p4_run_cost;
  logic [3:0][13:0][6:0]     p4_run_end;
  logic [4:0][15:0]          p4_first_pair;
  logic [15:0]               p4_cbf_pair;
  logic                      p8_ready;
  logic [4:0][13:0][11:0]    p8_run_cost;
  logic [3:0][13:0][6:0]     p8_run_end;
  logic [4:0][15:0]          p8_first_pair;
  logic [15:0]               p8_cbf_pair;

  // rate table copies
  // the walker reads a copy of its own. The lanes' copies are refreshed from it eight entries a cycle
  // over a shared bus, so that no table bit joins the copies of several lanes and each copy can be
  // placed beside its lane's lookups. The table is written only while the engine is disabled and idle,
  // and enabling it takes another register write, so a refresh of 16 cycles is complete long before a
  // record reaches a lane. Copies run on the free clock because a gated clock could miss the write.
  logic [127:0][7:0]                  table_rates;
  logic [3:0]                         sweep_count;
  logic [3:0]                         sweep_index;
  logic [7:0][7:0]                    sweep_data;
  logic [COEF_LANES-1:0][127:0][7:0]  lane_rates;

  always_ff @(posedge clk) begin
    table_rates <= rate_table;
    sweep_index <= sweep_count;
    sweep_data <= table_rates[8 * sweep_count +: 8];
  end

  // local reset release
  // the walker and each lane leave reset a cycle after the core, from a flop of their own, so that the
  // core reset tree ends at these flops and not at every flop inside them.
  logic                      table_rst_n;

  imd_reset_stage u_table_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .stage_rst_n (table_rst_n)
  );

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      sweep_count <= 4'd0;
    end else begin
      sweep_count <= sweep_count + 4'd1;
    end
  end

  // one table walker for both paths, P4 first
  logic                      table_clk;
  logic [1:0]                table_ready;
  logic [1:0][4:0][13:0][11:0] table_run_cost;
  logic [1:0][3:0][13:0][6:0]  table_run_end;
  logic [1:0][4:0][15:0]     table_first_pair;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][15:0]          table_cbf_pair;
  /* verilator lint_on UNUSEDSIGNAL */

  imd_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (p4_ctx_valid || p8_ctx_valid || !(&table_ready)),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  imd_trellis_table #(.PATHS(2)) u_table (
    .clk        (table_clk),
    .rst_n      (table_rst_n),
    .fill       ({p8_ctx_valid, p4_ctx_valid}),
    .level_ctx  ({p8_ctx[33:24], p4_ctx[39:30]}),
    .cbf_ctx    ({7'd0, p4_ctx[40]}),
    .rate_table (table_rates),
    .ready      (table_ready),
    .run_cost   (table_run_cost),
    .run_end    (table_run_end),
    .first_pair (table_first_pair),
    .cbf_pair   (table_cbf_pair)
  );

  assign p4_ready = table_ready[0];
  assign p4_run_cost = table_run_cost[0];
  assign p4_run_end = table_run_end[0];
  assign p4_first_pair = table_first_pair[0];
  assign p4_cbf_pair = table_cbf_pair[0];
  assign p8_ready = table_ready[1];
  assign p8_run_cost = table_run_cost[1];
  assign p8_run_end = table_run_end[1];
  assign p8_first_pair = table_first_pair[1];

  // the coded_block_flag pair of the 8x8 table is never used
  assign p8_cbf_pair = 16'd0;

  logic [14:0][6:0] p8_last_ctx;

  assign p8_last_ctx = {42'd0, p8_ctx[23:15]};

  // lanes: 4x4 only, 8x8 only, or both at COEF_LANES = 3
  for (genvar l = 0; l < COEF_LANES; l++) begin : g_lane
    localparam bit BUILT = COEF_LANES == 3 || l <= 4;
    localparam bit HAS4 = COEF_LANES == 3 || l < 3;
    localparam bit HAS8 = COEF_LANES == 3 ? l < 2 : l >= 3;
    localparam int POSITIONS = HAS8 ? 64 : 16;
    localparam int PBITS = HAS8 ? 6 : 4;

    if (BUILT) begin : g_built
      logic                      block8;
      logic                      ready;
      logic [14:0][6:0]          sig_ctx;
      logic [14:0][6:0]          last_ctx;
      logic [9:0][6:0]           level_ctx;
      logic [4:0][13:0][11:0]    run_cost;
      logic [3:0][13:0][6:0]     run_end;
      logic [4:0][15:0]          first_pair;
      logic [15:0]               cbf_pair;
      logic [POSITIONS-1:0][1:0] lane_choice;
      logic [POSITIONS-1:0][11:0] q_store;
      logic [POSITIONS-1:0]      sign_store;
      logic [9:0][6:0]           level_out;
      logic [14:0][6:0]          sig_out;
      logic [14:0][6:0]          last_out;
      logic [6:0]                cbf_out;
      logic                      lane_clk;
      logic                      lane_rst_n;
      logic                      loop_rst_n;
      logic                      flags_rst_n;
      logic                      active;
      logic [14:0][6:0]          lane_sig_ctx;
      logic [14:0][6:0]          lane_last_ctx;
      logic [9:0][6:0]           lane_level_ctx;
      logic [6:0]                lane_cbf_ctx;
      logic [4:0][13:0][11:0]    lane_run_cost;
      logic [3:0][13:0][6:0]     lane_run_end;
      logic [4:0][15:0]          lane_first_pair;
      logic [15:0]               lane_cbf_pair;
      logic [127:0][7:0]         replay_rates;

      always_ff @(posedge clk) begin
        for (int e = 0; e < 8; e++) begin
          lane_rates[l][8 * sweep_index + e] <= sweep_data[e];
        end
      end

      // the 8x8 map replay reads eight entries a cycle, so it gets a copy of its own and leaves the copy of
      // the cost loop with the loop's own reads
      if (HAS8) begin : g_replay_rates
        always_ff @(posedge clk) begin
          for (int e = 0; e < 8; e++) begin
            replay_rates[8 * sweep_index + e] <= sweep_data[e];
          end
        end
      end else begin : g_no_replay_rates
        assign replay_rates = '0;
      end

      // block-start contexts
      // the lane first reads a context at its first coefficient, many cycles after the valid pulse,
      // which leaves time for a copy that is one cycle late.
      always_ff @(posedge clk) begin
        lane_sig_ctx <= sig_ctx;
        lane_last_ctx <= last_ctx;
        lane_level_ctx <= level_ctx;
        lane_cbf_ctx <= p4_ctx[40];
      end

      // pricing table copy
      // the walker writes its last run costs and first-bin pairs a cycle before it raises ready, so the
      // copy is complete when the lane sees ready. The coded_block_flag pair follows a cycle after ready
      // and is read only when the block settles.
      always_ff @(posedge clk) begin
        lane_run_cost <= run_cost;
        lane_run_end <= run_end;
        lane_first_pair <= first_pair;
        lane_cbf_pair <= cbf_pair;
      end

      // one release flop for each of the lane's front, loop and context engine, to keep each reset net short
      imd_reset_stage u_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .stage_rst_n (lane_rst_n)
      );

      imd_reset_stage u_loop_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .stage_rst_n (loop_rst_n)
      );

      imd_reset_stage u_flags_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .stage_rst_n (flags_rst_n)
      );

      imd_clock_gate u_gate (
        .clk       (clk),
        .enable    (active || coef_valid[l] || lane_release[l]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      assign block8 = HAS8 && (!HAS4 || lane_path[l]);
      assign ready = block8 ? p8_ready : p4_ready;
      assign sig_ctx = block8 ? p8_ctx[14:0] : p4_ctx[14:0];
      assign last_ctx = block8 ? p8_last_ctx : p4_ctx[29:15];
      assign level_ctx = block8 ? p8_ctx[33:24] : p4_ctx[39:30];
      assign run_cost = block8 ? p8_run_cost : p4_run_cost;
      assign run_end = block8 ? p8_run_end : p4_run_end;
      assign first_pair = block8 ? p8_first_pair : p4_first_pair;
      assign cbf_pair = block8 ? p8_cbf_pair : p4_cbf_pair;

      imd_trellis_lane #(.POSITIONS(POSITIONS)) u_lane (
        .clk           (lane_clk),
        .rst_n         (lane_rst_n),
        .loop_rst_n    (loop_rst_n),
        .flags_rst_n   (flags_rst_n),
        .block8        (block8),
        .tables_ready  (ready),
        .sig_ctx       (lane_sig_ctx),
        .last_ctx      (lane_last_ctx),
        .level_ctx     (lane_level_ctx),
        .cbf_ctx       (lane_cbf_ctx),
        .run_cost      (lane_run_cost),
        .run_end       (lane_run_end),
        .first_pair    (lane_first_pair),
        .cbf_pair      (lane_cbf_pair),
        .rate_table    (lane_rates[l]),
        .replay_table  (replay_rates),
        .in_valid      (coef_valid[l]),
        .in_ready      (coef_ready[l]),
        .in_last       (coef_last[l]),
        .in_position   (coef_position[l]),
        .in_q          (coef_q[l]),
        .in_sign       (coef_sign[l]),
        .in_dd1        (coef_dd1[l]),
        .in_dd0        (coef_dd0[l]),
        .choice_valid  (choice_valid[l]),
        .choice        (lane_choice),
        .q_store       (q_store),
        .sign_store    (sign_store),
        .done          (lane_ctx_valid[l]),
        .rate          (lane_rate[l]),
        .nonzero       (lane_nonzero[l]),
        .level_ctx_out (level_out),
        .sig_ctx_out   (sig_out),
        .last_ctx_out  (last_out),
        .cbf_ctx_out   (cbf_out),
        .level_read    (lane_level_read[l][PBITS-1:0]),
        .level         (lane_level[l]),
        .release_lane  (lane_release[l]),
        .active        (active)
      );

      always_comb begin
        choice[l] = '0;
        choice[l][POSITIONS-1:0] = lane_choice;
        lane_q[l] = '0;
        lane_q[l][POSITIONS-1:0] = q_store;
        lane_sign[l] = '0;
        lane_sign[l][POSITIONS-1:0] = sign_store;
      end

      assign lane_ctx[l] = block8 ? {49'd0, level_out, last_out[8:0], sig_out}
                                  : {cbf_out, level_out, last_out, sig_out};
    end else begin : g_idle
      assign coef_ready[l] = 1'b0;
      assign choice_valid[l] = 1'b0;
      assign choice[l] = '0;
      assign lane_q[l] = '0;
      assign lane_sign[l] = '0;
      assign lane_ctx_valid[l] = 1'b0;
      assign lane_rate[l] = '0;
      assign lane_nonzero[l] = 1'b0;
      assign lane_ctx[l] = '0;
      assign lane_level[l] = '0;
      assign lane_rates[l] = '0;
    end
  end

endmodule
