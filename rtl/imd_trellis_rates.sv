module imd_trellis_rates #(
  parameter int READS = 2
) (
  input  logic                   clk,
  input  logic [127:0][7:0]      rate_table,
  input  logic [READS-1:0][6:0]  state,
  output logic [READS-1:0][15:0] pair
);

  logic [127:0][7:0] rates;

  always_ff @(posedge clk) begin
    rates <= rate_table;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < READS; r++) begin
      pair[r] <= {rates[{state[r][5:0], ~state[r][6]}], rates[{state[r][5:0], state[r][6]}]};
    end
  end

endmodule
