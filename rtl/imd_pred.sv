module imd_pred (
  input  logic                clk,
  input  logic [3:0]          mb_avail,

  input  logic                p4_load,
  input  logic [3:0]          p4_block,
  input  logic [23:0][7:0]    nbr_p4_top,
  input  logic [15:0][7:0]    nbr_p4_left,
  input  logic [3:0][7:0]     nbr_p4_corner,
  input  logic                p4_generate,
  input  logic [3:0]          p4_mode,
  output logic [15:0][7:0]    p4_pred,

  input  logic                p8_load,
  input  logic [1:0]          p8_block,
  input  logic [23:0][7:0]    nbr_p8_top,
  input  logic [15:0][7:0]    nbr_p8_left,
  input  logic [1:0][7:0]     nbr_p8_corner,
  input  logic                p8_start,
  input  logic [3:0]          p8_mode,
  input  logic                p8_generate,
  output logic [7:0][7:0]     p8_pred
);

  // 4x4 blocks whose above-right block inside the macroblock is already coded
  localparam logic [15:0] INNER_ABOVE_RIGHT = 16'h5744;

  function automatic logic [7:0] average_of_two(input logic [7:0] a, input logic [7:0] b);
    return 8'(({1'b0, a} + {1'b0, b} + 9'd1) >> 1);
  endfunction

  function automatic logic [7:0] average_of_three(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    return 8'(({2'b0, a} + {1'b0, b, 1'b0} + {2'b0, c} + 10'd2) >> 2);
  endfunction

  logic       left_avail;
  logic       above_avail;
  logic       above_right_avail;
  logic       above_left_avail;

  assign left_avail = mb_avail[0];
  assign above_avail = mb_avail[1];
  assign above_right_avail = mb_avail[2];
  assign above_left_avail = mb_avail[3];

  // 4x4 neighbour selection
  logic [1:0]       p4_x;
  logic [1:0]       p4_y;
  logic             p4_left_ok;
  logic             p4_top_ok;
  logic             p4_top_right_ok;
  logic [7:0][7:0]  p4_top;
  logic [3:0][7:0]  p4_left;
  logic [12:0][7:0] p4_edges_next;
  logic [10:0]      p4_top_sum;
  logic [10:0]      p4_left_sum;
  logic [7:0]       p4_dc_next;

  assign p4_x = {p4_block[2], p4_block[0]};
  assign p4_y = {p4_block[3], p4_block[1]};
  assign p4_left_ok = p4_x != 2'd0 || left_avail;
  assign p4_top_ok = p4_y != 2'd0 || above_avail;

  always_comb begin
    p4_top_right_ok = INNER_ABOVE_RIGHT[p4_block];
    if (p4_block == 4'd0 || p4_block == 4'd1 || p4_block == 4'd4) begin
      p4_top_right_ok = above_avail;
    end
    if (p4_block == 4'd5) begin
      p4_top_right_ok = above_right_avail;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      p4_top[i] = nbr_p4_top[4 * p4_x + i];
      p4_left[i] = nbr_p4_left[4 * p4_y + i];
    end
    for (int i = 4; i < 8; i++) begin
      p4_top[i] = p4_top_right_ok ? nbr_p4_top[4 * p4_x + i] : nbr_p4_top[4 * p4_x + 3];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      p4_edges_next[3 - i] = p4_left[i];
    end
    p4_edges_next[4] = nbr_p4_corner[p4_y];
    for (int i = 0; i < 8; i++) begin
      p4_edges_next[5 + i] = p4_top[i];
    end
  end

  // 4x4 dc
  always_comb begin
    p4_top_sum = '0;
    p4_left_sum = '0;
    for (int i = 0; i < 4; i++) begin
      p4_top_sum = p4_top_sum + 11'(p4_top[i]);
      p4_left_sum = p4_left_sum + 11'(p4_left[i]);
    end
    if (p4_top_ok && p4_left_ok) begin
      p4_dc_next = 8'((p4_top_sum + p4_left_sum + 11'd4) >> 3);
    end else if (p4_top_ok) begin
      p4_dc_next = 8'((p4_top_sum + 11'd2) >> 2);
    end else if (p4_left_ok) begin
      p4_dc_next = 8'((p4_left_sum + 11'd2) >> 2);
    end else begin
      p4_dc_next = 8'd128;
    end
  end

  logic [12:0][7:0] p4_edges;
  logic [7:0]       p4_dc;

  always_ff @(posedge clk) begin
    if (p4_load) begin
      p4_edges <= p4_edges_next;
      p4_dc <= p4_dc_next;
    end
  end

  // 4x4 prediction
  logic [11:0][7:0] p4_average2;
  logic [12:0][7:0] p4_average3;
  logic [15:0][7:0] p4_pred_next;

  for (genvar y = 0; y < 4; y++) begin : g_p4_row
    for (genvar x = 0; x < 4; x++) begin : g_p4_column
      imd_pred_pixel #(
        .COLUMN (x),
        .ROW    (y)
      ) u_pixel (
        .mode     (p4_mode),
        .samples  ({p4_average3, p4_average2, p4_edges}),
        .dc       (p4_dc),
        .pixel    (p4_pred_next[4 * y + x])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (p4_generate) begin
      p4_pred <= p4_pred_next;
    end
  end

  // 8x8 neighbour selection
  logic             p8_x;
  logic             p8_y;
  logic             p8_left_ok_next;
  logic             p8_top_ok_next;
  logic             p8_corner_ok;
  logic             p8_top_right_ok;
  logic [15:0][7:0] p8_top;
  logic [7:0][7:0]  p8_left;
  logic [7:0]       p8_corner;

  assign p8_x = p8_block[0];
  assign p8_y = p8_block[1];
  assign p8_left_ok_next = p8_x || left_avail;
  assign p8_top_ok_next = p8_y || above_avail;

  always_comb begin
    case (p8_block)
      2'd0: p8_corner_ok = above_left_avail;
      2'd1: p8_corner_ok = above_avail;
      2'd2: p8_corner_ok = left_avail;
      default: p8_corner_ok = 1'b1;
    endcase
    case (p8_block)
      2'd0: p8_top_right_ok = above_avail;
      2'd1: p8_top_right_ok = above_right_avail;
      2'd2: p8_top_right_ok = 1'b1;
      default: p8_top_right_ok = 1'b0;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      p8_top[i] = nbr_p8_top[8 * int'(p8_x) + i];
      p8_top[8 + i] = p8_top_right_ok ? nbr_p8_top[8 * int'(p8_x) + 8 + i] : nbr_p8_top[8 * int'(p8_x) + 7];
      p8_left[i] = nbr_p8_left[8 * int'(p8_y) + i];
    end
    p8_corner = nbr_p8_corner[p8_y];
  end

  // 8x8 reference filtering
  logic [24:0][7:0] p8_edges_next;

  always_comb begin
    if (p8_corner_ok) begin
      p8_edges_next[9] = average_of_three(p8_corner, p8_top[0], p8_top[1]);
      p8_edges_next[7] = average_of_three(p8_corner, p8_left[0], p8_left[1]);
    end else begin
      p8_edges_next[9] = average_of_three(p8_top[0], p8_top[0], p8_top[1]);
      p8_edges_next[7] = average_of_three(p8_left[0], p8_left[0], p8_left[1]);
    end
    for (int i = 1; i < 15; i++) begin
      p8_edges_next[9 + i] = average_of_three(p8_top[i - 1], p8_top[i], p8_top[i + 1]);
    end
    p8_edges_next[24] = average_of_three(p8_top[14], p8_top[15], p8_top[15]);
    for (int i = 1; i < 7; i++) begin
      p8_edges_next[7 - i] = average_of_three(p8_left[i - 1], p8_left[i], p8_left[i + 1]);
    end
    p8_edges_next[0] = average_of_three(p8_left[6], p8_left[7], p8_left[7]);

    if (p8_top_ok_next && p8_left_ok_next) begin
      p8_edges_next[8] = average_of_three(p8_top[0], p8_corner, p8_left[0]);
    end else if (p8_top_ok_next) begin
      p8_edges_next[8] = average_of_three(p8_corner, p8_corner, p8_top[0]);
    end else if (p8_left_ok_next) begin
      p8_edges_next[8] = average_of_three(p8_corner, p8_corner, p8_left[0]);
    end else begin
      p8_edges_next[8] = p8_corner;
    end
  end

  logic [24:0][7:0] p8_edges;
  logic             p8_left_ok;
  logic             p8_top_ok;

  always_ff @(posedge clk) begin
    if (p8_load) begin
      p8_edges <= p8_edges_next;
      p8_left_ok <= p8_left_ok_next;
      p8_top_ok <= p8_top_ok_next;
    end
  end

  // 8x8 dc, ready one cycle after the load
  logic [11:0] p8_top_sum;
  logic [11:0] p8_left_sum;
  logic [7:0]  p8_dc_next;
  logic [7:0]  p8_dc;

  always_comb begin
    p8_top_sum = '0;
    p8_left_sum = '0;
    for (int i = 0; i < 8; i++) begin
      p8_top_sum = p8_top_sum + 12'(p8_edges[9 + i]);
      p8_left_sum = p8_left_sum + 12'(p8_edges[7 - i]);
    end
    if (p8_top_ok && p8_left_ok) begin
      p8_dc_next = 8'((p8_top_sum + p8_left_sum + 12'd8) >> 4);
    end else if (p8_top_ok) begin
      p8_dc_next = 8'((p8_top_sum + 12'd4) >> 3);
    end else if (p8_left_ok) begin
      p8_dc_next = 8'((p8_left_sum + 12'd4) >> 3);
    end else begin
      p8_dc_next = 8'd128;
    end
  end

  always_ff @(posedge clk) begin
    p8_dc <= p8_dc_next;
  end

  // averages shared by both paths
  // the 4x4 edges are placed so that their corner meets the 8x8 corner (index 8), with the end samples repeated
  // beside them. A P4 generate cycle and a P8 start never coincide, because imd_ctrl keeps them apart.
  logic [24:0][7:0] shared_edges;
  logic [23:0][7:0] edge_average2;
  logic [24:0][7:0] edge_average3;

  always_comb begin
    shared_edges = p8_edges;
    if (p4_generate) begin
      shared_edges[3] = p4_edges[0];
      for (int i = 0; i < 13; i++) begin
        shared_edges[4 + i] = p4_edges[i];
      end
      shared_edges[17] = p4_edges[12];
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      edge_average2[i] = average_of_two(shared_edges[i], shared_edges[i + 1]);
    end
    edge_average3[0] = average_of_three(shared_edges[0], shared_edges[0], shared_edges[1]);
    for (int i = 1; i < 24; i++) begin
      edge_average3[i] = average_of_three(shared_edges[i - 1], shared_edges[i], shared_edges[i + 1]);
    end
    edge_average3[24] = average_of_three(shared_edges[23], shared_edges[24], shared_edges[24]);
  end

  assign p4_average2 = edge_average2[15:4];
  assign p4_average3 = edge_average3[16:4];

  // 8x8 prediction

  // every 8x8 mode is a window of 8 samples that moves along a mode-specific sequence by 0, 1 or 2 places a row.
  // the sequence is loaded into a shift register at row 0, so that a row needs only the window and no mux per
  // mode and row. Modes whose window moves right are loaded back to front and read out reversed, and vertical-left
  // and vertical-right interleave their even-row and odd-row samples, read with a stride of 2.
  logic [21:0][7:0] p8_sequence_next;
  logic [21:0][7:0] p8_sequence;
  logic [1:0]       p8_step;
  logic             p8_stride2;
  logic             p8_reversed;
  logic             p8_repeat;
  logic             p8_flat;

  always_comb begin
    int i;
    int z;
    for (int j = 0; j < 22; j++) begin
      p8_sequence_next[j] = '0;
      i = 10 - j / 2;
      z = j - 7;
      case (p8_mode)
        4'd0: if (j < 16) p8_sequence_next[j] = p8_edges[9 + j];

        4'd1: if (j < 8) p8_sequence_next[j] = p8_edges[7 - j];

        4'd3: if (j < 15) p8_sequence_next[j] = edge_average3[10 + j];

        4'd4: if (j < 15) p8_sequence_next[j] = edge_average3[15 - j];

        4'd5: begin
          if (j % 2 == 0) begin
            p8_sequence_next[j] = (i < 3) ? edge_average3[3 + 2 * i] : edge_average2[5 + i];
          end else begin
            p8_sequence_next[j] = (i < 3) ? edge_average3[2 + 2 * i] : edge_average3[5 + i];
          end
        end

        4'd6: begin
          if (z < 0) begin
            p8_sequence_next[j] = edge_average3[7 - z];
          end else if (z % 2 == 0) begin
            p8_sequence_next[j] = edge_average2[7 - z / 2];
          end else begin
            p8_sequence_next[j] = edge_average3[7 - (z - 1) / 2];
          end
        end

        4'd7: begin
          if (j % 2 == 0) begin
            p8_sequence_next[j] = edge_average2[9 + j / 2];
          end else begin
            p8_sequence_next[j] = edge_average3[10 + j / 2];
          end
        end

        4'd8: begin
          if (j > 13) begin
            p8_sequence_next[j] = p8_edges[0];
          end else if (j == 13) begin
            p8_sequence_next[j] = edge_average3[0];
          end else if (j % 2 == 0) begin
            p8_sequence_next[j] = edge_average2[6 - j / 2];
          end else begin
            p8_sequence_next[j] = edge_average3[6 - (j - 1) / 2];
          end
        end

        default: p8_sequence_next[j] = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (p8_start) begin
      p8_sequence <= p8_sequence_next;
      p8_step <= (p8_mode == 4'd6 || p8_mode == 4'd8) ? 2'd2 : ((p8_mode == 4'd0 || p8_mode == 4'd2) ? 2'd0 : 2'd1);
      p8_stride2 <= p8_mode == 4'd5 || p8_mode == 4'd7;
      p8_reversed <= p8_mode == 4'd4 || p8_mode == 4'd5 || p8_mode == 4'd6;
      p8_repeat <= p8_mode == 4'd1;
      p8_flat <= p8_mode == 4'd2;
    end else if (p8_generate) begin
      for (int j = 0; j < 22; j++) begin
        if (p8_step == 2'd2) begin
          p8_sequence[j] <= (j < 20) ? p8_sequence[j + 2] : p8_sequence[j];
        end else if (p8_step == 2'd1) begin
          p8_sequence[j] <= (j < 21) ? p8_sequence[j + 1] : p8_sequence[j];
        end
      end
    end
  end

  // row read-out
  logic [7:0][7:0] p8_window;
  logic [7:0][7:0] p8_pred_next;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      p8_window[x] = p8_stride2 ? p8_sequence[2 * x] : p8_sequence[x];
    end
    for (int x = 0; x < 8; x++) begin
      if (p8_flat) begin
        p8_pred_next[x] = p8_dc;
      end else if (p8_repeat) begin
        p8_pred_next[x] = p8_sequence[0];
      end else begin
        p8_pred_next[x] = p8_reversed ? p8_window[7 - x] : p8_window[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p8_generate) begin
      p8_pred <= p8_pred_next;
    end
  end

endmodule
