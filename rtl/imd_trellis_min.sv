module imd_trellis_min #(
  parameter int COUNT = 4,
  parameter int WIDTH = 20
) (
  input  logic [COUNT-1:0][WIDTH-1:0] value,
  output logic [COUNT-1:0]            pick,
  // the same choice again, for the registers that follow the pick without feeding a cost, so that the
  // choice that closes the cost loop drives only the cost registers
  output logic [COUNT-1:0]            pick_state
);

  // all pairs are compared once, and the lowest index wins a tie
  logic [COUNT-1:0][COUNT-1:0] wins;

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      for (int j = 0; j < COUNT; j++) begin
        if (j < i) begin
          wins[i][j] = value[i] < value[j];
        end else if (j > i) begin
          wins[i][j] = !(value[i] > value[j]);
        end else begin
          wins[i][j] = 1'b1;
        end
      end
    end
  end

  (* keep *) logic [COUNT-1:0] pick_cost_net;
  (* keep *) logic [COUNT-1:0] pick_state_net;

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      pick_cost_net[i] = &wins[i];
      pick_state_net[i] = &wins[i];
    end
  end

  assign pick = pick_cost_net;
  assign pick_state = pick_state_net;

endmodule
