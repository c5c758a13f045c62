module imd_decide_ctx_init (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [5:0]  qp,
  output logic        busy,

  output logic        word_valid,
  output logic [3:0]  word_index,
  output logic [62:0] word_data
);

  logic              running;
  logic [3:0]        word;
  logic [3:0]        field;
  logic [6:0]        entry;
  logic              entry_used;
  logic              pair_valid;
  logic [15:0]       pair_q;
  logic [3:0]        pair_field;
  logic              pair_used;
  logic              product_valid;
  logic [3:0]        product_field;
  logic              product_used;
  logic [15:0]       pair;
  logic signed [13:0] product;
  logic signed [7:0] offset;
  logic signed [14:0] sum;
  logic [6:0]        pre_state;
  logic [6:0]        state;
  logic [62:0]       packed_word;

  // words 0 to 4 hold entries 0 to 43, 5 to 8 entries 44 to 77, 9 entries 78 to 86
  always_comb begin
    if (word < 4'd5) begin
      entry = 7'd9 * {3'd0, word} + {3'd0, field};
      entry_used = entry < 7'd44;
    end else if (word < 4'd9) begin
      entry = 7'd44 + 7'd9 * {3'd0, word - 4'd5} + {3'd0, field};
      entry_used = entry < 7'd78;
    end else begin
      entry = 7'd78 + {3'd0, field};
      entry_used = 1'b1;
    end
  end

  // (m, n) of the tracked contexts, I slices
  always_comb begin
    case (entry)
        7'd0: pair = {-8'sd13, 8'sd108};
        7'd1: pair = {-8'sd15, 8'sd100};
        7'd2: pair = {-8'sd13, 8'sd101};
        7'd3: pair = {-8'sd13, 8'sd91};
        7'd4: pair = {-8'sd12, 8'sd94};
        7'd5: pair = {-8'sd10, 8'sd88};
        7'd6: pair = {-8'sd16, 8'sd84};
        7'd7: pair = {-8'sd10, 8'sd86};
        7'd8: pair = {-8'sd7, 8'sd83};
        7'd9: pair = {-8'sd13, 8'sd87};
        7'd10: pair = {-8'sd19, 8'sd94};
        7'd11: pair = {8'sd1, 8'sd70};
        7'd12: pair = {8'sd0, 8'sd72};
        7'd13: pair = {-8'sd5, 8'sd74};
        7'd14: pair = {8'sd18, 8'sd59};
        7'd15: pair = {8'sd26, -8'sd19};
        7'd16: pair = {8'sd22, -8'sd17};
        7'd17: pair = {8'sd26, -8'sd17};
        7'd18: pair = {8'sd30, -8'sd25};
        7'd19: pair = {8'sd28, -8'sd20};
        7'd20: pair = {8'sd33, -8'sd23};
        7'd21: pair = {8'sd37, -8'sd27};
        7'd22: pair = {8'sd33, -8'sd23};
        7'd23: pair = {8'sd40, -8'sd28};
        7'd24: pair = {8'sd38, -8'sd17};
        7'd25: pair = {8'sd33, -8'sd11};
        7'd26: pair = {8'sd40, -8'sd15};
        7'd27: pair = {8'sd41, -8'sd6};
        7'd28: pair = {8'sd38, 8'sd1};
        7'd29: pair = {8'sd41, 8'sd17};
        7'd30: pair = {-8'sd12, 8'sd92};
        7'd31: pair = {-8'sd15, 8'sd55};
        7'd32: pair = {-8'sd10, 8'sd60};
        7'd33: pair = {-8'sd6, 8'sd62};
        7'd34: pair = {-8'sd4, 8'sd65};
        7'd35: pair = {-8'sd12, 8'sd73};
        7'd36: pair = {-8'sd8, 8'sd76};
        7'd37: pair = {-8'sd7, 8'sd80};
        7'd38: pair = {-8'sd9, 8'sd88};
        7'd39: pair = {-8'sd17, 8'sd110};
        7'd40: pair = {-8'sd3, 8'sd70};
        7'd41: pair = {-8'sd8, 8'sd93};
        7'd42: pair = {-8'sd10, 8'sd90};
        7'd43: pair = {-8'sd30, 8'sd127};
        7'd44: pair = {-8'sd17, 8'sd120};
        7'd45: pair = {-8'sd20, 8'sd112};
        7'd46: pair = {-8'sd18, 8'sd114};
        7'd47: pair = {-8'sd11, 8'sd85};
        7'd48: pair = {-8'sd15, 8'sd92};
        7'd49: pair = {-8'sd14, 8'sd89};
        7'd50: pair = {-8'sd26, 8'sd71};
        7'd51: pair = {-8'sd15, 8'sd81};
        7'd52: pair = {-8'sd14, 8'sd80};
        7'd53: pair = {8'sd0, 8'sd68};
        7'd54: pair = {-8'sd14, 8'sd70};
        7'd55: pair = {-8'sd24, 8'sd56};
        7'd56: pair = {-8'sd23, 8'sd68};
        7'd57: pair = {-8'sd24, 8'sd50};
        7'd58: pair = {-8'sd11, 8'sd74};
        7'd59: pair = {8'sd23, -8'sd13};
        7'd60: pair = {8'sd26, -8'sd13};
        7'd61: pair = {8'sd40, -8'sd15};
        7'd62: pair = {8'sd49, -8'sd14};
        7'd63: pair = {8'sd44, 8'sd3};
        7'd64: pair = {8'sd45, 8'sd6};
        7'd65: pair = {8'sd44, 8'sd34};
        7'd66: pair = {8'sd33, 8'sd54};
        7'd67: pair = {8'sd19, 8'sd82};
        7'd68: pair = {-8'sd3, 8'sd75};
        7'd69: pair = {-8'sd1, 8'sd23};
        7'd70: pair = {8'sd1, 8'sd34};
        7'd71: pair = {8'sd1, 8'sd43};
        7'd72: pair = {8'sd0, 8'sd54};
        7'd73: pair = {-8'sd2, 8'sd55};
        7'd74: pair = {8'sd0, 8'sd61};
        7'd75: pair = {8'sd1, 8'sd64};
        7'd76: pair = {8'sd0, 8'sd68};
        7'd77: pair = {-8'sd9, 8'sd92};
        7'd78: pair = {-8'sd17, 8'sd127};
        7'd79: pair = {-8'sd13, 8'sd102};
        7'd80: pair = {8'sd0, 8'sd82};
        7'd81: pair = {-8'sd7, 8'sd74};
        7'd82: pair = {8'sd13, 8'sd41};
        7'd83: pair = {8'sd3, 8'sd62};
        7'd84: pair = {8'sd31, 8'sd21};
        7'd85: pair = {8'sd31, 8'sd31};
        7'd86: pair = {8'sd25, 8'sd50};
      default: pair = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      word <= 4'd0;
      field <= 4'd0;
      pair_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      pair_valid <= running;
      product_valid <= pair_valid;
      if (start && !running) begin
        running <= 1'b1;
        word <= 4'd0;
        field <= 4'd0;
      end else if (running) begin
        field <= (field == 4'd8) ? 4'd0 : field + 4'd1;
        if (field == 4'd8) begin
          word <= word + 4'd1;
          running <= word != 4'd9;
        end
      end
    end
  end

  // table value, then m x SliceQPY, each registered
  always_ff @(posedge clk) begin
    pair_q <= pair;
    pair_field <= field;
    pair_used <= entry_used;
    product <= $signed(pair_q[15:8]) * $signed({1'b0, qp});
    offset <= $signed(pair_q[7:0]);
    product_field <= pair_field;
    product_used <= pair_used;
  end

  always_comb begin
    sum = 15'(product >>> 4) + 15'(offset);
    if (sum < 15'sd1) begin
      pre_state = 7'd1;
    end else if (sum > 15'sd126) begin
      pre_state = 7'd126;
    end else begin
      pre_state = sum[6:0];
    end
    if (!product_used) begin
      state = 7'd0;
    end else if (pre_state <= 7'd63) begin
      state = 7'd63 - pre_state;
    end else begin
      state = pre_state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 4'd0;
    end else begin
      word_valid <= product_valid && product_field == 4'd8;
      if (start && !running) begin
        word_index <= 4'd15;
      end else if (product_valid && product_field == 4'd8) begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      packed_word <= {state, packed_word[62:7]};
    end
  end

  assign word_data = packed_word;
  assign busy = running || pair_valid || product_valid || word_valid;

endmodule
