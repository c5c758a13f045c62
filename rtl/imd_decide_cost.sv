module imd_decide_cost (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [2:0]  request_lane,
  input  logic [21:0] ssd,
  input  logic [18:0] rate,
  input  logic [10:0] mode_bits,
  input  logic [11:0] lambda_m,
  input  logic [4:0]  lambda_e,

  output logic        cost_valid,
  output logic [2:0]  cost_lane,
  output logic [20:0] cost
);

  logic        valid_1;
  logic        valid_2;
  logic [2:0]  lane_1;
  logic [2:0]  lane_2;
  logic [21:0] ssd_1;
  logic [18:0] rate_1;
  logic [10:0] mode_bits_1;
  logic [19:0] rate_2;
  logic [20:0] saturated_2;
  logic        saturate;
  logic [20:0] sum;
  logic [33:0] product;
  logic [33:0] shifted;
  logic [11:0] scale_m;
  logic [4:0]  scale_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      valid_1 <= request;
      valid_2 <= valid_1;
      cost_valid <= valid_2;
    end
  end

  // the chosen lane's figures are registered first, because they come from across the core. mb_lambda
  // holds while any candidate of the macroblock is priced, which leaves time for its copy here.
  always_ff @(posedge clk) begin
    scale_m <= lambda_m;
    scale_e <= lambda_e;
    lane_1 <= request_lane;
    ssd_1 <= ssd;
    rate_1 <= rate;
    mode_bits_1 <= mode_bits;
  end

  // multiplier
  always_ff @(posedge clk) begin
    lane_2 <= lane_1;
    rate_2 <= {1'b0, rate_1} + {9'd0, mode_bits_1};
    saturated_2 <= 21'h0FFFFF + {2'd0, rate_1} + {10'd0, mode_bits_1};
    product <= {12'd0, ssd_1} * {22'd0, scale_m};
  end

  // scale, saturate to 20 bits, add the rate
  // the sum with a saturated distortion is formed a stage ahead, so the saturation test only picks a sum
  assign shifted = product >> scale_e;
  assign saturate = |shifted[33:20];
  assign sum = {1'b0, shifted[19:0]} + {1'b0, rate_2};

  always_ff @(posedge clk) begin
    cost_lane <= lane_2;
    cost <= saturate ? saturated_2 : sum;
  end

endmodule
