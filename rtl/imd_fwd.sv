module imd_fwd #(
  parameter bit HAS4 = 1'b1,
  parameter bit HAS8 = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [5:0]             mb_qp,
  input  logic [16:0]            mb_lambda,

  // a slice built for one block size leaves the other bus unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   fe4_valid,
  input  logic [15:0][7:0]       fe4_source,
  input  logic [15:0][7:0]       fe4_pred,
  input  logic                   fe8_valid,
  input  logic                   fe8_replay,
  input  logic [2:0]             fe8_row,
  input  logic [7:0][7:0]        fe8_source,
  input  logic [7:0][7:0]        fe8_pred,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   lane_start,
  input  logic                   lane_path,

  output logic                   coef_valid,
  input  logic                   coef_ready,
  output logic                   coef_last,
  output logic [5:0]             coef_position,
  output logic [11:0]            coef_q,
  output logic                   coef_sign,
  output logic [15:0]            coef_dd1,
  output logic [15:0]            coef_dd0,
  output logic signed [15:0]     coef_dq
);

  localparam int DIM = HAS8 ? 8 : 4;

  logic fwd_clk;
  logic active;

  imd_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (fwd_clk)
  );

  // trellis weights, recomputed when the bank values change
  logic [5:0]  weight_qp;
  logic [16:0] weight_lambda;
  logic        weight_busy;
  logic        weight_ready;
  logic [3:0]  weight_index;
  logic [3:0]  weight_store;
  logic        weight_product_valid;
  logic [26:0] weight_product;
  logic [8:0][15:0] weight;
  logic [14:0] scale_mf_unused;
  logic [14:0] weight_ssd;
  logic [5:0]  scale_dequant_unused;
  logic        weight_stale;
  logic        weight_cached;
  logic [3:0]  weight_first;
  logic [3:0]  weight_last;

  assign weight_first = HAS4 ? 4'd0 : 4'd3;
  assign weight_last = HAS8 ? 4'd8 : 4'd2;
  assign weight_stale = !weight_cached || mb_qp != weight_qp || mb_lambda != weight_lambda;

  // indices 0..2 are the 4x4 classes, 3..8 the 8x8 classes
  imd_quant_scale u_weight_scale (
    .block8         (weight_index >= 4'd3),
    .m              (3'(weight_qp % 6'd6)),
    .position_class ((weight_index >= 4'd3) ? 3'(weight_index - 4'd3) : weight_index[2:0]),
    .mf             (scale_mf_unused),
    .level_ssd      (weight_ssd),
    .dequant        (scale_dequant_unused)
  );

  logic [3:0] weight_k;
  logic signed [6:0] weight_shift;
  logic [32:0] weight_shifted;

  // the walk reads the values it took when it started, which equal mb_qp and mb_lambda unless they
  // have just changed, and then the walk starts again
  assign weight_k = 4'(weight_qp / 6'd6);
  assign weight_shift = 7'sd10 + $signed({2'b0, weight_lambda[16:12]}) - $signed({2'b0, weight_k, 1'b0});

  always_comb begin
    if (weight_shift >= 0) begin
      weight_shifted = {6'd0, weight_product} >> weight_shift;
    end else begin
      weight_shifted = {6'd0, weight_product} << (-weight_shift);
    end
  end

  always_ff @(posedge fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_busy <= 1'b0;
      weight_ready <= 1'b0;
      weight_index <= 4'd0;
      weight_product_valid <= 1'b0;
      weight_qp <= 6'd0;
      weight_lambda <= 17'd0;
      weight_cached <= 1'b0;
    end else begin
      weight_product_valid <= weight_busy;
      if (weight_stale) begin
        weight_qp <= mb_qp;
        weight_lambda <= mb_lambda;
        weight_cached <= 1'b1;
        weight_busy <= 1'b1;
        weight_ready <= 1'b0;
        weight_index <= weight_first;
      end else if (weight_busy) begin
        weight_index <= weight_index + 4'd1;
        if (weight_index == weight_last) begin
          weight_busy <= 1'b0;
        end
      end else if (weight_product_valid) begin
        weight_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge fwd_clk) begin
    if (weight_busy) begin
      weight_product <= weight_ssd * weight_lambda[11:0];
      weight_store <= weight_index;
    end
    if (weight_product_valid) begin
      weight[weight_store] <= (weight_shifted > 33'd65535) ? 16'hffff : weight_shifted[15:0];
    end
  end

  // coefficient buffer, raster order
  logic signed [DIM-1:0][DIM-1:0][15:0] coefficient;
  logic block8;
  logic started;
  logic coefficients_ready;

  // 4x4: first-stage row terms, then one column a cycle from column 3 down, the order of the stream
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        columns4_busy;
  logic [1:0]                  column4;
  logic signed [3:0][3:0][9:0] butterfly4;
  logic signed [3:0][11:0]     row_term4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [3:0][14:0]     column4_out;

  if (HAS4) begin : g_four
    // a row's output u needs one more sum of its first-stage terms
    always_comb begin
      for (int v = 0; v < 4; v++) begin
        logic signed [11:0] a0;
        logic signed [11:0] a1;
        logic signed [11:0] a2;
        logic signed [11:0] a3;
        a0 = 12'($signed(butterfly4[v][0]));
        a1 = 12'($signed(butterfly4[v][1]));
        a2 = 12'($signed(butterfly4[v][2]));
        a3 = 12'($signed(butterfly4[v][3]));
        case (column4)
          2'd0: row_term4[v] = a0 + a1;
          2'd1: row_term4[v] = (a3 <<< 1) + a2;
          2'd2: row_term4[v] = a0 - a1;
          default: row_term4[v] = a3 - (a2 <<< 1);
        endcase
      end
    end

    imd_fdct4 #(.IN(12), .OUT(15)) u_column (
      .s (row_term4),
      .d (column4_out)
    );

    always_ff @(posedge fwd_clk or negedge rst_n) begin
      if (!rst_n) begin
        columns4_busy <= 1'b0;
        column4 <= 2'd3;
      end else if (fe4_valid) begin
        columns4_busy <= 1'b1;
        column4 <= 2'd3;
      end else if (columns4_busy) begin
        column4 <= column4 - 2'd1;
        if (column4 == 2'd0) begin
          columns4_busy <= 1'b0;
        end
      end
    end

    always_ff @(posedge fwd_clk) begin
      if (fe4_valid) begin
        for (int v = 0; v < 4; v++) begin
          logic signed [9:0] r0;
          logic signed [9:0] r1;
          logic signed [9:0] r2;
          logic signed [9:0] r3;
          r0 = $signed({2'b0, fe4_source[4 * v]}) - $signed({2'b0, fe4_pred[4 * v]});
          r1 = $signed({2'b0, fe4_source[4 * v + 1]}) - $signed({2'b0, fe4_pred[4 * v + 1]});
          r2 = $signed({2'b0, fe4_source[4 * v + 2]}) - $signed({2'b0, fe4_pred[4 * v + 2]});
          r3 = $signed({2'b0, fe4_source[4 * v + 3]}) - $signed({2'b0, fe4_pred[4 * v + 3]});
          butterfly4[v][0] <= r0 + r3;
          butterfly4[v][1] <= r1 + r2;
          butterfly4[v][2] <= r1 - r2;
          butterfly4[v][3] <= r0 - r3;
        end
      end
    end
  end else begin : g_no_four
    assign columns4_busy = 1'b0;
    assign column4 = 2'd0;
    assign butterfly4 = '0;
    assign row_term4 = '0;
    assign column4_out = '0;
  end

  // 8x8: rows as they arrive, then one column a cycle
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        residual8_valid;
  logic [2:0]                  residual8_row;
  logic signed [7:0][8:0]      residual8;
  logic signed [7:0][12:0]     rows8;
  logic [7:0]                  rows8_seen;
  logic                        columns8_busy;
  logic [2:0]                  column8;
  logic signed [7:0][15:0]     column8_in;
  logic signed [7:0][15:0]     column8_out;
  /* verilator lint_on UNUSEDSIGNAL */

  if (HAS8) begin : g_eight
    // no row arrives during the column pass, so both passes use one transform
    logic signed [7:0][15:0] pass8_in;

    for (genvar v = 0; v < 8; v++) begin : g_pick
      assign column8_in[v] = coefficient[v][0];
      assign pass8_in[v] = columns8_busy ? column8_in[v] : 16'($signed(residual8[v]));
      assign rows8[v] = column8_out[v][12:0];
    end

    imd_fdct8 #(.IN(16), .OUT(16)) u_pass (
      .s (pass8_in),
      .d (column8_out)
    );

    always_ff @(posedge fwd_clk or negedge rst_n) begin
      if (!rst_n) begin
        residual8_valid <= 1'b0;
      end else begin
        residual8_valid <= fe8_valid && !fe8_replay;
      end
    end

    always_ff @(posedge fwd_clk) begin
      if (fe8_valid && !fe8_replay) begin
        residual8_row <= fe8_row;
        for (int i = 0; i < 8; i++) begin
          residual8[i] <= $signed({1'b0, fe8_source[i]}) - $signed({1'b0, fe8_pred[i]});
        end
      end
    end
  end else begin : g_no_eight
    assign residual8_valid = 1'b0;
    assign residual8_row = 3'd0;
    assign residual8 = '0;
    assign rows8 = '0;
    assign column8_in = '0;
    assign column8_out = '0;
  end

  always_ff @(posedge fwd_clk) begin
    if (HAS4 && columns4_busy) begin
      for (int v = 0; v < 4; v++) begin
        coefficient[v][column4] <= 16'($signed(column4_out[v]));
      end
    end
    if (HAS8 && residual8_valid) begin
      for (int u = 0; u < DIM; u++) begin
        coefficient[residual8_row][u] <= 16'($signed(rows8[u]));
      end
    end
    // the column pass shifts the block left, takes column 0 and puts its result into column 7
    if (HAS8 && columns8_busy) begin
      for (int v = 0; v < DIM; v++) begin
        for (int u = 0; u < DIM - 1; u++) begin
          coefficient[v][u] <= coefficient[v][u + 1];
        end
        coefficient[v][DIM - 1] <= column8_out[v];
      end
    end
  end

  // candidate sequencing
  logic       streaming;
  logic [5:0] position;
  logic       advance;
  logic       issue;

  always_ff @(posedge fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      block8 <= 1'b0;
      coefficients_ready <= 1'b0;
      rows8_seen <= 8'd0;
      columns8_busy <= 1'b0;
      column8 <= 3'd0;
      streaming <= 1'b0;
      position <= 6'd0;
    end else begin
      if (lane_start) begin
        started <= 1'b1;
        block8 <= HAS8 && (!HAS4 || lane_path);
      end
      // ready after column 2, because columns 1 and 0 are written before the stream reaches them
      if (HAS4 && columns4_busy && column4 == 2'd2) begin
        coefficients_ready <= 1'b1;
      end
      if (HAS8 && residual8_valid) begin
        rows8_seen[residual8_row] <= 1'b1;
      end
      if (HAS8 && &rows8_seen && !columns8_busy && !coefficients_ready && !streaming) begin
        columns8_busy <= 1'b1;
        column8 <= 3'd0;
      end
      if (columns8_busy) begin
        column8 <= column8 + 3'd1;
        if (column8 == 3'd7) begin
          columns8_busy <= 1'b0;
          coefficients_ready <= 1'b1;
          rows8_seen <= 8'd0;
        end
      end
      if (started && coefficients_ready && weight_ready && !streaming) begin
        streaming <= 1'b1;
        started <= 1'b0;
        coefficients_ready <= 1'b0;
        position <= block8 ? 6'd63 : 6'd15;
      end else if (issue) begin
        if (position == 6'd0) begin
          streaming <= 1'b0;
        end
        position <= position - 6'd1;
      end
    end
  end

  // quantiser pipeline, stalled as a whole by the trellis
  logic [5:0] s0_valid;

  assign advance = !(coef_valid && !coef_ready);
  assign issue = streaming && advance;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] scan_row;
  logic [2:0] scan_column;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] position_class;
  logic [14:0] scale_mf;
  logic [14:0] scale_ssd_unused;
  logic [5:0] scale_dequant;
  logic [2:0] qp_m;
  logic [3:0] qp_k;

  assign qp_m = 3'(mb_qp % 6'd6);
  assign qp_k = 4'(mb_qp / 6'd6);

  imd_scan_map u_scan (
    .block8   (block8),
    .position (position),
    .row      (scan_row),
    .column   (scan_column)
  );

  always_comb begin
    if (block8) begin
      if (scan_row[1:0] == 2'd0 && scan_column[1:0] == 2'd0) begin
        position_class = 3'd0;
      end else if (scan_row[0] && scan_column[0]) begin
        position_class = 3'd1;
      end else if (scan_row[1:0] == 2'd2 && scan_column[1:0] == 2'd2) begin
        position_class = 3'd2;
      end else if ((scan_row[1:0] == 2'd0 && scan_column[0]) || (scan_row[0] && scan_column[1:0] == 2'd0)) begin
        position_class = 3'd3;
      end else if ((scan_row[1:0] == 2'd0 && scan_column[1:0] == 2'd2) || (scan_row[1:0] == 2'd2 && scan_column[1:0] == 2'd0)) begin
        position_class = 3'd4;
      end else begin
        position_class = 3'd5;
      end
    end else if (!scan_row[0] && !scan_column[0]) begin
      position_class = 3'd0;
    end else if (scan_row[0] && scan_column[0]) begin
      position_class = 3'd1;
    end else begin
      position_class = 3'd2;
    end
  end

  imd_quant_scale u_scale (
    .block8         (block8),
    .m              (qp_m),
    .position_class (position_class),
    .mf             (scale_mf),
    .level_ssd      (scale_ssd_unused),
    .dequant        (scale_dequant)
  );

  // stage 0: coefficient and its scales
  logic        [15:0] st0_magnitude_high;
  logic        [15:0] st0_magnitude_low;
  logic               st0_sign;
  logic        [5:0]  st0_position;
  logic        [14:0] st0_mf;
  logic        [15:0] st0_weight;
  logic        [5:0]  st0_dequant;
  logic signed [15:0] coefficient_read;

  assign coefficient_read = coefficient[scan_row[$clog2(DIM)-1:0]][scan_column[$clog2(DIM)-1:0]];

  // stage 1: |W| x MF in two halves
  logic [22:0] st1_high;
  logic [22:0] st1_low;

  // stage 2: level and rounding error
  logic [11:0] st2_q;
  logic signed [8:0] st2_delta;

  // stage 3: distortion operands
  logic [9:0]  st3_step;
  logic [15:0] st3_zero;
  logic        st3_large;
  logic [17:0] st3_dq;

  // stage 4: weight products
  logic [13:0] st4_step;
  logic [23:0] st4_zero_high;
  logic [23:0] st4_zero_low;
  logic        st4_large;

  logic [5:0]  st_position [4];
  logic [3:0]  st_sign;
  logic [3:2][11:0] st_q;
  logic [2:0][15:0] st_weight;
  logic [1:0][5:0]  st_dequant;
  logic [1:0]  st_block8;
  logic signed [15:0] st4_dq;

  logic [4:0]  qbits_shift;
  logic [30:0] st1_sum;
  logic [30:0] scaled;
  logic [18:0] level_wide;

  assign qbits_shift = st_block8[1] ? 5'(qp_k) + 5'd8 : 5'(qp_k) + 5'd7;
  assign st1_sum = {1'b0, st1_high, 7'd0} + {8'd0, st1_low};
  assign scaled = st1_sum >> qbits_shift;
  assign level_wide = 19'((scaled + 31'd128) >> 8);

  always_ff @(posedge fwd_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 6'd0;
    end else if (advance) begin
      s0_valid <= {s0_valid[4:0], issue};
    end
  end

  assign coef_valid = s0_valid[5];

  always_ff @(posedge fwd_clk) begin
    if (advance) begin
      // one copy of the magnitude per half product, to halve the fanout ahead of the multipliers
      st0_magnitude_high <= coefficient_read[15] ? 16'(-coefficient_read) : coefficient_read;
      st0_magnitude_low <= coefficient_read[15] ? 16'(-coefficient_read) : coefficient_read;
      st0_sign <= coefficient_read[15];
      st0_position <= position;
      st0_mf <= scale_mf;
      st0_weight <= weight[block8 ? 4'(position_class) + 4'd3 : 4'(position_class)];
      st0_dequant <= scale_dequant;
      st_block8[0] <= block8;

      st1_high <= st0_magnitude_high * st0_mf[14:7];
      st1_low <= st0_magnitude_low * st0_mf[6:0];
      st_position[0] <= st0_position;
      st_sign[0] <= st0_sign;
      st_weight[0] <= st0_weight;
      st_dequant[0] <= st0_dequant;
      st_block8[1] <= st_block8[0];

      st2_q <= level_wide[11:0];
      st2_delta <= 9'(signed'({1'b0, scaled}) - signed'({1'b0, level_wide, 8'd0}));
      st_position[1] <= st_position[0];
      st_sign[1] <= st_sign[0];
      st_weight[1] <= st_weight[0];
      st_dequant[1] <= st_dequant[0];

      st3_step <= 10'(10'sd256 + (10'(st2_delta) <<< 1));
      st3_large <= st2_q >= 12'd16;
      st3_zero <= zero_operand(st2_q[3:0], st2_delta);
      st3_dq <= 18'(st2_q * st_dequant[1]);
      st_q[2] <= st2_q;
      st_position[2] <= st_position[1];
      st_sign[2] <= st_sign[1];
      st_weight[2] <= st_weight[1];

      st4_step <= step_increment(st_weight[2], st3_step);
      st4_zero_high <= st_weight[2] * st3_zero[15:8];
      st4_zero_low <= st_weight[2] * st3_zero[7:0];
      st4_large <= st3_large;
      st4_dq <= st_sign[2] ? -16'(st3_dq << qp_k) : 16'(st3_dq << qp_k);
      st_q[3] <= st_q[2];
      st_position[3] <= st_position[2];
      st_sign[3] <= st_sign[2];

      coef_position <= st_position[3];
      coef_q <= st_q[3];
      coef_sign <= st_sign[3] && st_q[3] != 12'd0;
      coef_last <= st_position[3] == 6'd0;
      coef_dq <= st4_dq;
      coef_dd1 <= {2'd0, st4_step};
      coef_dd0 <= zero_increment(st4_large, st4_zero_high, st4_zero_low);
    end
  end

  // 256 q^2 + 2 q delta, which is never negative
  function automatic logic [15:0] zero_operand(input logic [3:0] level, input logic signed [8:0] delta);
    logic signed [17:0] wide_level;
    logic signed [17:0] wide_delta;
    wide_level = $signed({14'd0, level});
    wide_delta = 18'(delta);
    zero_operand = 16'((wide_level * wide_level * 18'sd256) + (wide_level * wide_delta * 18'sd2));
  endfunction

  function automatic logic [13:0] step_increment(input logic [15:0] weight_in, input logic [9:0] step);
    step_increment = 14'((26'(weight_in) * 26'(step)) >> 12);
  endfunction

  function automatic logic [15:0] zero_increment(input logic beyond, input logic [23:0] high, input logic [23:0] low);
    logic [19:0] shifted;
    shifted = 20'(({8'd0, high, 8'd0} + {16'd0, low}) >> 12);
    if (beyond || shifted > 20'd65535) begin
      zero_increment = 16'hffff;
    end else begin
      zero_increment = shifted[15:0];
    end
  endfunction

  assign active = fe4_valid || fe8_valid || lane_start || weight_stale || weight_busy || weight_product_valid
                  || columns4_busy || residual8_valid || columns8_busy || (&rows8_seen && !coefficients_ready)
                  || (started && coefficients_ready) || streaming || |s0_valid;

endmodule
