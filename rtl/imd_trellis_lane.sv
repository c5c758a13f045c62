module imd_trellis_lane #(
  parameter int POSITIONS = 16,
  localparam int PBITS = $clog2(POSITIONS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          loop_rst_n,
  input  logic                          flags_rst_n,

  input  logic                          block8,
  input  logic                          tables_ready,
  input  logic [14:0][6:0]              sig_ctx,
  input  logic [14:0][6:0]              last_ctx,
  input  logic [9:0][6:0]               level_ctx,
  input  logic [6:0]                    cbf_ctx,
  input  logic [4:0][13:0][11:0]        run_cost,
  input  logic [3:0][13:0][6:0]         run_end,
  input  logic [4:0][15:0]              first_pair,
  input  logic [15:0]                   cbf_pair,
  input  logic [127:0][7:0]             rate_table,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0][7:0]             replay_table,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_last,
  input  logic [5:0]                    in_position,
  input  logic [11:0]                   in_q,
  input  logic                          in_sign,
  input  logic [15:0]                   in_dd1,
  input  logic [15:0]                   in_dd0,

  output logic                          choice_valid,
  output logic [POSITIONS-1:0][1:0]     choice,
  output logic [POSITIONS-1:0][11:0]    q_store,
  output logic [POSITIONS-1:0]          sign_store,
  output logic                          done,
  output logic [18:0]                   rate,
  output logic                          nonzero,
  output logic [9:0][6:0]               level_ctx_out,
  output logic [14:0][6:0]              sig_ctx_out,
  output logic [14:0][6:0]              last_ctx_out,
  output logic [6:0]                    cbf_ctx_out,
  input  logic [PBITS-1:0]              level_read,
  output logic [1:0][15:0]              level,
  input  logic                          release_lane,
  output logic                          active
);

  localparam logic [19:0] COST_MAX = 20'hfffff;

  typedef logic [POSITIONS-1:0][1:0] choice_t;

  function automatic logic [15:0] pair_of(input logic [127:0][7:0] table_in, input logic [6:0] state);
    pair_of = {table_in[{state[5:0], ~state[6]}], table_in[{state[5:0], state[6]}]};
  endfunction

  // block state
  logic held;
  logic accept;

  assign accept = in_valid && in_ready;
  assign in_ready = tables_ready && !held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept && in_last) begin
      held <= 1'b1;
    end else if (release_lane) begin
      held <= 1'b0;
    end
  end

  // input register, so that the lookups below start next to the tables and not at the forward slice
  logic             p0_valid;
  logic             p0_last;
  logic [5:0]       p0_position;
  logic [11:0]      p0_q;
  logic             p0_sign;
  logic [15:0]      p0_dd1;
  logic [15:0]      p0_dd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      p0_last <= in_last;
      p0_position <= in_position;
      p0_q <= in_q;
      p0_sign <= in_sign;
      p0_dd1 <= in_dd1;
      p0_dd0 <= in_dd0;
    end
  end

  // first pricing stage: context picks and prefix-run costs
  logic [5:0] final_position;
  logic       is_first;
  logic [3:0] sig_index;
  logic [3:0] last_index;
  logic [6:0] sig_state;
  logic [6:0] last_state;
  logic [3:0] k_q;
  logic [3:0] k_q1;
  logic [9:0] suffix_q;
  logic [9:0] suffix_q1;
  logic [3:0] map_sig8;
  logic [3:0] map_last8;

  assign final_position = block8 ? 6'd63 : 6'd15;
  assign is_first = p0_position == final_position;

  imd_trellis_map8 u_map8 (
    .position (p0_position),
    .sig      (map_sig8),
    .last     (map_last8)
  );

  assign sig_index = block8 ? map_sig8 : p0_position[3:0];
  assign last_index = block8 ? map_last8 : p0_position[3:0];
  assign sig_state = sig_ctx[sig_index];
  assign last_state = last_ctx[last_index];
  // levels below 2 have no prefix run, so their index only has to stay inside the table
  assign k_q = (p0_q >= 12'd15) ? 4'd13 : (p0_q < 12'd2) ? 4'd0 : p0_q[3:0] - 4'd2;
  assign k_q1 = (p0_q >= 12'd16) ? 4'd13 : (p0_q < 12'd3) ? 4'd0 : p0_q[3:0] - 4'd3;

  imd_trellis_suffix u_suffix_q (
    .level  (p0_q),
    .cost   (suffix_q)
  );

  imd_trellis_suffix u_suffix_q1 (
    .level  (p0_q - 12'd1),
    .cost   (suffix_q1)
  );

  logic                  p1_valid;
  logic                  p1_last;
  logic [PBITS-1:0]      p1_position;
  logic [11:0]           p1_q;
  logic                  p1_sign;
  logic [11:0]           p1_store_q;
  logic [15:0]           p1_dd1;
  logic [15:0]           p1_dd0;
  logic                  p1_first;
  logic [6:0]            p1_sig_state;
  logic [6:0]            p1_last_state;
  logic [7:0]            p1_sig0;
  logic [7:0]            p1_sig1;
  logic [7:0]            p1_last0;
  logic [7:0]            p1_last1;
  logic [3:0]            p1_k_q;
  logic [3:0]            p1_k_q1;
  logic [9:0]            p1_suffix_q;
  logic [9:0]            p1_suffix_q1;
  logic [4:0][11:0]      p1_run_q;
  logic [4:0][11:0]      p1_run_q1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_valid) begin
      p1_last <= p0_last;
      p1_position <= p0_position[PBITS-1:0];
      p1_q <= p0_q;
      p1_store_q <= p0_q;
      p1_sign <= p0_sign;
      p1_dd1 <= p0_dd1;
      p1_dd0 <= p0_dd0;
      p1_k_q <= k_q;
      p1_k_q1 <= k_q1;
      p1_suffix_q <= suffix_q;
      p1_suffix_q1 <= suffix_q1;
      p1_first <= is_first;
      p1_sig_state <= sig_state;
      p1_last_state <= last_state;
      for (int g = 0; g < 5; g++) begin
        p1_run_q[g] <= run_cost[g][k_q];
        p1_run_q1[g] <= run_cost[g][k_q1];
      end
    end
  end

  // level store, two banks, because a released lane is read while its next candidate streams in
  // it is written from a copy of the level in the first pricing stage, to keep the level's fanout small.
  logic [1:0][POSITIONS-1:0][11:0] q_bank;
  logic [1:0][POSITIONS-1:0]       sign_bank;
  logic                            write_bank;
  logic                            final_step;

  // one read bank select per eight positions, because the reconstruction reads the whole store
  (* keep *) logic [POSITIONS/8-1:0] read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank <= '0;
    end else begin
      if (p1_valid && p1_last) begin
        write_bank <= ~write_bank;
      end
      if (final_step) begin
        read_bank <= {(POSITIONS / 8){~write_bank}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      q_bank[write_bank][p1_position] <= p1_store_q;
      sign_bank[write_bank][p1_position] <= p1_sign;
    end
  end

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      q_store[p] = q_bank[read_bank[p / 8]][p];
      sign_store[p] = sign_bank[read_bank[p / 8]][p];
    end
  end

  // flag rates, read a stage after the context pick to keep the coefficient path short
  assign {p1_sig1, p1_sig0} = p1_first ? 16'd0 : pair_of(rate_table, p1_sig_state);
  assign {p1_last1, p1_last0} = p1_first ? 16'd0 : pair_of(rate_table, p1_last_state);

  // second pricing stage: best level above 1 per prefix context
  logic              has_one;
  logic              has_gt;
  logic              has_gt1;
  logic [1:0]        one_choice;
  logic [15:0]       one_dd;
  logic [4:0][16:0]  gt_cost;
  logic [4:0][12:0]  gt_rate;
  logic [4:0][1:0]   gt_choice;
  logic [4:0][3:0]   gt_k;

  assign has_one = (p1_q == 12'd1) || (p1_q == 12'd2);
  assign has_gt = p1_q >= 12'd2;
  assign has_gt1 = p1_q >= 12'd3;
  assign one_choice = (p1_q == 12'd1) ? 2'd2 : 2'd1;
  assign one_dd = (p1_q == 12'd2) ? p1_dd1 : 16'd0;

  // the smaller level wins a tie
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      logic [16:0] cost_q;
      logic [16:0] cost_q1;
      cost_q = {7'd0, p1_suffix_q} + {5'd0, p1_run_q[g]};
      cost_q1 = {1'b0, p1_dd1} + {7'd0, p1_suffix_q1} + {5'd0, p1_run_q1[g]};
      if (has_gt1 && cost_q1 <= cost_q) begin
        gt_cost[g] = cost_q1;
        gt_rate[g] = {3'd0, p1_suffix_q1} + {1'b0, p1_run_q1[g]};
        gt_choice[g] = 2'd1;
        gt_k[g] = p1_k_q1;
      end else begin
        gt_cost[g] = cost_q;
        gt_rate[g] = {3'd0, p1_suffix_q} + {1'b0, p1_run_q[g]};
        gt_choice[g] = 2'd2;
        gt_k[g] = p1_k_q;
      end
    end
  end

  logic                  p2_valid;
  logic                  p2_last;
  logic [PBITS-1:0]      p2_position;
  logic                  p2_has_one;
  logic                  p2_has_gt;
  logic [1:0]            p2_one_choice;
  logic [15:0]           p2_one_dd;
  logic [15:0]           p2_dd0;
  logic [7:0]            p2_sig0;
  logic [7:0]            p2_sig1;
  logic [7:0]            p2_last0;
  logic [7:0]            p2_last1;
  logic [4:0][16:0]      p2_gt_cost;
  logic [4:0][12:0]      p2_gt_rate;
  logic [4:0][1:0]       p2_gt_choice;
  logic [4:0][3:0]       p2_gt_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_last <= p1_last;
      p2_position <= p1_position;
      p2_has_one <= has_one;
      p2_has_gt <= has_gt;
      p2_one_choice <= one_choice;
      p2_one_dd <= one_dd;
      p2_dd0 <= p1_dd0;
      p2_sig0 <= p1_sig0;
      p2_sig1 <= p1_sig1;
      p2_last0 <= p1_last0;
      p2_last1 <= p1_last1;
      p2_gt_cost <= gt_cost;
      p2_gt_rate <= gt_rate;
      p2_gt_choice <= gt_choice;
      p2_gt_k <= gt_k;
    end
  end

  // third pricing stage: static part of every edge
  logic                  p3_valid;
  logic                  p3_last;
  logic [PBITS-1:0]      p3_position;
  logic                  p3_has_one;
  logic                  p3_has_gt;
  logic [1:0]            p3_one_choice;
  logic [16:0]           p3_zero_cost;
  logic [12:0]           p3_zero_rate;
  logic [16:0]           p3_zero0_cost;
  logic [16:0]           p3_one_cost;
  logic [12:0]           p3_one_rate;
  logic [16:0]           p3_one0_cost;
  logic [12:0]           p3_one0_rate;
  logic [4:0][16:0]      p3_gt_cost;
  logic [4:0][12:0]      p3_gt_rate;
  logic [16:0]           p3_gt0_cost;
  logic [12:0]           p3_gt0_rate;
  logic [4:0][1:0]       p3_gt_choice;
  logic [4:0][3:0]       p3_gt_k;

  always_ff @(posedge clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_last <= p2_last;
      p3_position <= p2_position;
      p3_has_one <= p2_has_one;
      p3_has_gt <= p2_has_gt;
      p3_one_choice <= p2_one_choice;
      p3_zero_cost <= {1'b0, p2_dd0} + {9'd0, p2_sig0};
      p3_zero_rate <= {5'd0, p2_sig0};
      p3_zero0_cost <= {1'b0, p2_dd0};
      p3_one_cost <= {1'b0, p2_one_dd} + 17'd32 + {9'd0, p2_sig1} + {9'd0, p2_last0};
      p3_one_rate <= 13'd32 + {5'd0, p2_sig1} + {5'd0, p2_last0};
      p3_one0_cost <= {1'b0, p2_one_dd} + 17'd32 + {9'd0, p2_sig1} + {9'd0, p2_last1};
      p3_one0_rate <= 13'd32 + {5'd0, p2_sig1} + {5'd0, p2_last1};
      for (int g = 0; g < 5; g++) begin
        p3_gt_cost[g] <= p2_gt_cost[g] + {9'd0, p2_sig1} + {9'd0, p2_last0};
        p3_gt_rate[g] <= p2_gt_rate[g] + {5'd0, p2_sig1} + {5'd0, p2_last0};
      end
      p3_gt0_cost <= p2_gt_cost[0] + {9'd0, p2_sig1} + {9'd0, p2_last1};
      p3_gt0_rate <= p2_gt_rate[0] + {5'd0, p2_sig1} + {5'd0, p2_last1};
      p3_gt_choice <= p2_gt_choice;
      p3_gt_k <= p2_gt_k;
    end
  end

  // node registers of the cost loop
  logic [7:0][19:0]  node_cost;
  logic [7:3][15:0]  node_pair;

  // next states and their rate pairs for the following position
  // the states after the next bin are registers, written with every node_pair write, so that the rate
  // pair lookups start from flops. Their own next states are formed beside them.
  logic [6:0] ctx4_after_one;
  logic [6:0] ctx4_after_gt;
  logic [7:4][6:0] ctx0_after_one;
  logic [7:4][6:0] ctx0_after_gt;

  logic [1:0][6:0] start4_after;
  logic [1:0][6:0] start0_after;
  logic [1:0][6:0] ctx4_one_after;
  logic [7:4][1:0][6:0] ctx0_one_after;
  logic [7:4][1:0][6:0] ctx0_gt_after;

  for (genvar b = 0; b < 2; b++) begin : g_after
    imd_ctx_next u_start4 (
      .state (level_ctx[4]),
      .bin   (b[0]),
      .next  (start4_after[b])
    );

    imd_ctx_next u_start0 (
      .state (level_ctx[0]),
      .bin   (b[0]),
      .next  (start0_after[b])
    );

    imd_ctx_next u_ctx4_one (
      .state (ctx4_after_one),
      .bin   (b[0]),
      .next  (ctx4_one_after[b])
    );

    for (genvar n = 4; n < 8; n++) begin : g_ctx0
      imd_ctx_next u_one (
        .state (ctx0_after_one[n]),
        .bin   (b[0]),
        .next  (ctx0_one_after[n][b])
      );

      imd_ctx_next u_gt (
        .state (ctx0_after_gt[n]),
        .bin   (b[0]),
        .next  (ctx0_gt_after[n][b])
      );
    end
  end

  // the pairs are kept as nets so that synthesis cannot share one lookup behind the edge
  // selection, which would put the table read inside the node loop.
  (* keep *) logic [15:0] pair4_one;
  (* keep *) logic [7:4][15:0] pair0_one;
  (* keep *) logic [7:4][15:0] pair0_gt;

  assign pair4_one = pair_of(rate_table, ctx4_after_one);

  always_comb begin
    for (int n = 4; n < 8; n++) begin
      pair0_one[n] = pair_of(rate_table, ctx0_after_one[n]);
      pair0_gt[n] = pair_of(rate_table, ctx0_after_gt[n]);
    end
  end

  // candidate edges
  function automatic logic [19:0] add_cost(input logic [19:0] base, input logic [16:0] edge_cost, input logic [7:0] bin_cost);
    logic [20:0] sum;
    sum = {1'b0, base} + {4'd0, edge_cost} + {13'd0, bin_cost};
    add_cost = sum[20] ? COST_MAX : sum[19:0];
  endfunction

  function automatic logic [18:0] add_rate(input logic [18:0] base, input logic [12:0] edge_rate, input logic [7:0] bin_cost);
    add_rate = base + {6'd0, edge_rate} + {11'd0, bin_cost};
  endfunction

  // edges are compared before saturation, which changes only the choices of saturated nodes, and a saturated
  // node never reaches the result. A missing edge is above every sum.
  localparam logic [20:0] EDGE_NONE = 21'h1fffff;

  function automatic logic [20:0] edge_sum(input logic [19:0] base, input logic [16:0] edge_cost, input logic [7:0] bin_cost);
    edge_sum = {1'b0, base} + {4'd0, edge_cost} + {13'd0, bin_cost};
  endfunction

  function automatic logic [19:0] saturated(input logic [20:0] sum);
    saturated = sum[20] ? COST_MAX : sum[19:0];
  endfunction

  logic [1:0][20:0] cost1;
  logic [1:0][20:0] cost2;
  logic [2:0][20:0] cost3;
  logic [5:0][20:0] cost4;
  logic [2:0][20:0] cost5;
  logic [2:0][20:0] cost6;
  logic [3:0][20:0] cost7;
  // the last pick of each node is implied by the others
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] pick1;
  logic [1:0] pick2;
  logic [2:0] pick3;
  logic [5:0] pick4;
  logic [2:0] pick5;
  logic [2:0] pick6;
  logic [3:0] pick7;
  logic [1:0] pick1_s;
  logic [1:0] pick2_s;
  logic [2:0] pick3_s;
  logic [5:0] pick4_s;
  logic [2:0] pick5_s;
  logic [2:0] pick6_s;
  logic [3:0] pick7_s;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0][19:0] old_cost;

  assign old_cost = node_cost;

  always_comb begin
    // node 1: one from node 0, or a zero
    cost1[0] = p3_has_one ? edge_sum(old_cost[0], p3_one0_cost, first_pair[1][7:0]) : EDGE_NONE;
    cost1[1] = edge_sum(old_cost[1], p3_zero_cost, 8'd0);

    // node 2
    cost2[0] = p3_has_one ? edge_sum(old_cost[1], p3_one_cost, first_pair[2][7:0]) : EDGE_NONE;
    cost2[1] = edge_sum(old_cost[2], p3_zero_cost, 8'd0);

    // node 3
    cost3[0] = p3_has_one ? edge_sum(old_cost[2], p3_one_cost, first_pair[3][7:0]) : EDGE_NONE;
    cost3[1] = edge_sum(old_cost[3], p3_zero_cost, 8'd0);
    cost3[2] = p3_has_one ? edge_sum(old_cost[3], p3_one_cost, node_pair[3][7:0]) : EDGE_NONE;

    // node 4: first level above 1, from any of nodes 0..3
    cost4[0] = p3_has_gt ? edge_sum(old_cost[0], p3_gt0_cost, first_pair[1][15:8]) : EDGE_NONE;
    cost4[1] = p3_has_gt ? edge_sum(old_cost[1], p3_gt_cost[0], first_pair[2][15:8]) : EDGE_NONE;
    cost4[2] = p3_has_gt ? edge_sum(old_cost[2], p3_gt_cost[0], first_pair[3][15:8]) : EDGE_NONE;
    cost4[3] = p3_has_gt ? edge_sum(old_cost[3], p3_gt_cost[0], node_pair[3][15:8]) : EDGE_NONE;
    cost4[4] = edge_sum(old_cost[4], p3_zero_cost, 8'd0);
    cost4[5] = p3_has_one ? edge_sum(old_cost[4], p3_one_cost, node_pair[4][7:0]) : EDGE_NONE;

    // node 5
    cost5[0] = p3_has_gt ? edge_sum(old_cost[4], p3_gt_cost[1], node_pair[4][15:8]) : EDGE_NONE;
    cost5[1] = edge_sum(old_cost[5], p3_zero_cost, 8'd0);
    cost5[2] = p3_has_one ? edge_sum(old_cost[5], p3_one_cost, node_pair[5][7:0]) : EDGE_NONE;

    // node 6
    cost6[0] = p3_has_gt ? edge_sum(old_cost[5], p3_gt_cost[2], node_pair[5][15:8]) : EDGE_NONE;
    cost6[1] = edge_sum(old_cost[6], p3_zero_cost, 8'd0);
    cost6[2] = p3_has_one ? edge_sum(old_cost[6], p3_one_cost, node_pair[6][7:0]) : EDGE_NONE;

    // node 7
    cost7[0] = p3_has_gt ? edge_sum(old_cost[6], p3_gt_cost[3], node_pair[6][15:8]) : EDGE_NONE;
    cost7[1] = edge_sum(old_cost[7], p3_zero_cost, 8'd0);
    cost7[2] = p3_has_one ? edge_sum(old_cost[7], p3_one_cost, node_pair[7][7:0]) : EDGE_NONE;
    cost7[3] = p3_has_gt ? edge_sum(old_cost[7], p3_gt_cost[4], node_pair[7][15:8]) : EDGE_NONE;
  end

  imd_trellis_min #(.COUNT(2), .WIDTH(21)) u_min1 (.value(cost1), .pick(pick1), .pick_state(pick1_s));
  imd_trellis_min #(.COUNT(2), .WIDTH(21)) u_min2 (.value(cost2), .pick(pick2), .pick_state(pick2_s));
  imd_trellis_min #(.COUNT(3), .WIDTH(21)) u_min3 (.value(cost3), .pick(pick3), .pick_state(pick3_s));
  imd_trellis_min #(.COUNT(6), .WIDTH(21)) u_min4 (.value(cost4), .pick(pick4), .pick_state(pick4_s));
  imd_trellis_min #(.COUNT(3), .WIDTH(21)) u_min5 (.value(cost5), .pick(pick5), .pick_state(pick5_s));
  imd_trellis_min #(.COUNT(3), .WIDTH(21)) u_min6 (.value(cost6), .pick(pick6), .pick_state(pick6_s));
  imd_trellis_min #(.COUNT(4), .WIDTH(21)) u_min7 (.value(cost7), .pick(pick7), .pick_state(pick7_s));

  // block start, in copies for the loop, the trail and each node's choices, because it clears most of the lane
  logic       loop_start;
  logic       trail_start;
  logic [7:1] choice_clear;

  always_ff @(posedge clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      loop_start <= 1'b0;
      trail_start <= 1'b0;
      choice_clear <= '0;
    end else begin
      loop_start <= p1_valid && p1_first;
      trail_start <= p1_valid && p1_first;
      choice_clear <= {7{p1_valid && p1_first}};
    end
  end

  // cost loop, one position a cycle
  always_ff @(posedge clk) begin
    if (loop_start) begin
      node_cost[0] <= 20'd0;
      for (int n = 1; n < 8; n++) begin
        node_cost[n] <= COST_MAX;
      end
    end else if (p3_valid) begin
      node_cost[0] <= add_cost(old_cost[0], p3_zero0_cost, 8'd0);
      node_cost[1] <= pick1[0] ? saturated(cost1[0]) : saturated(cost1[1]);
      node_cost[2] <= pick2[0] ? saturated(cost2[0]) : saturated(cost2[1]);

      if (pick3[0]) begin
        node_cost[3] <= saturated(cost3[0]);
      end else if (pick3[1]) begin
        node_cost[3] <= saturated(cost3[1]);
      end else begin
        node_cost[3] <= saturated(cost3[2]);
      end

      if (pick4[4]) begin
        node_cost[4] <= saturated(cost4[4]);
      end else if (pick4[5]) begin
        node_cost[4] <= saturated(cost4[5]);
      end else if (pick4[0]) begin
        node_cost[4] <= saturated(cost4[0]);
      end else if (pick4[1]) begin
        node_cost[4] <= saturated(cost4[1]);
      end else if (pick4[2]) begin
        node_cost[4] <= saturated(cost4[2]);
      end else begin
        node_cost[4] <= saturated(cost4[3]);
      end

      if (pick5[0]) begin
        node_cost[5] <= saturated(cost5[0]);
      end else if (pick5[1]) begin
        node_cost[5] <= saturated(cost5[1]);
      end else begin
        node_cost[5] <= saturated(cost5[2]);
      end

      if (pick6[0]) begin
        node_cost[6] <= saturated(cost6[0]);
      end else if (pick6[1]) begin
        node_cost[6] <= saturated(cost6[1]);
      end else begin
        node_cost[6] <= saturated(cost6[2]);
      end

      if (pick7[0]) begin
        node_cost[7] <= saturated(cost7[0]);
      end else if (pick7[1]) begin
        node_cost[7] <= saturated(cost7[1]);
      end else if (pick7[2]) begin
        node_cost[7] <= saturated(cost7[2]);
      end else begin
        node_cost[7] <= saturated(cost7[3]);
      end
    end
  end

  // rate pairs and states of the nodes, loaded by the second copy of each pick
  always_ff @(posedge clk) begin
    if (loop_start) begin
      {ctx4_after_gt, ctx4_after_one} <= start4_after;
      node_pair[3] <= first_pair[4];
      for (int n = 4; n < 8; n++) begin
        node_pair[n] <= first_pair[0];
        {ctx0_after_gt[n], ctx0_after_one[n]} <= start0_after;
      end
    end else if (p3_valid) begin
      if (pick3_s[0]) begin
        {ctx4_after_gt, ctx4_after_one} <= start4_after;
        node_pair[3] <= first_pair[4];
      end else if (!pick3_s[1]) begin
        {ctx4_after_gt, ctx4_after_one} <= ctx4_one_after;
        node_pair[3] <= pair4_one;
      end

      if (pick4_s[5] && !pick4_s[4]) begin
        {ctx0_after_gt[4], ctx0_after_one[4]} <= ctx0_one_after[4];
        node_pair[4] <= pair0_one[4];
      end else if (!pick4_s[4]) begin
        {ctx0_after_gt[4], ctx0_after_one[4]} <= start0_after;
        node_pair[4] <= first_pair[0];
      end

      if (pick5_s[0]) begin
        {ctx0_after_gt[5], ctx0_after_one[5]} <= ctx0_gt_after[4];
        node_pair[5] <= pair0_gt[4];
      end else if (!pick5_s[1]) begin
        {ctx0_after_gt[5], ctx0_after_one[5]} <= ctx0_one_after[5];
        node_pair[5] <= pair0_one[5];
      end

      if (pick6_s[0]) begin
        {ctx0_after_gt[6], ctx0_after_one[6]} <= ctx0_gt_after[5];
        node_pair[6] <= pair0_gt[5];
      end else if (!pick6_s[1]) begin
        {ctx0_after_gt[6], ctx0_after_one[6]} <= ctx0_one_after[6];
        node_pair[6] <= pair0_one[6];
      end

      if (pick7_s[0]) begin
        {ctx0_after_gt[7], ctx0_after_one[7]} <= ctx0_gt_after[6];
        node_pair[7] <= pair0_gt[6];
      end else if (pick7_s[1]) begin
        // the zero edge keeps the node's pair and states
      end else if (pick7_s[2]) begin
        {ctx0_after_gt[7], ctx0_after_one[7]} <= ctx0_one_after[7];
        node_pair[7] <= pair0_one[7];
      end else begin
        {ctx0_after_gt[7], ctx0_after_one[7]} <= ctx0_gt_after[7];
        node_pair[7] <= pair0_gt[7];
      end
    end
  end

  // trail of the cost loop
  // rates, choices and the context states behind them never feed a cost, so they follow the picks a
  // cycle later from registered copies. This keeps the picks' fanout inside the loop small.
  logic              trail_valid;
  logic [PBITS-1:0]  trail_position;
  logic [1:0]        trail_one_choice;
  logic [4:0][1:0]   trail_gt_choice;
  logic [4:0][3:0]   trail_gt_k;
  logic [12:0]       trail_zero_rate;
  logic [12:0]       trail_one_rate;
  logic [12:0]       trail_one0_rate;
  logic [4:0][12:0]  trail_gt_rate;
  logic [12:0]       trail_gt0_rate;
  logic [7:3][15:0]  trail_pair;
  logic [1:0][6:0]   trail_ctx4_after;
  logic [7:4][1:0][6:0] trail_ctx0_after;
  logic              trail_pick1;
  logic              trail_pick2;
  logic [1:0]        trail_pick3;
  logic [2:0]        trail_pick4_from;
  logic [1:0]        trail_pick4_stay;
  logic [1:0]        trail_pick5;
  logic [1:0]        trail_pick6;
  logic [2:0]        trail_pick7;

  always_ff @(posedge clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      trail_valid <= 1'b0;
    end else begin
      trail_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      trail_position <= p3_position;
      trail_one_choice <= p3_one_choice;
      trail_gt_choice <= p3_gt_choice;
      trail_gt_k <= p3_gt_k;
      trail_zero_rate <= p3_zero_rate;
      trail_one_rate <= p3_one_rate;
      trail_one0_rate <= p3_one0_rate;
      trail_gt_rate <= p3_gt_rate;
      trail_gt0_rate <= p3_gt0_rate;
      trail_pair <= node_pair;
      trail_ctx4_after <= {ctx4_after_gt, ctx4_after_one};
      for (int n = 4; n < 8; n++) begin
        trail_ctx0_after[n] <= {ctx0_after_gt[n], ctx0_after_one[n]};
      end
      trail_pick1 <= pick1_s[0];
      trail_pick2 <= pick2_s[0];
      trail_pick3 <= pick3_s[1:0];
      trail_pick4_from <= pick4_s[2:0];
      trail_pick4_stay <= pick4_s[5:4];
      trail_pick5 <= pick5_s[1:0];
      trail_pick6 <= pick6_s[1:0];
      trail_pick7 <= pick7_s[2:0];
    end
  end

  logic [7:0][18:0]  node_rate;
  logic [7:3][6:0]   node_ctx4;
  logic [7:4][6:0]   node_ctx0;
  logic [7:4][1:0]   node_from;
  logic [7:4][3:0]   node_k5;
  logic [7:5][3:0]   node_k6;
  logic [7:6][3:0]   node_k7;
  logic [3:0]        node7_k8;
  logic [6:0]        node7_ctx9;
  choice_t           node_choice [1:7];
  choice_t           choice_next [1:7];

  logic [6:0]        ctx9_after_gt;

  imd_trellis_run_end u_ctx9_run (
    .state (node7_ctx9),
    .count (trail_gt_k[4]),
    .next  (ctx9_after_gt)
  );

  function automatic choice_t with_choice(input choice_t base, input logic [PBITS-1:0] position, input logic [1:0] code);
    with_choice = base;
    with_choice[position] = code;
  endfunction

  // register exchange, also read by the winner selection before it is written
  always_comb begin
    choice_next[1] = trail_pick1 ? with_choice('0, trail_position, trail_one_choice) : node_choice[1];
    choice_next[2] = trail_pick2 ? with_choice(node_choice[1], trail_position, trail_one_choice) : node_choice[2];

    if (trail_pick3[0]) begin
      choice_next[3] = with_choice(node_choice[2], trail_position, trail_one_choice);
    end else if (trail_pick3[1]) begin
      choice_next[3] = node_choice[3];
    end else begin
      choice_next[3] = with_choice(node_choice[3], trail_position, trail_one_choice);
    end

    if (trail_pick4_stay[0]) begin
      choice_next[4] = node_choice[4];
    end else if (trail_pick4_stay[1]) begin
      choice_next[4] = with_choice(node_choice[4], trail_position, trail_one_choice);
    end else if (trail_pick4_from[0]) begin
      choice_next[4] = with_choice('0, trail_position, trail_gt_choice[0]);
    end else if (trail_pick4_from[1]) begin
      choice_next[4] = with_choice(node_choice[1], trail_position, trail_gt_choice[0]);
    end else if (trail_pick4_from[2]) begin
      choice_next[4] = with_choice(node_choice[2], trail_position, trail_gt_choice[0]);
    end else begin
      choice_next[4] = with_choice(node_choice[3], trail_position, trail_gt_choice[0]);
    end

    if (trail_pick5[0]) begin
      choice_next[5] = with_choice(node_choice[4], trail_position, trail_gt_choice[1]);
    end else if (trail_pick5[1]) begin
      choice_next[5] = node_choice[5];
    end else begin
      choice_next[5] = with_choice(node_choice[5], trail_position, trail_one_choice);
    end

    if (trail_pick6[0]) begin
      choice_next[6] = with_choice(node_choice[5], trail_position, trail_gt_choice[2]);
    end else if (trail_pick6[1]) begin
      choice_next[6] = node_choice[6];
    end else begin
      choice_next[6] = with_choice(node_choice[6], trail_position, trail_one_choice);
    end

    if (trail_pick7[0]) begin
      choice_next[7] = with_choice(node_choice[6], trail_position, trail_gt_choice[3]);
    end else if (trail_pick7[1]) begin
      choice_next[7] = node_choice[7];
    end else if (trail_pick7[2]) begin
      choice_next[7] = with_choice(node_choice[7], trail_position, trail_one_choice);
    end else begin
      choice_next[7] = with_choice(node_choice[7], trail_position, trail_gt_choice[4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 1; n < 8; n++) begin
      if (choice_clear[n]) begin
        node_choice[n] <= '0;
      end else if (trail_valid) begin
        node_choice[n] <= choice_next[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trail_start) begin
      for (int n = 0; n < 8; n++) begin
        node_rate[n] <= 19'd0;
      end
      // unreachable nodes get defined state too, so that a four-state simulation sees no unknown cost
      for (int n = 3; n < 8; n++) begin
        node_ctx4[n] <= level_ctx[4];
      end
      for (int n = 4; n < 8; n++) begin
        node_ctx0[n] <= level_ctx[0];
      end
      node7_ctx9 <= level_ctx[9];
    end else if (trail_valid) begin
      if (trail_pick1) begin
        node_rate[1] <= add_rate(node_rate[0], trail_one0_rate, first_pair[1][7:0]);
      end else begin
        node_rate[1] <= add_rate(node_rate[1], trail_zero_rate, 8'd0);
      end

      if (trail_pick2) begin
        node_rate[2] <= add_rate(node_rate[1], trail_one_rate, first_pair[2][7:0]);
      end else begin
        node_rate[2] <= add_rate(node_rate[2], trail_zero_rate, 8'd0);
      end

      if (trail_pick3[0]) begin
        node_rate[3] <= add_rate(node_rate[2], trail_one_rate, first_pair[3][7:0]);
        node_ctx4[3] <= level_ctx[4];
      end else if (trail_pick3[1]) begin
        node_rate[3] <= add_rate(node_rate[3], trail_zero_rate, 8'd0);
      end else begin
        node_rate[3] <= add_rate(node_rate[3], trail_one_rate, trail_pair[3][7:0]);
        node_ctx4[3] <= trail_ctx4_after[0];
      end

      if (trail_pick4_stay[0]) begin
        node_rate[4] <= add_rate(node_rate[4], trail_zero_rate, 8'd0);
      end else if (trail_pick4_stay[1]) begin
        node_rate[4] <= add_rate(node_rate[4], trail_one_rate, trail_pair[4][7:0]);
        node_ctx0[4] <= trail_ctx0_after[4][0];
      end else begin
        node_ctx0[4] <= level_ctx[0];
        node_k5[4] <= trail_gt_k[0];
        if (trail_pick4_from[0]) begin
          node_rate[4] <= add_rate(node_rate[0], trail_gt0_rate, first_pair[1][15:8]);
          node_from[4] <= 2'd0;
          node_ctx4[4] <= level_ctx[4];
        end else if (trail_pick4_from[1]) begin
          node_rate[4] <= add_rate(node_rate[1], trail_gt_rate[0], first_pair[2][15:8]);
          node_from[4] <= 2'd1;
          node_ctx4[4] <= level_ctx[4];
        end else if (trail_pick4_from[2]) begin
          node_rate[4] <= add_rate(node_rate[2], trail_gt_rate[0], first_pair[3][15:8]);
          node_from[4] <= 2'd2;
          node_ctx4[4] <= level_ctx[4];
        end else begin
          node_rate[4] <= add_rate(node_rate[3], trail_gt_rate[0], trail_pair[3][15:8]);
          node_from[4] <= 2'd3;
          node_ctx4[4] <= trail_ctx4_after[1];
        end
      end

      if (trail_pick5[0]) begin
        node_rate[5] <= add_rate(node_rate[4], trail_gt_rate[1], trail_pair[4][15:8]);
        node_ctx4[5] <= node_ctx4[4];
        node_from[5] <= node_from[4];
        node_k5[5] <= node_k5[4];
        node_k6[5] <= trail_gt_k[1];
        node_ctx0[5] <= trail_ctx0_after[4][1];
      end else if (trail_pick5[1]) begin
        node_rate[5] <= add_rate(node_rate[5], trail_zero_rate, 8'd0);
      end else begin
        node_rate[5] <= add_rate(node_rate[5], trail_one_rate, trail_pair[5][7:0]);
        node_ctx0[5] <= trail_ctx0_after[5][0];
      end

      if (trail_pick6[0]) begin
        node_rate[6] <= add_rate(node_rate[5], trail_gt_rate[2], trail_pair[5][15:8]);
        node_ctx4[6] <= node_ctx4[5];
        node_from[6] <= node_from[5];
        node_k5[6] <= node_k5[5];
        node_k6[6] <= node_k6[5];
        node_k7[6] <= trail_gt_k[2];
        node_ctx0[6] <= trail_ctx0_after[5][1];
      end else if (trail_pick6[1]) begin
        node_rate[6] <= add_rate(node_rate[6], trail_zero_rate, 8'd0);
      end else begin
        node_rate[6] <= add_rate(node_rate[6], trail_one_rate, trail_pair[6][7:0]);
        node_ctx0[6] <= trail_ctx0_after[6][0];
      end

      if (trail_pick7[0]) begin
        node_rate[7] <= add_rate(node_rate[6], trail_gt_rate[3], trail_pair[6][15:8]);
        node_ctx4[7] <= node_ctx4[6];
        node_from[7] <= node_from[6];
        node_k5[7] <= node_k5[6];
        node_k6[7] <= node_k6[6];
        node_k7[7] <= node_k7[6];
        node7_k8 <= trail_gt_k[3];
        node7_ctx9 <= level_ctx[9];
        node_ctx0[7] <= trail_ctx0_after[6][1];
      end else if (trail_pick7[1]) begin
        node_rate[7] <= add_rate(node_rate[7], trail_zero_rate, 8'd0);
      end else if (trail_pick7[2]) begin
        node_rate[7] <= add_rate(node_rate[7], trail_one_rate, trail_pair[7][7:0]);
        node_ctx0[7] <= trail_ctx0_after[7][0];
      end else begin
        node_rate[7] <= add_rate(node_rate[7], trail_gt_rate[4], trail_pair[7][15:8]);
        node7_ctx9 <= ctx9_after_gt;
        node_ctx0[7] <= trail_ctx0_after[7][1];
      end
    end
  end

  // winning node, with coded_block_flag for 4x4
  logic [7:0][7:0] end_bin_cost;
  logic [7:0]      end_zero_bin;
  logic [7:0]      end_coded_bin;
  logic [7:0][7:0] end_less;
  logic [7:0]      pick_end;
  logic [2:0]      winner;

  // the rate and final states are taken a cycle after the choices, from the registered winner, because
  // the context engine needs five cycles and the node registers hold until the next candidate.
  logic [2:0]      settled;

  always_ff @(posedge clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      final_step <= 1'b0;
    end else begin
      final_step <= p3_valid && p3_last;
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      end_bin_cost[n] = block8 ? 8'd0 : (n == 0) ? cbf_pair[7:0] : cbf_pair[15:8];
    end
  end

  assign end_zero_bin = end_bin_cost[0];
  assign end_coded_bin = end_bin_cost[1];

  // node 0 with its own bin cost, kept beside the loop so that no end cost is summed after the last update
  // zero_lead is that sum less the bin cost of the other nodes, and zero_bound the same for the saturated sum.
  logic [19:0]        zero_next;
  logic [20:0]        zero_sum;
  logic [19:0]        zero_end;
  logic               zero_open;
  logic signed [21:0] zero_lead;
  logic signed [21:0] zero_bound;

  assign zero_next = loop_start ? 20'd0 : add_cost(old_cost[0], p3_zero0_cost, 8'd0);
  assign zero_sum = {1'b0, zero_next} + {13'd0, end_zero_bin};
  assign zero_end = zero_sum[20] ? COST_MAX : zero_sum[19:0];

  always_ff @(posedge clk) begin
    if (loop_start || p3_valid) begin
      zero_open <= zero_end != COST_MAX;
      zero_lead <= $signed({1'b0, zero_sum}) - $signed({14'd0, end_coded_bin});
      zero_bound <= $signed({2'b0, zero_end}) - $signed({14'd0, end_coded_bin});
    end
  end

  // the other nodes share one bin cost, so they compare their own costs below the saturation bound
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i == 0) begin
          end_less[i][j] = zero_open && zero_lead < $signed({2'b0, node_cost[j]});
        end else if (j == 0) begin
          end_less[i][j] = $signed({2'b0, node_cost[i]}) < zero_bound;
        end else begin
          end_less[i][j] = node_cost[i] < node_cost[j] && node_cost[i] < {12'hfff, ~end_coded_bin};
        end
      end
    end
  end

  // lowest node of the cheapest end cost
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pick_end[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if ((j < i && !end_less[i][j]) || (j > i && end_less[j][i])) begin
          pick_end[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      if (pick_end[n]) begin
        winner = n[2:0];
      end
    end
  end

  // the winner's choices, selected straight by the one-hot picks, in one register for the reconstruction
  // and a copy for the context engine and the level port
  choice_t chosen;
  choice_t choice_kept;

  always_comb begin
    chosen = '0;
    for (int n = 1; n < 8; n++) begin
      if (pick_end[n]) begin
        chosen = chosen | choice_next[n];
      end
    end
  end

  // context states after the block
  logic [3:1][6:0] ctx_start_zero;
  logic [3:1][6:0] ctx_start_one;

  for (genvar j = 1; j < 4; j++) begin : g_start_next
    imd_ctx_next u_zero (
      .state (level_ctx[j]),
      .bin   (1'b0),
      .next  (ctx_start_zero[j])
    );

    imd_ctx_next u_one (
      .state (level_ctx[j]),
      .bin   (1'b1),
      .next  (ctx_start_one[j])
    );
  end

  logic [9:0][6:0] level_ctx_final;
  logic [1:0]      from_final;
  logic [6:0]      ctx4_final;
  logic [6:0]      ctx0_final;
  logic [3:0]      k5_final;
  logic [3:0]      k6_final;
  logic [3:0]      k7_final;

  always_comb begin
    ctx4_final = node_ctx4[3];
    ctx0_final = node_ctx0[4];
    from_final = node_from[4];
    k5_final = node_k5[4];
    k6_final = node_k6[5];
    k7_final = node_k7[6];
    for (int n = 4; n < 8; n++) begin
      if (settled == n[2:0]) begin
        ctx4_final = node_ctx4[n];
        ctx0_final = node_ctx0[n];
        from_final = node_from[n];
        k5_final = node_k5[n];
      end
    end
    for (int n = 6; n < 8; n++) begin
      if (settled == n[2:0]) begin
        k6_final = node_k6[n];
        k7_final = node_k7[n];
      end
    end
  end

  always_comb begin
    level_ctx_final = level_ctx;
    for (int j = 1; j < 4; j++) begin
      if (settled >= 3'd4) begin
        if (j <= from_final) begin
          level_ctx_final[j] = ctx_start_zero[j];
        end else if (j == {30'd0, from_final} + 1) begin
          level_ctx_final[j] = ctx_start_one[j];
        end
      end else if (j <= settled) begin
        level_ctx_final[j] = ctx_start_zero[j];
      end
    end
    if (settled >= 3'd3) begin
      level_ctx_final[4] = ctx4_final;
    end
    if (settled >= 3'd4) begin
      level_ctx_final[0] = ctx0_final;
      level_ctx_final[5] = run_end[0][k5_final];
    end
    if (settled >= 3'd5) begin
      level_ctx_final[6] = run_end[1][k6_final];
    end
    if (settled >= 3'd6) begin
      level_ctx_final[7] = run_end[2][k7_final];
    end
    if (settled == 3'd7) begin
      level_ctx_final[8] = run_end[3][node7_k8];
      level_ctx_final[9] = node7_ctx9;
    end
  end

  logic [6:0] cbf_after_zero;
  logic [6:0] cbf_after_one;

  imd_ctx_next u_cbf_zero (
    .state (cbf_ctx),
    .bin   (1'b0),
    .next  (cbf_after_zero)
  );

  imd_ctx_next u_cbf_one (
    .state (cbf_ctx),
    .bin   (1'b1),
    .next  (cbf_after_one)
  );

  always_ff @(posedge clk or negedge loop_rst_n) begin
    if (!loop_rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= final_step;
    end
  end

  always_ff @(posedge clk) begin
    if (final_step) begin
      choice <= chosen;
      choice_kept <= chosen;
      settled <= winner;
    end
    if (choice_valid) begin
      nonzero <= settled != 3'd0;
      level_ctx_out <= level_ctx_final;
      cbf_ctx_out <= (settled == 3'd0) ? cbf_after_zero : cbf_after_one;
    end
  end

  // significant and last contexts, advanced in coding order
  logic flags_busy;

  imd_trellis_flags #(.POSITIONS(POSITIONS)) u_flags (
    .clk        (clk),
    .rst_n      (flags_rst_n),
    .block8     (block8),
    .start      (choice_valid),
    .choice     (choice_kept),
    .sig_ctx    (sig_ctx),
    .last_ctx   (last_ctx),
    .rate_table (replay_table),
    .rate_in    (add_rate(node_rate[settled], 13'd0, end_bin_cost[settled])),
    .done       (done),
    .busy       (flags_busy),
    .sig_out    (sig_ctx_out),
    .last_out   (last_ctx_out),
    .rate_out   (rate)
  );

  // the level port also runs after the release, whenever its address moves
  logic [PBITS-1:0] level_address;

  assign active = in_valid || held || p0_valid || p1_valid || p2_valid || p3_valid || trail_valid || final_step
                  || choice_valid || flags_busy || done || level_read != level_address;

  // level read port; the address is always even, so each level comes from one half of the store
  always_ff @(posedge clk) begin
    level_address <= level_read;
    for (int i = 0; i < 2; i++) begin
      logic [PBITS-1:0] position;
      logic [15:0]      magnitude;
      logic [15:0]      decrement;
      position = {level_read[PBITS-1:1], i[0]};
      magnitude = {4'd0, q_store[position]};
      decrement = {4'd0, q_store[position] - 12'd1};
      case ({choice_kept[position], sign_store[position]})
        3'b100: level[i] <= magnitude;
        3'b101: level[i] <= -magnitude;
        3'b010: level[i] <= decrement;
        3'b011: level[i] <= -decrement;
        default: level[i] <= 16'd0;
      endcase
    end
  end

endmodule
