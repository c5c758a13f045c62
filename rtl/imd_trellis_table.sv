module imd_trellis_table (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fill,
  input  logic [9:0][6:0]       level_ctx,
  input  logic [6:0]            cbf_ctx,
  input  logic [127:0][7:0]     rate_table,

  output logic                  ready,
  output logic [4:0][13:0][11:0] run_cost,
  output logic [3:0][13:0][6:0] run_end,
  output logic [4:0][15:0]      first_pair,
  output logic [15:0]           cbf_pair
);

  logic [3:0]        step;
  logic              busy;
  logic [4:0][6:0]   walk_state;
  logic [4:0][11:0]  walk_cost;
  logic [4:0][7:0]   cost_one;
  logic [4:0][7:0]   cost_zero;
  logic [4:0][6:0]   state_after_one;
  logic [4:0][6:0]   state_after_zero;
  logic [4:0][6:0]   lookup_state;
  logic [4:0][15:0]  lookup_pair;

  // lookup ports, shared by the walk and the first-bin pairs
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      if (step == 4'd13) begin
        lookup_state[g] = level_ctx[g];
      end else if (step == 4'd14) begin
        lookup_state[g] = cbf_ctx;
      end else begin
        lookup_state[g] = walk_state[g];
      end
      lookup_pair[g] = {rate_table[{lookup_state[g][5:0], ~lookup_state[g][6]}],
                        rate_table[{lookup_state[g][5:0], lookup_state[g][6]}]};
      cost_zero[g] = lookup_pair[g][7:0];
      cost_one[g] = lookup_pair[g][15:8];
    end
  end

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
      ready <= 1'b0;
    end else if (fill) begin
      step <= 4'd0;
      busy <= 1'b1;
      ready <= 1'b0;
    end else if (busy) begin
      step <= step + 4'd1;
      if (step == 4'd14) begin
        busy <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // walk of contexts 5..9 from their block-start states
  always_ff @(posedge clk) begin
    if (fill) begin
      for (int g = 0; g < 5; g++) begin
        walk_state[g] <= level_ctx[g + 5];
        walk_cost[g] <= 12'd0;
      end
    end else if (busy && step <= 4'd12) begin
      for (int g = 0; g < 5; g++) begin
        walk_state[g] <= state_after_one[g];
        walk_cost[g] <= walk_cost[g] + {4'd0, cost_one[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      for (int g = 0; g < 5; g++) begin
        if (step <= 4'd12) begin
          run_cost[g][step] <= walk_cost[g] + {4'd0, cost_zero[g]};
        end else if (step == 4'd13) begin
          run_cost[g][13] <= walk_cost[g];
          first_pair[g] <= lookup_pair[g];
        end
      end
      for (int g = 0; g < 4; g++) begin
        if (step <= 4'd12) begin
          run_end[g][step] <= state_after_zero[g];
        end else if (step == 4'd13) begin
          run_end[g][13] <= walk_state[g];
        end
      end
      if (step == 4'd14) begin
        cbf_pair <= lookup_pair[0];
      end
    end
  end

endmodule
