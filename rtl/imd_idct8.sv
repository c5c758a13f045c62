module imd_idct8 #(
  parameter int IN = 16,
  parameter int OUT = 19
) (
  input  logic [7:0][IN-1:0]  x,
  output logic [7:0][OUT-1:0] y
);

  logic signed [7:0][OUT-1:0] w;
  logic signed [OUT-1:0] e0;
  logic signed [OUT-1:0] e1;
  logic signed [OUT-1:0] e2;
  logic signed [OUT-1:0] e3;
  logic signed [OUT-1:0] e4;
  logic signed [OUT-1:0] e5;
  logic signed [OUT-1:0] e6;
  logic signed [OUT-1:0] e7;
  logic signed [OUT-1:0] f0;
  logic signed [OUT-1:0] f1;
  logic signed [OUT-1:0] f2;
  logic signed [OUT-1:0] f3;
  logic signed [OUT-1:0] f4;
  logic signed [OUT-1:0] f5;
  logic signed [OUT-1:0] f6;
  logic signed [OUT-1:0] f7;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      w[i] = OUT'($signed(x[i]));
    end
  end

  assign e0 = $signed(w[0]) + $signed(w[4]);
  assign e1 = -$signed(w[3]) + $signed(w[5]) - $signed(w[7]) - ($signed(w[7]) >>> 1);
  assign e2 = $signed(w[0]) - $signed(w[4]);
  assign e3 = $signed(w[1]) + $signed(w[7]) - $signed(w[3]) - ($signed(w[3]) >>> 1);
  assign e4 = ($signed(w[2]) >>> 1) - $signed(w[6]);
  assign e5 = -$signed(w[1]) + $signed(w[7]) + $signed(w[5]) + ($signed(w[5]) >>> 1);
  assign e6 = $signed(w[2]) + ($signed(w[6]) >>> 1);
  assign e7 = $signed(w[3]) + $signed(w[5]) + $signed(w[1]) + ($signed(w[1]) >>> 1);

  assign f0 = e0 + e6;
  assign f1 = e1 + (e7 >>> 2);
  assign f2 = e2 + e4;
  assign f3 = e3 + (e5 >>> 2);
  assign f4 = e2 - e4;
  assign f5 = (e3 >>> 2) - e5;
  assign f6 = e0 - e6;
  assign f7 = e7 - (e1 >>> 2);

  assign y[0] = f0 + f7;
  assign y[1] = f2 + f5;
  assign y[2] = f4 + f3;
  assign y[3] = f6 + f1;
  assign y[4] = f6 - f1;
  assign y[5] = f4 - f3;
  assign y[6] = f2 - f5;
  assign y[7] = f0 - f7;

endmodule
