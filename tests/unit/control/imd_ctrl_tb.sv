module imd_ctrl_tb #(
  parameter int COEF_LANES = 4
);

  import imd_pred_reference::*;

  localparam int P8_FIRST = (COEF_LANES >= 4) ? 3 : 0;
  localparam int P8_COUNT = (COEF_LANES == 4) ? 1 : 2;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic                   rec_valid = 1'b0;
  logic                   rec_kind = 1'b0;
  logic                   rec_slice_start = 1'b0;
  logic                   rec_bank = 1'b0;
  logic [3:0]             rec_avail = '0;
  logic [6:0]             rec_mb_x = '0;
  logic [7:0]             rec_mb_y = '0;
  logic [191:0]           rec_cand4 = '0;
  logic [31:0]            rec_cand8 = '0;
  logic                   rec_release;
  logic                   src_read;
  logic [4:0]             src_read_index;
  logic [63:0]            src_read_data;
  logic [5:0]             bank0_qp = 6'd20;
  logic [5:0]             bank1_qp = 6'd37;
  logic [16:0]            bank0_lambda = 17'h0c0ee;
  logic [16:0]            bank1_lambda = 17'h1a123;
  logic                   update_finished;
  logic [5:0]             mb_qp;
  logic [16:0]            mb_lambda;
  logic                   mb_start;
  logic                   mb_kind;
  logic                   mb_slice_start;
  logic                   mb_bank;
  logic [3:0]             mb_avail;
  logic [6:0]             mb_x;
  logic [7:0]             mb_y;
  logic                   mb_loaded = 1'b0;
  logic                   update_valid;
  logic [2:0]             update_index;
  logic [63:0]            update_data;
  logic                   blk4_start;
  logic [3:0]             blk4_block;
  logic [11:0]            blk4_modes;
  logic [2:0]             blk4_used;
  logic                   cand8_start;
  logic [2:0]             cand8_lane;
  logic [1:0]             cand8_block;
  logic                   cand8_slot;
  logic [3:0]             cand8_mode;
  logic                   cand8_last;
  logic                   blk_done_p4 = 1'b0;
  logic                   blk_done_p8 = 1'b0;
  logic [COEF_LANES-1:0]  lane_release = '0;
  logic                   out_free = 1'b1;
  logic                   mb_decide;
  logic                   mb_done = 1'b0;
  logic [23:0][7:0]       nbr_p4_top;
  logic [15:0][7:0]       nbr_p4_left;
  logic [3:0][7:0]        nbr_p4_corner;
  logic [23:0][7:0]       nbr_p8_top;
  logic [15:0][7:0]       nbr_p8_left;
  logic [1:0][7:0]        nbr_p8_corner;
  logic [COEF_LANES-1:0]  fe4_valid;
  logic [15:0][7:0]       fe4_source;
  logic [15:0][7:0]       fe4_pred;
  logic [COEF_LANES-1:0]  fe8_valid;
  logic                   fe8_replay;
  logic [2:0]             fe8_row;
  logic [7:0][7:0]        fe8_source;
  logic [7:0][7:0]        fe8_pred;
  logic [COEF_LANES-1:0]  lane_start;
  logic [COEF_LANES-1:0]  lane_path;
  logic [COEF_LANES-1:0]  lane_replay = '0;

  imd_ctrl #(
    .COEF_LANES (COEF_LANES)
  ) dut (.*);

  // source buffer with the wrapper's 3-cycle read latency
  logic [63:0] source_words[32];
  logic        read_stage1;
  logic        read_stage2;
  logic [4:0]  read_index1;
  logic [4:0]  read_index2;

  always_ff @(posedge clk) begin
    read_stage1 <= src_read;
    read_index1 <= src_read_index;
    read_stage2 <= read_stage1;
    read_index2 <= read_index1;
    if (read_stage2) src_read_data <= source_words[read_index2];
  end

  // scheduled responses of imd_decide, the lanes and imd_out
  typedef enum int {
    EVENT_LOADED,
    EVENT_BLOCK4_DONE,
    EVENT_BLOCK8_DONE,
    EVENT_RELEASE,
    EVENT_REPLAY,
    EVENT_MB_DONE,
    EVENT_OUT_FREE
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          argument;
  } event_t;

  // +records=N, +full_lists (every slot legal), +no_link_stalls
  int     records = 12;
  bit     full_lists = 1'b0;
  bit     link_stalls = 1'b1;

  event_t schedule[int][$];
  int     cycle = 0;
  int     errors = 0;

  task automatic post(int when, event_kind_t kind, int argument);
    event_t item;
    item.kind = kind;
    item.argument = argument;
    schedule[when].push_back(item);
  endtask

  task automatic fail(string message);
    errors++;
    if (errors < 30) $display("cycle %0d: %s", cycle, message);
  endtask

  // record under test
  int  record_number = 0;
  bit  record_is_update;
  int  p4_next_block;
  int  p4_ctx_cycle;
  int  p8_ctx_cycle;
  int  p4_done_count;
  int  p8_done_count;
  int  p4_last_slot;
  int  p8_block;
  int  p8_forward_next;
  int  p8_lane_slot[8];
  int  p8_lane_rows[8];
  bit  p8_lane_replaying[8];
  int  p8_block_done_count;
  int  p8_block_candidates;
  int  p8_block_last_done;
  int  update_next;
  int  mb_start_cycle = 0;
  bit  mb_start_decide = 1'b0;
  int  mb_cycles_max = 0;
  int  update_records = 0;
  int  update_pulses = 0;
  int  beats4 = 0;
  int  beats8 = 0;
  int  loaded_pending;
  bit  out_free_before;
  int  lane_held[8];

  function automatic bit slot_legal(int mode, bit above_ready, bit left_ready, bit corner_ready);
    case (mode)
      0, 3, 7: return above_ready;
      1, 8: return left_ready;
      4, 5, 6: return above_ready && left_ready && corner_ready;
      default: return 1'b1;
    endcase
  endfunction

  // candidate lists as imd_src masks them
  task automatic make_candidates(int slots, int size, int block, output logic [11:0] codes);
    int code;
    bit any;
    gather(size, block);
    any = 1'b0;
    codes = '1;
    for (int s = 0; s < slots; s++) begin
      code = full_lists ? (block + 3 * s) % 9 : $urandom_range(0, 15);
      if (code > 8 || !slot_legal(code, top_ok, left_ok, corner_ok)) code = 15;
      for (int r = 0; r < s; r++) if (codes[4 * r +: 4] == 4'(code)) code = 15;
      codes[4 * s +: 4] = 4'(code);
      if (code != 15) any = 1'b1;
    end
    if (!any) codes[3:0] = 4'd2;
  endtask

  task automatic new_record();
    logic [11:0] codes;
    record_is_update = (record_number % 4 == 3);
    style = record_number % 4;
    avail = 4'($urandom_range(0, 15));
    if (record_number % 5 == 0 || full_lists) avail = 4'hf;
    for (int i = 0; i < 25; i++) above_row[i] = random_pixel();
    for (int i = 0; i < 16; i++) left_column[i] = random_pixel();
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        winners4[y][x] = random_pixel();
        winners8[y][x] = random_pixel();
      end
    end
    for (int w = 0; w < 32; w++) source_words[w] = {$urandom, $urandom};
    rec_kind = record_is_update;
    rec_slice_start = (record_number % 6 == 0);
    rec_bank = record_number[0];
    rec_avail = avail;
    rec_mb_x = 7'(record_number);
    rec_mb_y = 8'(record_number * 3);
    for (int b = 0; b < 16; b++) begin
      make_candidates(3, 4, b, codes);
      rec_cand4[12 * b +: 12] = codes;
    end
    for (int b = 0; b < 4; b++) begin
      make_candidates(2, 8, b, codes);
      rec_cand8[8 * b +: 8] = codes[7:0];
    end
    p4_next_block = 0;
    p4_done_count = 0;
    p8_done_count = 0;
    p8_block = 0;
    update_next = 0;
    rec_valid = 1'b1;
  endtask

  function automatic int source_pixel(int x, int y);
    return int'(source_words[2 * y + x / 8][8 * (x % 8) +: 8]);
  endfunction

  // neighbour registers as imd_decide keeps them
  task automatic load_neighbours();
    for (int x = 0; x < 24; x++) begin
      nbr_p4_top[x] = 8'(above_row[x + 1]);
      nbr_p8_top[x] = 8'(above_row[x + 1]);
    end
    for (int y = 0; y < 16; y++) begin
      nbr_p4_left[y] = 8'(left_column[y]);
      nbr_p8_left[y] = 8'(left_column[y]);
    end
    nbr_p4_corner[0] = 8'(above_row[0]);
    for (int i = 1; i < 4; i++) nbr_p4_corner[i] = 8'(left_column[4 * i - 1]);
    nbr_p8_corner[0] = 8'(above_row[0]);
    nbr_p8_corner[1] = 8'(left_column[7]);
  endtask

  task automatic commit4(int block);
    int bx;
    int by;
    bx = (block & 1) | ((block >> 1) & 2);
    by = ((block >> 1) & 1) | ((block >> 2) & 2);
    nbr_p4_corner[by] = nbr_p4_top[4 * bx + 3];
    for (int i = 0; i < 4; i++) begin
      nbr_p4_top[4 * bx + i] = 8'(winners4[4 * by + 3][4 * bx + i]);
      nbr_p4_left[4 * by + i] = 8'(winners4[4 * by + i][4 * bx + 3]);
    end
  endtask

  task automatic commit8(int block);
    int bx;
    int by;
    bx = block & 1;
    by = block >> 1;
    nbr_p8_corner[by] = nbr_p8_top[8 * bx + 7];
    for (int i = 0; i < 8; i++) begin
      nbr_p8_top[8 * bx + i] = 8'(winners8[8 * by + 7][8 * bx + i]);
      nbr_p8_left[8 * by + i] = 8'(winners8[8 * by + i][8 * bx + 7]);
    end
  endtask

  // checks of the beats
  task automatic check_beat4(int lane);
    int block;
    int bx;
    int by;
    int mode;
    block = p4_next_block;
    bx = (block & 1) | ((block >> 1) & 2);
    by = ((block >> 1) & 1) | ((block >> 2) & 2);
    mode = int'(rec_cand4[12 * block + 4 * lane +: 4]);
    if (lane > 2 || mode > 8) begin
      fail($sformatf("fe4 beat to lane %0d, slot code %0d", lane, mode));
      return;
    end
    if (lane <= p4_last_slot) fail($sformatf("fe4 beat to lane %0d out of slot order", lane));
    p4_last_slot = lane;
    gather(4, block);
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        if (int'(fe4_source[4 * y + x]) != source_pixel(4 * bx + x, 4 * by + y)) begin
          fail($sformatf("block %0d source (%0d,%0d)", block, x, y));
        end
        if (int'(fe4_pred[4 * y + x]) != expected(4, mode, x, y)) begin
          fail($sformatf("block %0d mode %0d pred (%0d,%0d): %0d, want %0d", block, mode, x, y, fe4_pred[4 * y + x], expected(4, mode, x, y)));
        end
      end
    end
    beats4++;
  endtask

  task automatic check_beat8(int lane);
    int slot;
    int mode;
    int row;
    if (lane < P8_FIRST || lane >= P8_FIRST + P8_COUNT) begin
      fail($sformatf("fe8 beat to lane %0d", lane));
      return;
    end
    if (!fe8_replay && p8_lane_rows[lane] == 0 && !p8_lane_replaying[lane]) begin
      while (p8_forward_next < 2 && rec_cand8[8 * p8_block + 4 * p8_forward_next +: 4] > 4'd8) p8_forward_next++;
      p8_lane_slot[lane] = p8_forward_next;
      p8_forward_next++;
    end
    if (fe8_replay != p8_lane_replaying[lane]) fail($sformatf("lane %0d replay flag %0b", lane, fe8_replay));
    slot = p8_lane_slot[lane];
    mode = int'(rec_cand8[8 * p8_block + 4 * slot +: 4]);
    row = p8_lane_rows[lane];
    if (int'(fe8_row) != row) fail($sformatf("lane %0d row %0d, want %0d", lane, fe8_row, row));
    gather(8, p8_block);
    filter8();
    for (int x = 0; x < 8; x++) begin
      if (int'(fe8_source[x]) != source_pixel(8 * (p8_block & 1) + x, 8 * (p8_block >> 1) + row)) begin
        fail($sformatf("8x8 block %0d source row %0d", p8_block, row));
      end
      if (int'(fe8_pred[x]) != expected(8, mode, x, row)) begin
        fail($sformatf("8x8 block %0d mode %0d pred (%0d,%0d): %0d, want %0d", p8_block, mode, x, row, fe8_pred[x], expected(8, mode, x, row)));
      end
    end
    p8_lane_rows[lane] = row + 1;
    if (row == 7) begin
      p8_lane_rows[lane] = 0;
      if (p8_lane_replaying[lane]) begin
        p8_lane_replaying[lane] = 1'b0;
        p8_block_done_count++;
        post(cycle + 6 + 35, EVENT_RELEASE, lane);
        if (cycle + 6 > p8_block_last_done) p8_block_last_done = cycle + 6;
        if (p8_block_done_count == p8_block_candidates) post(p8_block_last_done + 10, EVENT_BLOCK8_DONE, p8_block);
      end
    end
    beats8++;
  endtask

  // one bench cycle, seen at the falling edge
  task automatic step();
    int lane;
    int begin_cycle;
    int settle;
    event_t item;

    mb_loaded = 1'b0;
    blk_done_p4 = 1'b0;
    blk_done_p8 = 1'b0;
    lane_release = '0;
    lane_replay = '0;
    mb_done = 1'b0;

    if (src_read && !rec_valid) fail("source read without a record");
    if ($countones(fe4_valid) > 1) fail("two fe4 beats");
    if ($countones(fe8_valid) > 1) fail("two fe8 beats");

    if (update_finished) update_pulses++;

    if (mb_start) begin
      if (mb_start_decide && cycle - mb_start_cycle > mb_cycles_max) mb_cycles_max = cycle - mb_start_cycle;
      mb_start_cycle = cycle;
      mb_start_decide = !rec_kind;
      if (rec_kind) update_records++;
      if (mb_kind != rec_kind || mb_bank != rec_bank || mb_avail != rec_avail || mb_x != rec_mb_x || mb_y != rec_mb_y || mb_slice_start != rec_slice_start) fail("mb_start fields");
      if (mb_qp != (rec_bank ? bank1_qp : bank0_qp) || mb_lambda != (rec_bank ? bank1_lambda : bank0_lambda)) fail("bank values");
      if (!rec_kind) begin
        loaded_pending = cycle + 14 + (rec_slice_start ? 100 : 0);
        post(loaded_pending, EVENT_LOADED, 0);
      end
    end

    if (update_valid) begin
      if (int'(update_index) != update_next) fail("update index");
      if (update_data != source_words[update_next]) fail("update data");
      if (cycle != mb_start_cycle + 4 + update_next) fail("update word timing");
      update_next++;
      if (update_next == 5) begin
        if (!rec_release) fail("no release with the last update word");
        post(cycle + 5 + (rec_slice_start ? 100 : 0), EVENT_MB_DONE, 0);
      end
    end

    for (int index = 0; index < COEF_LANES; index++) begin
      if (fe4_valid[index]) check_beat4(index);
      if (fe8_valid[index]) check_beat8(index);
      if (lane_start[index]) begin
        if (lane_held[index] > (lane_path[index] ? 0 : 1)) fail($sformatf("lane %0d started while it holds %0d candidates", index, lane_held[index]));
        lane_held[index]++;
      end
    end

    if (blk4_start) begin
      if (int'(blk4_block) != p4_next_block) fail($sformatf("blk4_start block %0d, want %0d", blk4_block, p4_next_block));
      if (blk4_modes != rec_cand4[12 * p4_next_block +: 12]) fail("blk4_start modes");
      for (int s = 0; s < 3; s++) begin
        if (blk4_used[s] != (rec_cand4[12 * p4_next_block + 4 * s +: 4] <= 4'd8)) fail("blk4_start used");
      end
      if (lane_start[2:0] != blk4_used) fail("P4 lane_start");
      if ((lane_path[2:0] & blk4_used) != 3'd0) fail("P4 lane_path");
      if (p4_last_slot != (blk4_used[2] ? 2 : (blk4_used[1] ? 1 : 0))) fail("P4 last beat not with blk4_start");
      begin_cycle = (cycle + 6 > p4_ctx_cycle + 15) ? cycle + 6 : p4_ctx_cycle + 15;
      settle = begin_cycle + 15;
      post(settle + 14, EVENT_BLOCK4_DONE, p4_next_block);
      lane = $urandom_range(0, 2);
      for (int s = 0; s < 3; s++) begin
        if (blk4_used[s]) post((s == lane) ? settle + 22 : settle + 13, EVENT_RELEASE, s);
      end
    end

    if (cand8_start) begin
      lane = int'(cand8_lane);
      if (!lane_start[lane] || !lane_path[lane]) fail("P8 lane_start or lane_path");
      if (int'(cand8_block) != p8_block) fail("cand8_start block");
      if (int'(cand8_slot) != p8_lane_slot[lane]) fail("cand8_start slot");
      if (cand8_mode != rec_cand8[8 * p8_block + 4 * p8_lane_slot[lane] +: 4]) fail("cand8_start mode");
      if (cand8_last != (p8_lane_slot[lane] == 1 || rec_cand8[8 * p8_block + 4 +: 4] > 4'd8)) fail("cand8_start last");
      begin_cycle = (cycle + 12 > p8_ctx_cycle + 15) ? cycle + 12 : p8_ctx_cycle + 15;
      post(begin_cycle + 63 + 17, EVENT_REPLAY, lane);
    end

    if (mb_decide) begin
      if (p4_done_count != 16 || p8_done_count != 4) fail("mb_decide before every block is done");
      if (!out_free_before) fail("mb_decide without out_free");
      if (!rec_release) fail("no release with mb_decide");
      post(cycle + 12, EVENT_MB_DONE, 0);
      if (link_stalls) begin
        out_free = 1'b0;
        post(cycle + $urandom_range(1, 400), EVENT_OUT_FREE, 0);
      end
    end

    if (schedule.exists(cycle)) begin
      while (schedule[cycle].size() > 0) begin
        item = schedule[cycle].pop_front();
        case (item.kind)
          EVENT_LOADED: begin
            load_neighbours();
            mb_loaded = 1'b1;
            p4_ctx_cycle = cycle;
            p8_ctx_cycle = cycle;
            p4_last_slot = -1;
            p8_forward_next = 0;
            p8_block_done_count = 0;
            p8_block_last_done = 0;
            p8_block_candidates = int'(rec_cand8[3:0] <= 4'd8) + int'(rec_cand8[7:4] <= 4'd8);
          end
          EVENT_BLOCK4_DONE: begin
            commit4(item.argument);
            blk_done_p4 = 1'b1;
            p4_ctx_cycle = cycle;
            p4_done_count++;
            p4_next_block++;
            p4_last_slot = -1;
          end
          EVENT_BLOCK8_DONE: begin
            commit8(item.argument);
            blk_done_p8 = 1'b1;
            p8_ctx_cycle = cycle;
            p8_done_count++;
            p8_block++;
            p8_forward_next = 0;
            p8_block_done_count = 0;
            p8_block_last_done = 0;
            if (p8_block < 4) p8_block_candidates = int'(rec_cand8[8 * p8_block +: 4] <= 4'd8) + int'(rec_cand8[8 * p8_block + 4 +: 4] <= 4'd8);
          end
          EVENT_RELEASE: begin
            lane_release[item.argument] = 1'b1;
            lane_held[item.argument]--;
          end
          EVENT_REPLAY: begin
            lane_replay[item.argument] = 1'b1;
            p8_lane_replaying[item.argument] = 1'b1;
            p8_lane_rows[item.argument] = 0;
          end
          EVENT_MB_DONE: mb_done = 1'b1;
          default: out_free = 1'b1;
        endcase
      end
      schedule.delete(cycle);
    end
    out_free_before = out_free;
  endtask

  initial begin
    void'($value$plusargs("records=%d", records));
    full_lists = $test$plusargs("full_lists");
    link_stalls = !$test$plusargs("no_link_stalls");
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    new_record();
    while (record_number < records && cycle < 200000) begin
      @(negedge clk);
      cycle++;
      step();
      if (rec_release) begin
        rec_valid = 1'b0;
        record_number++;
        if (update_finished) fail("update_finished too early");
      end else if (!rec_valid && record_number < records && !mb_start && $urandom_range(0, 3) == 0) begin
        new_record();
      end
    end
    repeat (40) begin
      @(negedge clk);
      cycle++;
      step();
    end
    if (record_number < records) fail("records left unfinished");
    if (update_pulses != update_records) fail("update_finished count");
    $display("imd_ctrl COEF_LANES=%0d: %0d records, %0d 4x4 beats, %0d 8x8 rows, longest macroblock start to next start %0d cycles, %0d errors",
             COEF_LANES, record_number, beats4, beats8, mb_cycles_max, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
