module imd_fdct4 #(
  parameter int IN = 9,
  parameter int OUT = 12
) (
  input  logic signed [3:0][IN-1:0]  s,
  output logic signed [3:0][OUT-1:0] d
);

  logic signed [OUT-1:0] a0;
  logic signed [OUT-1:0] a1;
  logic signed [OUT-1:0] a2;
  logic signed [OUT-1:0] a3;

  assign a0 = OUT'($signed(s[0])) + OUT'($signed(s[3]));
  assign a1 = OUT'($signed(s[1])) + OUT'($signed(s[2]));
  assign a2 = OUT'($signed(s[1])) - OUT'($signed(s[2]));
  assign a3 = OUT'($signed(s[0])) - OUT'($signed(s[3]));

  assign d[0] = a0 + a1;
  assign d[1] = (a3 <<< 1) + a2;
  assign d[2] = a0 - a1;
  assign d[3] = a3 - (a2 <<< 1);

endmodule
