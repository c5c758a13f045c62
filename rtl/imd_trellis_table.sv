module imd_trellis_table #(
  parameter int PATHS = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [PATHS-1:0]                  fill,
  input  logic [PATHS-1:0][9:0][6:0]        level_ctx,
  input  logic [PATHS-1:0][6:0]             cbf_ctx,
  input  logic [127:0][7:0]                 rate_table,

  output logic [PATHS-1:0]                  ready,
  output logic [PATHS-1:0][4:0][13:0][11:0] run_cost,
  output logic [PATHS-1:0][3:0][13:0][6:0]  run_end,
  output logic [PATHS-1:0][4:0][15:0]       first_pair,
  output logic [PATHS-1:0][15:0]            cbf_pair
);

  localparam int PBITS = PATHS > 1 ? $clog2(PATHS) : 1;

  logic [3:0]        step;
  logic              busy;
  logic [PBITS-1:0]  path;
  logic [PATHS-1:0]  pending;
  logic              launch;
  logic [PBITS-1:0]  launch_path;
  logic [4:0][6:0]   walk_state;
  logic [4:0][11:0]  walk_cost;
  logic [4:0][7:0]   cost_one;
  logic [4:0][7:0]   cost_zero;
  logic [4:0][6:0]   state_after_one;
  logic [4:0][6:0]   state_after_zero;
  logic [4:0][6:0]   one_index;
  logic [4:0][6:0]   zero_index;
  logic [4:0][15:0]  lookup_pair;
  logic [4:0][6:0]   first_state;
  logic [6:0]        cbf_state;

  // one walker for every path: a fill of path 0 starts at once and restarts any other walk, the others wait
  always_comb begin
    launch = 1'b0;
    launch_path = '0;
    for (int p = PATHS - 1; p >= 0; p--) begin
      if ((fill[p] || pending[p]) && !(busy && path < PBITS'(p))) begin
        launch = 1'b1;
        launch_path = PBITS'(p);
      end
    end
  end

  // lookup ports, shared by the walk and the first-bin pairs
  // each byte has its table index in a register of its own, loaded a step ahead, so that the step decode
  // and the first-bin and coded_block_flag states stay out of the run-cost adders.
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      cost_zero[g] = rate_table[zero_index[g]];
      cost_one[g] = rate_table[one_index[g]];
      lookup_pair[g] = {cost_one[g], cost_zero[g]};
    end
  end

  function automatic logic [13:0] indexes_of(input logic [6:0] state);
    indexes_of = {state[5:0], ~state[6], state[5:0], state[6]};
  endfunction

  for (genvar g = 0; g < 5; g++) begin : g_next
    imd_ctx_next u_next_one (
      .state (walk_state[g]),
      .bin   (1'b1),
      .next  (state_after_one[g])
    );

    imd_ctx_next u_next_zero (
      .state (walk_state[g]),
      .bin   (1'b0),
      .next  (state_after_zero[g])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      busy <= 1'b0;
      path <= '0;
      pending <= '0;
      ready <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (fill[p]) begin
          pending[p] <= 1'b1;
          ready[p] <= 1'b0;
        end
      end
      if (launch) begin
        // a walk cut short by path 0 is taken up again from its start
        if (busy && path != launch_path) begin
          pending[path] <= 1'b1;
        end
        pending[launch_path] <= 1'b0;
        step <= 4'd0;
        busy <= 1'b1;
        path <= launch_path;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd14) begin
          busy <= 1'b0;
          ready[path] <= 1'b1;
        end
      end
    end
  end

  // walk of contexts 5..9 from their block-start states
  // the first-bin and coded_block_flag states are taken at the launch too, to keep the decision's
  // context multiplexers out of the lookups.
  always_ff @(posedge clk) begin
    if (launch) begin
      for (int g = 0; g < 5; g++) begin
        walk_state[g] <= level_ctx[launch_path][g + 5];
        walk_cost[g] <= 12'd0;
        first_state[g] <= level_ctx[launch_path][g];
        {one_index[g], zero_index[g]} <= indexes_of(level_ctx[launch_path][g + 5]);
      end
      cbf_state <= cbf_ctx[launch_path];
    end else if (busy) begin
      for (int g = 0; g < 5; g++) begin
        if (step <= 4'd11) begin
          {one_index[g], zero_index[g]} <= indexes_of(state_after_one[g]);
        end else if (step == 4'd12) begin
          {one_index[g], zero_index[g]} <= indexes_of(first_state[g]);
        end else begin
          {one_index[g], zero_index[g]} <= indexes_of(cbf_state);
        end
      end
      if (step <= 4'd12) begin
        for (int g = 0; g < 5; g++) begin
          walk_state[g] <= state_after_one[g];
          walk_cost[g] <= walk_cost[g] + {4'd0, cost_one[g]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !launch) begin
      for (int g = 0; g < 5; g++) begin
        if (step <= 4'd12) begin
          run_cost[path][g][step] <= walk_cost[g] + {4'd0, cost_zero[g]};
        end else if (step == 4'd13) begin
          run_cost[path][g][13] <= walk_cost[g];
          first_pair[path][g] <= lookup_pair[g];
        end
      end
      for (int g = 0; g < 4; g++) begin
        if (step <= 4'd12) begin
          run_end[path][g][step] <= state_after_zero[g];
        end else if (step == 4'd13) begin
          run_end[path][g][13] <= walk_state[g];
        end
      end
      if (step == 4'd14) begin
        cbf_pair[path] <= lookup_pair[0];
      end
    end
  end

endmodule
