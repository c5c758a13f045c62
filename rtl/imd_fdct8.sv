module imd_fdct8 #(
  parameter int IN = 9,
  parameter int OUT = 13
) (
  input  logic signed [7:0][IN-1:0]  s,
  output logic signed [7:0][OUT-1:0] d
);

  logic signed [OUT-1:0] s07;
  logic signed [OUT-1:0] s16;
  logic signed [OUT-1:0] s25;
  logic signed [OUT-1:0] s34;
  logic signed [OUT-1:0] d07;
  logic signed [OUT-1:0] d16;
  logic signed [OUT-1:0] d25;
  logic signed [OUT-1:0] d34;
  logic signed [OUT-1:0] a0;
  logic signed [OUT-1:0] a1;
  logic signed [OUT-1:0] a2;
  logic signed [OUT-1:0] a3;
  logic signed [OUT-1:0] a4;
  logic signed [OUT-1:0] a5;
  logic signed [OUT-1:0] a6;
  logic signed [OUT-1:0] a7;

  assign s07 = OUT'($signed(s[0])) + OUT'($signed(s[7]));
  assign s16 = OUT'($signed(s[1])) + OUT'($signed(s[6]));
  assign s25 = OUT'($signed(s[2])) + OUT'($signed(s[5]));
  assign s34 = OUT'($signed(s[3])) + OUT'($signed(s[4]));
  assign d07 = OUT'($signed(s[0])) - OUT'($signed(s[7]));
  assign d16 = OUT'($signed(s[1])) - OUT'($signed(s[6]));
  assign d25 = OUT'($signed(s[2])) - OUT'($signed(s[5]));
  assign d34 = OUT'($signed(s[3])) - OUT'($signed(s[4]));

  assign a0 = s07 + s34;
  assign a1 = s16 + s25;
  assign a2 = s07 - s34;
  assign a3 = s16 - s25;
  assign a4 = d16 + d25 + (d07 + (d07 >>> 1));
  assign a5 = d07 - d34 - (d25 + (d25 >>> 1));
  assign a6 = d07 + d34 - (d16 + (d16 >>> 1));
  assign a7 = d16 - d25 + (d34 + (d34 >>> 1));

  assign d[0] = a0 + a1;
  assign d[1] = a4 + (a7 >>> 2);
  assign d[2] = a2 + (a3 >>> 1);
  assign d[3] = a5 + (a6 >>> 2);
  assign d[4] = a0 - a1;
  assign d[5] = a6 - (a5 >>> 2);
  assign d[6] = (a2 >>> 1) - a3;
  assign d[7] = (a4 >>> 2) - a7;

endmodule
