module imd_trellis_min #(
  parameter int COUNT = 4,
  parameter int WIDTH = 20
) (
  input  logic [COUNT-1:0][WIDTH-1:0] value,
  output logic [COUNT-1:0]            pick
);

  // all pairs are compared at once, and the lowest index wins a tie
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < COUNT; j++) begin
        if (j < i && !(value[i] < value[j])) begin
          pick[i] = 1'b0;
        end
        if (j > i && (value[i] > value[j])) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

endmodule
