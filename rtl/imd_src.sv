module imd_src (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         src_valid,
  input  logic         src_first,
  input  logic [63:0]  src_data,
  output logic         src_ready,
  input  logic         enable,
  output logic         src_partial,
  output logic [1:0]   partial_banks,
  output logic         src_resync,
  output logic         record_accepted,
  output logic         record_bank,
  output logic         rec_valid,
  output logic         rec_kind,
  output logic         rec_slice_start,
  output logic         rec_bank,
  output logic [5:0]   rec_slice_qp,
  output logic         rec_states,
  output logic         rec_states_only,
  output logic [3:0]   rec_avail,
  output logic [6:0]   rec_mb_x,
  output logic [7:0]   rec_mb_y,
  output logic [191:0] rec_cand4,
  output logic [31:0]  rec_cand8,
  input  logic         rec_release,
  input  logic         src_read,
  input  logic [4:0]  src_read_index,
  output logic [63:0]  src_read_data
);

  localparam logic [3:0] EMPTY = 4'd15;
  localparam logic [3:0] DC = 4'd2;

  // input side framing
  logic       take;
  logic [5:0] input_left;
  logic [5:0] input_left_next;

  assign take = src_valid & src_ready;

  always_comb begin
    input_left_next = input_left;
    if (take && src_first) begin
      input_left_next = !src_data[0] ? 6'd36 : src_data[3] ? 6'd15 : 6'd5;
    end else if (take && input_left != 6'd0) begin
      input_left_next = input_left - 6'd1;
    end
  end

  // two-entry beat buffer
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        head_slot;
  logic        tail_slot;
  logic [64:0] entry [2];
  logic        pop;
  logic [63:0] head_data;
  logic        head_first;

  assign head_data = entry[head_slot][63:0];
  assign head_first = entry[head_slot][64];
  assign fill_next = fill + {1'b0, take} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (take) begin
      entry[tail_slot] <= {src_first, src_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      head_slot <= 1'b0;
      tail_slot <= 1'b0;
      input_left <= '0;
      src_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      head_slot <= head_slot ^ pop;
      tail_slot <= tail_slot ^ take;
      input_left <= input_left_next;
      src_ready <= (fill_next != 2'd2) & ((input_left_next != 6'd0) | enable);
    end
  end

  // receive slot
  logic        receiving;
  logic        receive_full;
  logic        receive_half;
  logic [5:0]  beat_index;
  logic        receive_kind;
  logic        receive_slice_start;
  logic        receive_bank;
  logic [5:0]  receive_slice_qp;
  logic        receive_states;
  logic        receive_states_only;
  logic [3:0]  receive_avail;
  logic [6:0]  receive_mb_x;
  logic [7:0]  receive_mb_y;
  logic [3:0]  receive_slot0 [16];
  logic [3:0]  receive_slot1 [16];
  logic [3:0]  receive_slot2 [16];
  logic [31:0] receive_cand8;
  logic        current_half;
  logic        transfer;
  logic        writes_buffer;
  logic        last_beat;
  logic        take_header;
  logic        start_record;

  assign writes_buffer = receiving & ~head_first & (receive_kind | (beat_index >= 6'd5));
  assign last_beat = receiving & ~head_first & (beat_index == (!receive_kind ? 6'd36 : receive_states ? 6'd15 : 6'd5));
  assign pop = (fill != 2'd0) & (head_first ? ~receive_full : ~(writes_buffer & src_read));
  assign take_header = pop & head_first;
  assign start_record = take_header & (head_data[1] | ~src_resync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      receive_full <= 1'b0;
      receive_half <= 1'b0;
      beat_index <= '0;
      src_resync <= 1'b1;
      record_accepted <= 1'b0;
      record_bank <= 1'b0;
    end else begin
      record_accepted <= 1'b0;
      if (take_header) begin
        receiving <= start_record;
        beat_index <= 6'd1;
      end else if (pop && last_beat) begin
        receiving <= 1'b0;
        receive_full <= 1'b1;
        receive_half <= ~receive_half;
        record_accepted <= 1'b1;
        record_bank <= receive_bank;
        if (receive_slice_start) begin
          src_resync <= 1'b0;
        end
      end else if (pop && receiving) begin
        beat_index <= beat_index + 6'd1;
      end
      if (transfer) begin
        receive_full <= 1'b0;
      end
    end
  end

  assign src_partial = (input_left != 6'd0) | (fill != 2'd0) | receiving;

  // banks of partly received records, from the header beat at the port until the record is accepted or discarded
  logic header_bank;

  always_ff @(posedge clk) begin
    if (take && src_first) begin
      header_bank <= src_data[2];
    end
  end

  assign partial_banks[0] = ((input_left != 6'd0) & ~header_bank) | (receiving & ~receive_bank);
  assign partial_banks[1] = ((input_left != 6'd0) & header_bank) | (receiving & receive_bank);

  // header fields
  logic header_clock;

  imd_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (start_record),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    receive_kind <= head_data[0];
    receive_slice_start <= head_data[1];
    receive_bank <= head_data[2];
    receive_slice_qp <= (head_data[29:24] > 6'd51) ? 6'd51 : head_data[29:24];
    receive_states <= head_data[0] & head_data[3];
    receive_states_only <= head_data[0] & head_data[3] & head_data[30];
    receive_avail <= head_data[7:4];
    receive_mb_x <= head_data[14:8];
    receive_mb_y <= head_data[23:16];
  end

  // candidate masking
  logic [3:0] slot_clock;
  logic [3:0] candidate_beat;
  logic [3:0] masked4 [16];
  logic [3:0] masked8 [4];
  logic [3:0] raw8 [4];
  logic [31:0] receive_cand8_next;

  assign candidate_beat[0] = pop & receiving & ~head_first & ~receive_kind & (beat_index == 6'd1);
  assign candidate_beat[1] = pop & receiving & ~head_first & ~receive_kind & (beat_index == 6'd2);
  assign candidate_beat[2] = pop & receiving & ~head_first & ~receive_kind & (beat_index == 6'd3);
  assign candidate_beat[3] = pop & receiving & ~head_first & ~receive_kind & (beat_index == 6'd4);

  function automatic logic legal(input logic [3:0] code, input logic left, input logic above, input logic corner);
    case (code)
      4'd0, 4'd3, 4'd7: legal = above;
      4'd1, 4'd8: legal = left;
      4'd2: legal = 1'b1;
      4'd4, 4'd5, 4'd6: legal = above & left & corner;
      default: legal = 1'b0;
    endcase
  endfunction

  for (genvar block = 0; block < 16; block++) begin : g_mask4
    localparam int X = (block & 1) | ((block >> 1) & 2);
    localparam int Y = ((block >> 1) & 1) | ((block >> 2) & 2);
    logic [3:0] code;
    logic       left;
    logic       above;
    logic       corner;
    logic       repeated;

    assign code = head_data[4*block+3:4*block];
    assign left = (X > 0) | receive_avail[0];
    assign above = (Y > 0) | receive_avail[1];
    assign corner = (X > 0 && Y > 0) ? 1'b1 :
                    (Y > 0) ? receive_avail[0] :
                    (X > 0) ? receive_avail[1] : receive_avail[3];
    assign repeated = (beat_index != 6'd1 && code == receive_slot0[block])
                    | (beat_index == 6'd3 && code == receive_slot1[block]);
    assign masked4[block] = (legal(code, left, above, corner) && !repeated) ? code : EMPTY;
  end

  for (genvar block = 0; block < 4; block++) begin : g_mask8
    localparam int X = block & 1;
    localparam int Y = block >> 1;
    logic [3:0] code;
    logic       left;
    logic       above;
    logic       corner;

    assign code = head_data[8*block+3:8*block];
    assign raw8[block] = head_data[8*block+7:8*block+4];
    assign left = (X > 0) | receive_avail[0];
    assign above = (Y > 0) | receive_avail[1];
    assign corner = (X > 0 && Y > 0) ? 1'b1 :
                    (Y > 0) ? receive_avail[0] :
                    (X > 0) ? receive_avail[1] : receive_avail[3];
    assign masked8[block] = legal(code, left, above, corner) ? code : EMPTY;
    assign receive_cand8_next[8*block+3:8*block] = masked8[block];
    assign receive_cand8_next[8*block+7:8*block+4] =
      (legal(raw8[block], left, above, corner) && raw8[block] != code) ? raw8[block] : EMPTY;
  end

  for (genvar group = 0; group < 4; group++) begin : g_slot_gate
    imd_clock_gate u_gate (
      .clk       (clk),
      .enable    (candidate_beat[group]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[group])
    );
  end

  always_ff @(posedge slot_clock[0]) begin
    receive_slot0 <= masked4;
  end

  always_ff @(posedge slot_clock[1]) begin
    receive_slot1 <= masked4;
  end

  always_ff @(posedge slot_clock[2]) begin
    receive_slot2 <= masked4;
  end

  always_ff @(posedge slot_clock[3]) begin
    receive_cand8 <= receive_cand8_next;
  end

  // current record
  logic         current_clock;
  logic [191:0] current_cand4;
  logic [31:0]  current_cand8;

  assign transfer = receive_full & ~rec_valid;

  for (genvar block = 0; block < 16; block++) begin : g_fallback4
    logic none;

    assign none = (receive_slot0[block] == EMPTY) & (receive_slot1[block] == EMPTY) & (receive_slot2[block] == EMPTY);
    assign current_cand4[12*block+3:12*block] = none ? DC : receive_slot0[block];
    assign current_cand4[12*block+7:12*block+4] = receive_slot1[block];
    assign current_cand4[12*block+11:12*block+8] = receive_slot2[block];
  end

  for (genvar block = 0; block < 4; block++) begin : g_fallback8
    logic none;

    assign none = (receive_cand8[8*block+3:8*block] == EMPTY) & (receive_cand8[8*block+7:8*block+4] == EMPTY);
    assign current_cand8[8*block+3:8*block] = none ? DC : receive_cand8[8*block+3:8*block];
    assign current_cand8[8*block+7:8*block+4] = receive_cand8[8*block+7:8*block+4];
  end

  imd_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  always_ff @(posedge current_clock) begin
    rec_kind <= receive_kind;
    rec_slice_start <= receive_slice_start;
    rec_bank <= receive_bank;
    rec_slice_qp <= receive_slice_qp;
    rec_states <= receive_states;
    rec_states_only <= receive_states_only;
    rec_avail <= receive_avail;
    rec_mb_x <= receive_mb_x;
    rec_mb_y <= receive_mb_y;
    rec_cand4 <= current_cand4;
    rec_cand8 <= current_cand8;
    current_half <= ~receive_half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (transfer) begin
      rec_valid <= 1'b1;
    end else if (rec_release) begin
      rec_valid <= 1'b0;
    end
  end

  // source buffer
  logic       buffer_write;
  logic [4:0] write_index;

  assign buffer_write = pop & writes_buffer;
  assign write_index = receive_kind ? 5'(beat_index - 6'd1) : 5'(beat_index - 6'd5);

  imd_sram_64x64 u_src_buf (
    .clk        (clk),
    .scan_en    (scan_en),
    .request    (src_read | buffer_write),
    .write      (~src_read),
    .address    (src_read ? {current_half, src_read_index} : {receive_half, write_index}),
    .write_data (head_data),
    .write_mask ('1),
    .read_data  (src_read_data)
  );

endmodule
