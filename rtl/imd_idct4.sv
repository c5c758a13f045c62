module imd_idct4 #(
  parameter int IN = 16,
  parameter int OUT = 18
) (
  input  logic [3:0][IN-1:0]  x,
  output logic [3:0][OUT-1:0] y
);

  logic signed [OUT-1:0] x0;
  logic signed [OUT-1:0] x1;
  logic signed [OUT-1:0] x2;
  logic signed [OUT-1:0] x3;
  logic signed [OUT-1:0] e0;
  logic signed [OUT-1:0] e1;
  logic signed [OUT-1:0] e2;
  logic signed [OUT-1:0] e3;

  assign x0 = OUT'($signed(x[0]));
  assign x1 = OUT'($signed(x[1]));
  assign x2 = OUT'($signed(x[2]));
  assign x3 = OUT'($signed(x[3]));

  assign e0 = x0 + x2;
  assign e1 = x0 - x2;
  assign e2 = (x1 >>> 1) - x3;
  assign e3 = x1 + (x3 >>> 1);

  assign y[0] = e0 + e3;
  assign y[1] = e1 + e2;
  assign y[2] = e1 - e2;
  assign y[3] = e0 - e3;

endmodule
