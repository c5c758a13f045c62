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
  logic [19:0] rate_1;
  logic [19:0] rate_2;
  logic [27:0] product_low;
  logic [27:0] product_high;
  logic [33:0] product;
  logic [33:0] shifted;
  logic [19:0] distortion;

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

  // multiplier, two stages
  always_ff @(posedge clk) begin
    lane_1 <= request_lane;
    rate_1 <= {1'b0, rate} + {9'd0, mode_bits};
    product_low <= ssd * lambda_m[5:0];
    product_high <= ssd * lambda_m[11:6];
  end

  always_ff @(posedge clk) begin
    lane_2 <= lane_1;
    rate_2 <= rate_1;
    product <= {6'd0, product_low} + {product_high, 6'd0};
  end

  // scale, saturate to 20 bits, add the rate
  assign shifted = product >> lambda_e;
  assign distortion = (|shifted[33:20]) ? 20'hFFFFF : shifted[19:0];

  always_ff @(posedge clk) begin
    cost_lane <= lane_2;
    cost <= {1'b0, distortion} + {1'b0, rate_2};
  end

endmodule
