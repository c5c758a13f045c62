module imd_recon #(
  parameter int COEF_LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [5:0]                         mb_qp,

  input  logic [COEF_LANES-1:0]              fe4_valid,
  input  logic [15:0][7:0]                   fe4_source,
  input  logic [15:0][7:0]                   fe4_pred,
  input  logic [COEF_LANES-1:0]              fe8_valid,
  input  logic                               fe8_replay,
  input  logic [2:0]                         fe8_row,
  input  logic [7:0][7:0]                    fe8_source,
  input  logic [7:0][7:0]                    fe8_pred,
  input  logic [COEF_LANES-1:0]              lane_start,
  input  logic [COEF_LANES-1:0]              lane_path,

  input  logic [COEF_LANES-1:0]              coef_valid,
  input  logic [COEF_LANES-1:0]              coef_ready,
  input  logic [COEF_LANES-1:0][5:0]         coef_position,
  input  logic [COEF_LANES-1:0]              coef_sign,
  input  logic [COEF_LANES-1:0][15:0]        coef_dq,

  input  logic [COEF_LANES-1:0]              choice_valid,
  input  logic [COEF_LANES-1:0][63:0][1:0]   choice,
  input  logic [COEF_LANES-1:0][63:0][11:0]  lane_q,
  input  logic [COEF_LANES-1:0][63:0]        lane_sign,
  input  logic [COEF_LANES-1:0]              lane_ctx_valid,
  input  logic [COEF_LANES-1:0]              lane_release,

  output logic [COEF_LANES-1:0]              lane_replay,
  output logic [COEF_LANES-1:0]              lane_done,
  output logic [COEF_LANES-1:0][21:0]        lane_ssd,
  output logic [COEF_LANES-1:0][7:0][7:0]    lane_edge_right,
  output logic [COEF_LANES-1:0][7:0][7:0]    lane_edge_bottom,

  input  logic                               win_valid,
  input  logic [2:0]                         win_lane,
  input  logic                               win_path,
  input  logic [3:0]                         win_block,
  input  logic                               win_mb_half,
  input  logic                               recon_read,
  input  logic                               recon_read_path,
  input  logic [5:0]                         recon_read_address,
  output logic [63:0]                        recon_read_data
);

  logic [COEF_LANES-1:0][2:0]  word_select;
  logic [COEF_LANES-1:0]       word_path;
  logic [COEF_LANES-1:0][63:0] word;

  for (genvar l = 0; l < COEF_LANES; l++) begin : g_slice
    localparam bit BUILT = COEF_LANES == 3 || l <= 4;
    localparam bit HAS4 = COEF_LANES == 3 || l < 3;
    localparam bit HAS8 = COEF_LANES == 3 ? l < 2 : l >= 3;

    if (BUILT) begin : g_built
      imd_recon_slice #(.HAS4(HAS4), .HAS8(HAS8)) u_slice (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .mb_qp         (mb_qp),
        .fe4_valid     (fe4_valid[l]),
        .fe4_source    (fe4_source),
        .fe4_pred      (fe4_pred),
        .fe8_valid     (fe8_valid[l]),
        .fe8_replay    (fe8_replay),
        .fe8_row       (fe8_row),
        .fe8_source    (fe8_source),
        .fe8_pred      (fe8_pred),
        .lane_start    (lane_start[l]),
        .lane_path     (lane_path[l]),
        .coef_accept   (coef_valid[l] && coef_ready[l]),
        .coef_position (coef_position[l]),
        .coef_sign     (coef_sign[l]),
        .coef_dq       (coef_dq[l]),
        .choice_valid  (choice_valid[l]),
        .choice        (choice[l]),
        .q_store       (lane_q[l]),
        .sign_store    (lane_sign[l]),
        .ctx_done      (lane_ctx_valid[l]),
        .lane_release  (lane_release[l]),
        .lane_replay   (lane_replay[l]),
        .lane_done     (lane_done[l]),
        .ssd           (lane_ssd[l]),
        .edge_right    (lane_edge_right[l]),
        .edge_bottom   (lane_edge_bottom[l]),
        .word_select   (word_select[l]),
        .word_path     (word_path[l]),
        .word          (word[l])
      );
    end else begin : g_idle
      assign lane_replay[l] = 1'b0;
      assign lane_done[l] = 1'b0;
      assign lane_ssd[l] = '0;
      assign lane_edge_right[l] = '0;
      assign lane_edge_bottom[l] = '0;
      assign word[l] = '0;
    end
  end

  // winner writes, a word a cycle, after any read
  logic [1:0]      write_busy;
  logic [1:0][2:0] write_lane;
  logic [1:0][4:0] write_base;
  logic [1:0][2:0] write_count;
  logic [1:0][2:0] write_final;
  logic [1:0]      read_here;
  logic [1:0]      write_now;
  logic [1:0]      request;
  logic [1:0][5:0] address;
  logic [1:0][63:0] write_data;
  logic [1:0][63:0] read_data;

  assign write_final[0] = 3'd1;
  assign write_final[1] = 3'd7;

  always_comb begin
    for (int l = 0; l < COEF_LANES; l++) begin
      word_path[l] = write_busy[1] && write_lane[1] == 3'(l);
      word_select[l] = word_path[l] ? write_count[1] : write_count[0];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_path
    assign read_here[p] = recon_read && recon_read_path == p[0];
    assign write_now[p] = write_busy[p] && !read_here[p];
    assign request[p] = read_here[p] || write_now[p];
    if (p == 0) begin : g_data4
      assign write_data[p] = word[write_lane[p]];
    end else begin : g_data8
      // an 8x8 winner always comes from a lane with an 8x8 slice, so only those lanes enter the
      // multiplexer, which leaves it out entirely when there is one such lane
      localparam int FIRST8 = COEF_LANES == 3 ? 0 : 3;
      localparam int LAST8 = COEF_LANES == 3 ? 1 : (COEF_LANES > 4 ? 4 : 3);

      always_comb begin
        write_data[p] = word[FIRST8];
        for (int l = FIRST8 + 1; l <= LAST8; l++) begin
          if (write_lane[p] == 3'(l)) begin
            write_data[p] = word[l];
          end
        end
      end
    end

    if (p == 0) begin : g_address4
      assign address[p] = read_here[p] ? recon_read_address : {write_base[p], write_count[p][0]};
    end else begin : g_address8
      assign address[p] = read_here[p] ? recon_read_address : {write_base[p][2:0], write_count[p]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_busy[p] <= 1'b0;
        write_count[p] <= 3'd0;
      end else if (win_valid && win_path == p[0]) begin
        write_busy[p] <= 1'b1;
        write_count[p] <= 3'd0;
      end else if (write_now[p]) begin
        write_count[p] <= write_count[p] + 3'd1;
        if (write_count[p] == write_final[p]) begin
          write_busy[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (win_valid && win_path == p[0]) begin
        write_lane[p] <= win_lane;
        write_base[p] <= (p == 0) ? {win_mb_half, win_block} : {2'd0, win_mb_half, win_block[1:0]};
      end
    end
  end

  imd_sram_64x64 u_recon_p4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (request[0]),
    .write      (write_now[0]),
    .address    (address[0]),
    .write_data (write_data[0]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[0])
  );

  imd_sram_64x64 u_recon_p8 (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (request[1]),
    .write      (write_now[1]),
    .address    (address[1]),
    .write_data (write_data[1]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[1])
  );

  // the read data of a path is held by its wrapper, so only the path of the last read is kept
  logic [1:0] read_path_delay;
  logic [1:0] read_delay;
  logic       data_path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 2'd0;
      read_path_delay <= 2'd0;
      data_path <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], recon_read};
      read_path_delay <= {read_path_delay[0], recon_read_path};
      if (read_delay[1]) begin
        data_path <= read_path_delay[1];
      end
    end
  end

  assign recon_read_data = data_path ? read_data[1] : read_data[0];

endmodule
