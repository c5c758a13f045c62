module imd_recon_slice #(
  parameter bit HAS4 = 1'b1,
  parameter bit HAS8 = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [5:0]             mb_qp,

  // a slice built for one block size leaves the other inputs unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   fe4_valid,
  input  logic [15:0][7:0]       fe4_source,
  input  logic [15:0][7:0]       fe4_pred,
  input  logic                   fe8_valid,
  input  logic                   fe8_replay,
  input  logic [2:0]             fe8_row,
  input  logic [7:0][7:0]        fe8_source,
  input  logic [7:0][7:0]        fe8_pred,
  input  logic                   lane_start,
  input  logic                   lane_path,

  input  logic                   coef_accept,
  input  logic [5:0]             coef_position,
  input  logic                   coef_sign,
  input  logic [15:0]            coef_dq,

  input  logic                   choice_valid,
  input  logic [63:0][1:0]       choice,
  input  logic [63:0][11:0]      q_store,
  input  logic [63:0]            sign_store,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ctx_done,
  input  logic                   lane_release,

  output logic                   lane_replay,
  output logic                   lane_done,
  output logic [21:0]            ssd,
  output logic [7:0][7:0]        edge_right,
  output logic [7:0][7:0]        edge_bottom,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             word_select,
  input  logic                   word_path,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]            word
);

  localparam logic [15:0][5:0] SCAN4_OF = {6'd15, 6'd14, 6'd10, 6'd9, 6'd13, 6'd11, 6'd8, 6'd3,
                                           6'd12, 6'd7, 6'd4, 6'd2, 6'd6, 6'd5, 6'd1, 6'd0};
  localparam logic [63:0][5:0] SCAN8_OF = {
    6'd63, 6'd62, 6'd58, 6'd57, 6'd49, 6'd48, 6'd36, 6'd35,
    6'd61, 6'd59, 6'd56, 6'd50, 6'd47, 6'd37, 6'd34, 6'd21,
    6'd60, 6'd55, 6'd51, 6'd46, 6'd38, 6'd33, 6'd22, 6'd20,
    6'd54, 6'd52, 6'd45, 6'd39, 6'd32, 6'd23, 6'd19, 6'd10,
    6'd53, 6'd44, 6'd40, 6'd31, 6'd24, 6'd18, 6'd11, 6'd9,
    6'd43, 6'd41, 6'd30, 6'd25, 6'd17, 6'd12, 6'd8, 6'd3,
    6'd42, 6'd29, 6'd26, 6'd16, 6'd13, 6'd7, 6'd4, 6'd2,
    6'd28, 6'd27, 6'd15, 6'd14, 6'd6, 6'd5, 6'd1, 6'd0};

  logic slice_clk;
  logic active;

  imd_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  logic [2:0] qp_m;
  logic [3:0] qp_k;
  logic       block8;

  // local copy of mb_qp
  // mb_qp fans out across the core. It holds while a candidate runs, which makes a copy one cycle late safe.
  always_ff @(posedge clk) begin
    qp_m <= 3'(mb_qp % 6'd6);
    qp_k <= 4'(mb_qp / 6'd6);
  end

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      block8 <= 1'b0;
    end else if (lane_start) begin
      block8 <= HAS8 && (!HAS4 || lane_path);
    end
  end

  // result hand-off
  logic ssd_ready;
  logic ctx_ready;
  logic done_sent;
  logic ssd_event;
  logic [21:0] ssd_value;

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      ssd_ready <= 1'b0;
      ctx_ready <= 1'b0;
      done_sent <= 1'b0;
      lane_done <= 1'b0;
    end else begin
      lane_done <= 1'b0;
      if (lane_start || lane_release) begin
        ssd_ready <= 1'b0;
        ctx_ready <= 1'b0;
        done_sent <= 1'b0;
      end else begin
        if (ssd_event) begin
          ssd_ready <= 1'b1;
        end
        if (ctx_done) begin
          ctx_ready <= 1'b1;
        end
        if ((ssd_ready || ssd_event) && (ctx_ready || ctx_done) && !done_sent) begin
          lane_done <= 1'b1;
          done_sent <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (ssd_event) begin
      ssd <= ssd_value;
    end
  end

  logic [3:0] stage4_valid;
  logic       rows8_busy;
  logic       row8_valid;
  logic       columns8_busy;
  logic [2:0] replay_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       replay_wait;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [21:0]     ssd4_total;
  logic [3:0][7:0] edge4_right;
  logic [3:0][7:0] edge4_bottom;
  logic [63:0]     word4;

  logic [21:0]     ssd8_total;
  logic            ssd8_event;
  logic [7:0][7:0] edge8_right;
  logic [7:0][7:0] edge8_bottom;
  logic [63:0]     word8;

  if (HAS4) begin : g_four
    logic [15:0][7:0]          source4;
    logic [15:0][7:0]          pred4;
    logic [15:0][15:0]         dq4;
    logic [15:0]               sign4;
    logic [2:0][15:0]          step4_next;
    logic [2:0][15:0]          step4;
    logic [3:0][3:0][15:0]     coefficient4;
    logic [3:0][3:0][17:0]     rows4_next;
    logic [3:0][3:0][17:0]     rows4;
    logic [3:0][3:0][19:0]     columns4_next;
    logic [3:0][3:0][13:0]     residual4;
    logic [3:0][3:0][7:0]      recon4;
    logic [15:0][8:0]          difference4;
    logic [21:0]               ssd4_sum;

    for (genvar c = 0; c < 3; c++) begin : g_step
      logic [14:0] mf_unused;
      logic [14:0] ssd_unused;
      logic [5:0]  scale;

      imd_quant_scale u_scale (
        .block8         (1'b0),
        .m              (qp_m),
        .position_class (3'(c)),
        .mf             (mf_unused),
        .level_ssd      (ssd_unused),
        .dequant        (scale)
      );

      assign step4_next[c] = 16'({10'd0, scale} << qp_k);
    end

    // mb_qp holds while the candidate streams, so the steps are taken from it then
    always_ff @(posedge slice_clk) begin
      if (coef_accept && !block8) begin
        step4 <= step4_next;
      end
    end

    // dequantised values of the chosen levels, raster order
    always_comb begin
      for (int v = 0; v < 4; v++) begin
        for (int u = 0; u < 4; u++) begin
          logic [3:0]  p;
          logic [15:0] step;
          p = SCAN4_OF[4 * v + u][3:0];
          step = (v % 2 == 0 && u % 2 == 0) ? step4[0] : (v % 2 == 1 && u % 2 == 1) ? step4[1] : step4[2];
          case (choice[p])
            2'd2: coefficient4[v][u] = dq4[p];
            2'd1: coefficient4[v][u] = sign4[p] ? dq4[p] + step : dq4[p] - step;
            default: coefficient4[v][u] = 16'd0;
          endcase
        end
      end
    end

    // rows in the choice cycle and columns in the next, each pass with transforms of its own so that the
    // choice reaches only the row registers
    for (genvar i = 0; i < 4; i++) begin : g_pass
      logic [3:0][15:0] row_in;
      logic [3:0][17:0] row_out;
      logic [3:0][17:0] column_in;
      logic [3:0][19:0] column_out;

      for (genvar j = 0; j < 4; j++) begin : g_pick
        assign row_in[j] = coefficient4[i][j];
        assign column_in[j] = rows4[j][i];
        assign rows4_next[i][j] = row_out[j];
        assign columns4_next[j][i] = column_out[j];
      end

      imd_idct4 #(.IN(16), .OUT(18)) u_row (
        .x (row_in),
        .y (row_out)
      );

      imd_idct4 #(.IN(18), .OUT(20)) u_column (
        .x (column_in),
        .y (column_out)
      );
    end

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage4_valid <= 4'd0;
      end else begin
        stage4_valid <= {stage4_valid[2:0], choice_valid && !block8};
      end
    end

    always_ff @(posedge slice_clk) begin
      if (fe4_valid) begin
        source4 <= fe4_source;
        pred4 <= fe4_pred;
      end
      if (coef_accept && !block8) begin
        dq4[coef_position[3:0]] <= coef_dq;
        sign4[coef_position[3:0]] <= coef_sign;
      end
      if (choice_valid && !block8) begin
        rows4 <= rows4_next;
      end
      if (stage4_valid[0]) begin
        for (int v = 0; v < 4; v++) begin
          for (int u = 0; u < 4; u++) begin
            residual4[v][u] <= 14'(($signed(columns4_next[v][u]) + 20'sd32) >>> 6);
          end
        end
      end
      if (stage4_valid[1]) begin
        for (int i = 0; i < 16; i++) begin
          logic signed [14:0] sum;
          logic [7:0]         pixel;
          sum = $signed({7'd0, pred4[i]}) + $signed(residual4[i / 4][i % 4]);
          pixel = (sum < 0) ? 8'd0 : (sum > 15'sd255) ? 8'd255 : sum[7:0];
          recon4[i / 4][i % 4] <= pixel;
          difference4[i] <= $signed({1'b0, source4[i]}) - $signed({1'b0, pixel});
        end
      end
      // squares and their sum in one tree
      if (stage4_valid[2]) begin
        logic [21:0] total;
        total = 22'd0;
        for (int i = 0; i < 16; i++) begin
          total = total + 22'($signed(difference4[i]) * $signed(difference4[i]));
        end
        ssd4_sum <= total;
      end
    end

    assign ssd4_total = ssd4_sum;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        edge4_right[i] = recon4[i][3];
        edge4_bottom[i] = recon4[3][i];
      end
      word4 = word_select[0] ? {recon4[3], recon4[2]} : {recon4[1], recon4[0]};
    end
  end else begin : g_no_four
    assign stage4_valid = 4'd0;
    assign ssd4_total = 22'd0;
    assign edge4_right = '0;
    assign edge4_bottom = '0;
    assign word4 = 64'd0;
  end

  if (HAS8) begin : g_eight
    logic [7:0][7:0][18:0]   buffer8;
    logic [2:0]              row8;
    logic [2:0]              row8_written;
    logic [7:0][15:0]        dequant8;
    logic [7:0][15:0]        dequant8_next;
    logic [7:0][18:0]        rows8_next;
    logic [2:0]              column8;
    logic [7:0][18:0]        column8_in;
    logic [7:0][21:0]        column8_out;
    logic [7:0][8:0]         difference8;
    logic [18:0]             row8_ssd;
    logic [3:0]              rows_replayed;
    logic                    ssd8_done;
    logic [21:0]             ssd8;
    logic [7:0][7:0]         right8;
    logic [7:0][7:0]         bottom8;
    logic [5:0][5:0]         scale8;

    for (genvar c = 0; c < 6; c++) begin : g_scale
      logic [14:0] mf_unused;
      logic [14:0] ssd_unused;

      imd_quant_scale u_scale (
        .block8         (1'b1),
        .m              (qp_m),
        .position_class (3'(c)),
        .mf             (mf_unused),
        .level_ssd      (ssd_unused),
        .dequant        (scale8[c])
      );
    end

    // levels of one raster row, dequantised
    always_comb begin
      for (int u = 0; u < 8; u++) begin
        logic [5:0]  p;
        logic [11:0] magnitude;
        logic signed [12:0] level;
        logic [2:0]  position_class;
        logic signed [19:0] product;
        p = SCAN8_OF[8 * row8 + u];
        case (choice[p])
          2'd2: magnitude = q_store[p];
          2'd1: magnitude = q_store[p] - 12'd1;
          default: magnitude = 12'd0;
        endcase
        level = sign_store[p] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
        if (row8[1:0] == 2'd0 && u % 4 == 0) begin
          position_class = 3'd0;
        end else if (row8[0] && u % 2 == 1) begin
          position_class = 3'd1;
        end else if (row8[1:0] == 2'd2 && u % 4 == 2) begin
          position_class = 3'd2;
        end else if ((row8[1:0] == 2'd0 && u % 2 == 1) || (row8[0] && u % 4 == 0)) begin
          position_class = 3'd3;
        end else if ((row8[1:0] == 2'd0 && u % 4 == 2) || (row8[1:0] == 2'd2 && u % 4 == 0)) begin
          position_class = 3'd4;
        end else begin
          position_class = 3'd5;
        end
        product = 20'(level) * $signed({1'b0, scale8[position_class]});
        if (qp_k >= 4'd2) begin
          dequant8_next[u] = 16'(product <<< (qp_k - 4'd2));
        end else if (qp_k == 4'd1) begin
          dequant8_next[u] = 16'((product + 20'sd1) >>> 1);
        end else begin
          dequant8_next[u] = 16'((product + 20'sd2) >>> 2);
        end
      end
    end

    // the row and column passes never overlap, so they share one transform
    logic [7:0][18:0] pass8_in;
    (* keep *) logic  columns8_select;

    for (genvar v = 0; v < 8; v++) begin : g_pick
      assign column8_in[v] = buffer8[v][0];
      assign pass8_in[v] = columns8_select ? column8_in[v] : 19'($signed(dequant8[v]));
      assign rows8_next[v] = column8_out[v][18:0];
    end

    imd_idct8 #(.IN(19), .OUT(22)) u_pass (
      .x (pass8_in),
      .y (column8_out)
    );

    // copy of columns8_busy for the transform input, apart from the buffer enables
    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        columns8_select <= 1'b0;
      end else if (row8_valid && row8_written == 3'd7) begin
        columns8_select <= 1'b1;
      end else if (columns8_busy && column8 == 3'd7) begin
        columns8_select <= 1'b0;
      end
    end

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        rows8_busy <= 1'b0;
        row8_valid <= 1'b0;
        columns8_busy <= 1'b0;
        row8 <= 3'd0;
        column8 <= 3'd0;
        lane_replay <= 1'b0;
        replay_valid <= 3'd0;
        replay_wait <= 1'b0;
        rows_replayed <= 4'd0;
        ssd8_done <= 1'b0;
      end else begin
        lane_replay <= 1'b0;
        row8_valid <= rows8_busy;
        if (choice_valid && block8) begin
          rows8_busy <= 1'b1;
          row8 <= 3'd0;
          replay_wait <= 1'b1;
          rows_replayed <= 4'd0;
        end else if (rows8_busy) begin
          row8 <= row8 + 3'd1;
          if (row8 == 3'd7) begin
            rows8_busy <= 1'b0;
          end
        end
        if (row8_valid && row8_written == 3'd7) begin
          columns8_busy <= 1'b1;
          column8 <= 3'd0;
        end else if (columns8_busy) begin
          column8 <= column8 + 3'd1;
          if (column8 == 3'd7) begin
            columns8_busy <= 1'b0;
          end
        end
        // ask for the replay two cycles into the column pass, because its first row comes six or more cycles later
        if (columns8_busy && column8 == 3'd1) begin
          lane_replay <= 1'b1;
        end
        replay_valid <= {replay_valid[1:0], fe8_valid && fe8_replay && replay_wait};
        ssd8_done <= replay_valid[1] && rows_replayed == 4'd7;
        if (replay_valid[1]) begin
          rows_replayed <= rows_replayed + 4'd1;
        end
        if (fe8_valid && fe8_replay && replay_wait && fe8_row == 3'd7) begin
          replay_wait <= 1'b0;
        end
      end
    end

    always_ff @(posedge slice_clk) begin
      if (rows8_busy) begin
        dequant8 <= dequant8_next;
        row8_written <= row8;
      end
      // rows enter at row 7 and move up, so that row r ends in row r after the eighth
      if (row8_valid) begin
        for (int v = 0; v < 7; v++) begin
          buffer8[v] <= buffer8[v + 1];
        end
        buffer8[7] <= rows8_next;
      end
      // the column pass shifts the block left, takes column 0 and puts its result into column 7
      if (columns8_busy) begin
        for (int v = 0; v < 8; v++) begin
          for (int u = 0; u < 7; u++) begin
            buffer8[v][u] <= buffer8[v][u + 1];
          end
          buffer8[v][7] <= 19'(($signed(column8_out[v]) + 22'sd32) >>> 6);
        end
      end
      // replayed rows come in order, so they take row 0 and leave their pixels in row 7 the same way
      if (fe8_valid && fe8_replay && replay_wait) begin
        for (int v = 0; v < 7; v++) begin
          buffer8[v] <= buffer8[v + 1];
        end
        for (int u = 0; u < 8; u++) begin
          logic signed [19:0] sum;
          logic [7:0]         pixel;
          sum = $signed({12'd0, fe8_pred[u]}) + 20'($signed(buffer8[0][u]));
          pixel = (sum < 0) ? 8'd0 : (sum > 20'sd255) ? 8'd255 : sum[7:0];
          buffer8[7][u] <= {11'd0, pixel};
          difference8[u] <= $signed({1'b0, fe8_source[u]}) - $signed({1'b0, pixel});
          if (u == 7) begin
            right8[fe8_row] <= pixel;
          end
          if (fe8_row == 3'd7) begin
            bottom8[u] <= pixel;
          end
        end
      end
      if (replay_valid[0]) begin
        logic [18:0] total;
        total = 19'd0;
        for (int u = 0; u < 8; u++) begin
          total = total + 19'($signed(difference8[u]) * $signed(difference8[u]));
        end
        row8_ssd <= total;
      end
      if (replay_valid[1]) begin
        ssd8 <= ((rows_replayed == 4'd0) ? 22'd0 : ssd8) + 22'(row8_ssd);
      end
    end

    always_comb begin
      ssd8_total = ssd8;
      edge8_right = right8;
      edge8_bottom = bottom8;
      for (int u = 0; u < 8; u++) begin
        word8[8 * u +: 8] = buffer8[word_select][u][7:0];
      end
    end

    assign ssd8_event = ssd8_done;
  end else begin : g_no_eight
    assign rows8_busy = 1'b0;
    assign row8_valid = 1'b0;
    assign columns8_busy = 1'b0;
    assign replay_valid = 3'd0;
    assign replay_wait = 1'b0;
    assign lane_replay = 1'b0;
    assign ssd8_total = 22'd0;
    assign ssd8_event = 1'b0;
    assign edge8_right = '0;
    assign edge8_bottom = '0;
    assign word8 = 64'd0;
  end

  assign ssd_event = stage4_valid[3] || ssd8_event;
  assign ssd_value = stage4_valid[3] ? ssd4_total : ssd8_total;
  assign edge_right = block8 ? edge8_right : {32'd0, edge4_right};
  assign edge_bottom = block8 ? edge8_bottom : {32'd0, edge4_bottom};
  // the write of a winner can outlast the next candidate's lane_start, so the word follows the memory written
  assign word = word_path ? word8 : word4;

  assign active = fe4_valid || fe8_valid || lane_start || coef_accept || choice_valid || ctx_done || lane_release
                  || |stage4_valid || rows8_busy || row8_valid || columns8_busy || |replay_valid || lane_replay
                  || lane_done || (ssd_ready && ctx_ready && !done_sent);

endmodule
