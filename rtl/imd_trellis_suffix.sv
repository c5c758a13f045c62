module imd_trellis_suffix (
  input  logic [11:0] level,
  output logic [9:0]  cost
);

  logic [11:0] value;
  logic [3:0]  magnitude;

  // sign bit, and the Exp-Golomb suffix of levels from 15 up
  assign value = level - 12'd14;

  always_comb begin
    magnitude = 4'd0;
    for (int b = 0; b < 12; b++) begin
      if (value[b]) begin
        magnitude = b[3:0];
      end
    end
  end

  assign cost = (level >= 12'd15) ? 10'd64 + {1'b0, magnitude, 5'd0} + {1'b0, magnitude, 5'd0} : 10'd32;

endmodule
