module imd_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        out_free,
  input  logic        coef_out_write,
  input  logic [6:0]  coef_out_index,
  input  logic [31:0] coef_out_data,
  input  logic        out_post,
  input  logic [6:0]  out_mb_x,
  input  logic [7:0]  out_mb_y,
  input  logic [5:0]  out_qp,
  input  logic        out_bank,
  input  logic        out_slice_start,
  input  logic        out_t8,
  input  logic [3:0]  out_cbp,
  input  logic [63:0] out_modes,
  output logic        enc_valid,
  output logic [71:0] enc_data,
  input  logic        enc_ready,
  output logic        output_finished,
  output logic        output_bank
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] MODES = 2'd1;
  localparam logic [1:0] LEVELS = 2'd2;

  // macroblock halves
  logic [1:0] half_full;
  logic       write_half;
  logic       read_half;
  logic       release_half;
  logic [1:0] info_clock;
  logic [6:0]  info_mb_x [2];
  logic [7:0]  info_mb_y [2];
  logic [5:0]  info_qp [2];
  logic        info_bank [2];
  logic        info_slice_start [2];
  logic        info_t8 [2];
  logic [3:0]  info_cbp [2];
  logic [63:0] info_modes [2];

  for (genvar half = 0; half < 2; half++) begin : g_info
    imd_clock_gate u_gate (
      .clk       (clk),
      .enable    (out_post & (write_half == 1'(half))),
      .scan_en   (scan_en),
      .gated_clk (info_clock[half])
    );

    logic [91:0] stored;

    always_ff @(posedge info_clock[half]) begin
      stored <= {out_modes, out_cbp, out_t8, out_slice_start, out_bank, out_qp, out_mb_y, out_mb_x};
    end

    assign info_mb_x[half] = stored[6:0];
    assign info_mb_y[half] = stored[14:7];
    assign info_qp[half] = stored[20:15];
    assign info_bank[half] = stored[21];
    assign info_slice_start[half] = stored[22];
    assign info_t8[half] = stored[23];
    assign info_cbp[half] = stored[27:24];
    assign info_modes[half] = stored[91:28];
  end

  logic [1:0] half_full_next;

  always_comb begin
    half_full_next = half_full;
    if (out_post) begin
      half_full_next[write_half] = 1'b1;
    end
    if (release_half) begin
      half_full_next[read_half] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= '0;
      write_half <= 1'b0;
      read_half <= 1'b0;
      out_free <= 1'b1;
    end else begin
      half_full <= half_full_next;
      write_half <= write_half ^ out_post;
      read_half <= read_half ^ release_half;
      out_free <= ~half_full_next[write_half ^ out_post];
    end
  end

  // output stage
  logic        next_valid;
  logic [71:0] next_data;
  logic        next_bank;
  logic        enc_bank;
  logic        next_room;
  logic        next_load;
  logic [71:0] next_value;
  logic        next_value_bank;
  logic        output_load;

  assign next_room = ~next_valid | ~enc_valid;
  assign output_load = next_valid & (~enc_valid | enc_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      enc_valid <= 1'b0;
      enc_data <= '0;
      enc_bank <= 1'b0;
      output_finished <= 1'b0;
      output_bank <= 1'b0;
    end else begin
      next_valid <= next_load | (next_valid & ~output_load);
      enc_valid <= output_load | (enc_valid & ~enc_ready);
      if (output_load) begin
        enc_data <= next_data;
        enc_bank <= next_bank;
      end
      output_finished <= enc_valid & enc_ready & enc_data[69];
      output_bank <= enc_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_data <= next_value;
      next_bank <= next_value_bank;
    end
  end

  // drain sequence
  logic [1:0] step;
  logic [1:0] quadrant;
  logic [3:0] beat;
  logic       odd_word;
  logic [1:0] beats_in_flight;
  logic       read_issue;
  logic       direct_emit;
  logic       arrival;
  logic       draining;
  logic [3:0] cbp;
  logic       last_quadrant;
  logic [1:0] first_quadrant;
  logic [1:0] following_quadrant;

  assign draining = half_full[read_half];
  assign cbp = info_cbp[read_half];

  always_comb begin
    first_quadrant = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (cbp[q]) begin
        first_quadrant = 2'(q);
      end
    end
    following_quadrant = 2'd3;
    last_quadrant = 1'b1;
    for (int q = 3; q >= 0; q--) begin
      if (cbp[q] && 2'(q) > quadrant) begin
        following_quadrant = 2'(q);
        last_quadrant = 1'b0;
      end
    end
  end

  // read return tags
  logic [2:0] tag_valid;
  logic [2:0] tag_odd;
  logic [2:0] tag_last;
  logic [2:0] tag_bank;
  logic [3:0] tag_block [3];
  logic [31:0] low_word;
  logic [31:0] read_data;
  logic [3:0]  issue_block;

  assign arrival = tag_valid[2] & tag_odd[2];
  assign issue_block = info_t8[read_half] ? {2'b00, quadrant} : {quadrant, beat[3:2]};
  assign direct_emit = draining & (step != LEVELS) & next_room & (beats_in_flight == 2'd0);
  assign read_issue = draining & (step == LEVELS) & ~coef_out_write
                    & (odd_word | ({1'b0, beats_in_flight} + {2'b00, next_valid} + {2'b00, enc_valid} < 3'd2));
  assign release_half = (direct_emit & (step == MODES) & (cbp == 4'd0))
                      | (read_issue & odd_word & (beat == 4'd15) & last_quadrant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= HEADER;
      quadrant <= '0;
      beat <= '0;
      odd_word <= 1'b0;
      beats_in_flight <= '0;
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_issue};
      beats_in_flight <= beats_in_flight + {1'b0, read_issue & ~odd_word} - {1'b0, arrival};
      if (direct_emit && step == HEADER) begin
        step <= MODES;
      end else if (direct_emit && step == MODES) begin
        step <= (cbp == 4'd0) ? HEADER : LEVELS;
        quadrant <= first_quadrant;
        beat <= '0;
        odd_word <= 1'b0;
      end else if (read_issue) begin
        odd_word <= ~odd_word;
        if (odd_word) begin
          beat <= beat + 4'd1;
          if (beat == 4'd15) begin
            quadrant <= following_quadrant;
            if (last_quadrant) begin
              step <= HEADER;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_odd <= {tag_odd[1:0], odd_word};
    tag_last <= {tag_last[1:0], (beat == 4'd15) & last_quadrant};
    tag_bank <= {tag_bank[1:0], info_bank[read_half]};
    tag_block[2] <= tag_block[1];
    tag_block[1] <= tag_block[0];
    tag_block[0] <= issue_block;
    if (tag_valid[2] && !tag_odd[2]) begin
      low_word <= read_data;
    end
  end

  // beat assembly
  always_comb begin
    next_value = '0;
    next_value_bank = info_bank[read_half];
    if (arrival) begin
      next_value[71:70] = LEVELS;
      next_value[69] = tag_last[2];
      next_value[67:64] = tag_block[2];
      next_value[63:0] = {read_data, low_word};
      next_value_bank = tag_bank[2];
    end else if (step == HEADER) begin
      next_value[71:70] = HEADER;
      next_value[6:0] = info_mb_x[read_half];
      next_value[15:8] = info_mb_y[read_half];
      next_value[21:16] = info_qp[read_half];
      next_value[27:24] = cbp;
      next_value[28] = info_t8[read_half];
      next_value[29] = info_slice_start[read_half];
    end else begin
      next_value[71:70] = MODES;
      next_value[69] = cbp == 4'd0;
      next_value[63:0] = info_modes[read_half];
    end
  end

  assign next_load = arrival | direct_emit;

  imd_sram_256x32 u_coef_out (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (coef_out_write | read_issue),
    .write      (coef_out_write),
    .address    (coef_out_write ? {write_half, coef_out_index} : {read_half, quadrant, beat, odd_word}),
    .write_data (coef_out_data),
    .write_mask ('1),
    .read_data  (read_data)
  );

endmodule
