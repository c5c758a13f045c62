`timescale 1ns/1ps

module imd_src_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         src_valid = 1'b0;
  logic         src_first = 1'b0;
  logic [63:0]  src_data = '0;
  logic         src_ready;
  logic         enable = 1'b1;
  logic         src_partial;
  logic [1:0]   partial_banks;
  logic         src_resync;
  logic         record_accepted;
  logic         record_bank;
  logic         rec_valid;
  logic         rec_kind;
  logic         rec_slice_start;
  logic         rec_bank;
  logic [3:0]   rec_avail;
  logic [6:0]   rec_mb_x;
  logic [7:0]   rec_mb_y;
  logic [191:0] rec_cand4;
  logic [31:0]  rec_cand8;
  logic         rec_release = 1'b0;
  logic         src_read = 1'b0;
  logic [4:0]   src_read_index = '0;
  logic [63:0]  src_read_data;
  int           failures = 0;
  int           accepted = 0;

  always #3.625 clk = ~clk;

  imd_src dut (
    .clk, .rst_n, .scan_en(1'b0), .src_valid, .src_first, .src_data, .src_ready, .enable, .src_partial, .partial_banks,
    .src_resync, .record_accepted, .record_bank, .rec_valid, .rec_kind, .rec_slice_start, .rec_bank, .rec_avail,
    .rec_mb_x, .rec_mb_y, .rec_cand4, .rec_cand8, .rec_release, .src_read, .src_read_index, .src_read_data
  );

  always @(posedge clk) begin
    if (record_accepted) begin
      accepted++;
    end
  end

  // records
  typedef struct {
    logic        kind;
    logic        slice_start;
    logic        bank;
    logic [3:0]  avail;
    logic [6:0]  mb_x;
    logic [7:0]  mb_y;
    logic [63:0] beats [37];
  } record_t;

  function automatic int length(input record_t record);
    return record.kind ? 6 : 37;
  endfunction

  function automatic record_t make_record(input logic kind, input logic slice_start, input logic bank,
                                          input logic [3:0] avail, input int seed);
    record_t record;
    record.kind = kind;
    record.slice_start = slice_start;
    record.bank = bank;
    record.avail = avail;
    record.mb_x = 7'(seed * 3);
    record.mb_y = 8'(seed);
    record.beats[0] = {40'd0, record.mb_y, 1'b0, record.mb_x, avail, 1'b0, bank, slice_start, kind};
    for (int beat = 1; beat < 37; beat++) begin
      record.beats[beat] = {32'(seed * 977 + beat * 131071), 32'(beat * 7919 + seed * 65537)};
    end
    return record;
  endfunction

  // masking reference
  function automatic logic needs_ok(input int code, input logic left, input logic above, input logic corner);
    if (code == 2) return 1'b1;
    if (code == 0 || code == 3 || code == 7) return above;
    if (code == 1 || code == 8) return left;
    if (code >= 4 && code <= 6) return above & left & corner;
    return 1'b0;
  endfunction

  function automatic logic [11:0] expected_cand4(input record_t record, input int block);
    int x = (block & 1) | ((block >> 1) & 2);
    int y = ((block >> 1) & 1) | ((block >> 2) & 2);
    logic left = x > 0 || record.avail[0];
    logic above = y > 0 || record.avail[1];
    logic corner = (x > 0 && y > 0) || (x == 0 && y > 0 && record.avail[0]) || (x > 0 && y == 0 && record.avail[1])
                 || (x == 0 && y == 0 && record.avail[3]);
    int code [3];
    int slot [3];
    for (int s = 0; s < 3; s++) begin
      code[s] = int'(record.beats[1 + s][4*block +: 4]);
      slot[s] = 15;
      if (needs_ok(code[s], left, above, corner)) slot[s] = code[s];
      for (int lower = 0; lower < s; lower++) begin
        if (code[lower] == code[s]) slot[s] = 15;
      end
    end
    if (slot[0] == 15 && slot[1] == 15 && slot[2] == 15) slot[0] = 2;
    return {4'(slot[2]), 4'(slot[1]), 4'(slot[0])};
  endfunction

  function automatic logic [7:0] expected_cand8(input record_t record, input int block);
    int x = block & 1;
    int y = block >> 1;
    logic left = x > 0 || record.avail[0];
    logic above = y > 0 || record.avail[1];
    logic corner = (x > 0 && y > 0) || (x == 0 && y > 0 && record.avail[0]) || (x > 0 && y == 0 && record.avail[1])
                 || (x == 0 && y == 0 && record.avail[3]);
    int code0 = int'(record.beats[4][8*block +: 4]);
    int code1 = int'(record.beats[4][8*block+4 +: 4]);
    int slot0 = needs_ok(code0, left, above, corner) ? code0 : 15;
    int slot1 = (needs_ok(code1, left, above, corner) && code1 != code0) ? code1 : 15;
    if (slot0 == 15 && slot1 == 15) slot0 = 2;
    return {4'(slot1), 4'(slot0)};
  endfunction

  // source driver
  record_t queue [$];
  int      cut_after [$];
  int      gap_percent = 0;

  task automatic send(input record_t record, input int stop);
    send_part(record, 0, stop);
  endtask

  task automatic send_part(input record_t record, input int first, input int stop);
    for (int beat = first; beat < length(record) && beat < stop; beat++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(posedge clk);
      end
      #1;
      src_valid = 1'b1;
      src_first = beat == 0;
      src_data = record.beats[beat];
      do @(posedge clk); while (!src_ready);
      #1;
      src_valid = 1'b0;
    end
  endtask

  // control side: checks each record against the expected queue
  record_t expected [$];
  int      release_delay = 0;
  int      checked = 0;

  task automatic check(input string what, input logic [191:0] seen, input logic [191:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: %h, expected %h", what, seen, wanted);
      failures++;
    end
  endtask

  initial begin
    record_t record;
    forever begin
      @(posedge clk);
      if (rec_valid) begin
        if (expected.size() == 0) begin
          $display("FAIL record presented that was not expected (mb_x %0d)", rec_mb_x);
          failures++;
          record = make_record(1'b0, 1'b0, 1'b0, 4'h0, 0);
        end else begin
          record = expected.pop_front();
        end
        check("kind", 192'(rec_kind), 192'(record.kind));
        check("slice_start", 192'(rec_slice_start), 192'(record.slice_start));
        check("bank", 192'(rec_bank), 192'(record.bank));
        check("avail", 192'(rec_avail), 192'(record.avail));
        check("mb_x", 192'(rec_mb_x), 192'(record.mb_x));
        check("mb_y", 192'(rec_mb_y), 192'(record.mb_y));
        if (!record.kind) begin
          for (int block = 0; block < 16; block++) begin
            check($sformatf("cand4 block %0d", block), 192'(rec_cand4[12*block +: 12]),
                  192'(expected_cand4(record, block)));
          end
          for (int block = 0; block < 4; block++) begin
            check($sformatf("cand8 block %0d", block), 192'(rec_cand8[8*block +: 8]),
                  192'(expected_cand8(record, block)));
          end
        end
        for (int word = 0; word < (record.kind ? 5 : 32); word++) begin
          #1;
          src_read = 1'b1;
          src_read_index = 5'(word);
          @(posedge clk);
          #1;
          src_read = 1'b0;
          repeat (2) @(posedge clk);
          #1;
          check($sformatf("buffer word %0d", word), 192'(src_read_data),
                192'(record.beats[record.kind ? word + 1 : word + 5]));
        end
        repeat (release_delay) @(posedge clk);
        #1;
        rec_release = 1'b1;
        @(posedge clk);
        #1;
        rec_release = 1'b0;
        checked++;
      end
    end
  end

  record_t a;
  record_t b;
  record_t c;

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // resynchronisation: slice_start = 0 is dropped, then a slice start is taken
    a = make_record(1'b0, 1'b0, 1'b0, 4'b1111, 1);
    send(a, 37);
    a = make_record(1'b0, 1'b1, 1'b1, 4'b0000, 2);
    expected.push_back(a);
    send(a, 37);
    wait (checked == 1);
    if (src_resync) begin
      $display("FAIL resync still set");
      failures++;
    end

    // update record and decide records with every availability
    a = make_record(1'b1, 1'b0, 1'b0, 4'b0011, 3);
    expected.push_back(a);
    send(a, 6);
    for (int avail = 0; avail < 16; avail++) begin
      a = make_record(1'b0, 1'b0, 1'(avail), 4'(avail), 10 + avail);
      expected.push_back(a);
      send(a, 37);
    end
    wait (checked == 18);

    // cut record leaves no trace
    a = make_record(1'b0, 1'b0, 1'b0, 4'b1010, 40);
    send(a, 20);
    b = make_record(1'b0, 1'b0, 1'b1, 4'b0101, 41);
    expected.push_back(b);
    send(b, 37);
    wait (checked == 19);

    // a partly received record holds its bank from the header beat until it is accepted or cut short
    a = make_record(1'b0, 1'b0, 1'b1, 4'b1010, 42);
    send(a, 5);
    check("banks of a partial record naming bank 1", 192'(partial_banks), 192'(2'b10));
    b = make_record(1'b0, 1'b0, 1'b0, 4'b0101, 43);
    expected.push_back(b);
    send(b, 1);
    repeat (3) @(posedge clk);
    check("banks after a header naming bank 0 cut the record", 192'(partial_banks), 192'(2'b01));
    send_part(b, 1, 37);
    wait (checked == 20);
    check("banks after the record was accepted", 192'(partial_banks), 192'(2'b00));

    // a header waiting in the beat buffer behind a full receive slot holds its bank as well
    release_delay = 200;
    a = make_record(1'b0, 1'b0, 1'b0, 4'b0011, 44);
    b = make_record(1'b0, 1'b0, 1'b0, 4'b0011, 45);
    c = make_record(1'b0, 1'b0, 1'b1, 4'b0011, 46);
    expected.push_back(a);
    expected.push_back(b);
    expected.push_back(c);
    send(a, 37);
    send(b, 37);
    send(c, 1);
    repeat (3) @(posedge clk);
    check("banks with a header behind a full receive slot", 192'(partial_banks), 192'(2'b10));
    send_part(c, 1, 37);
    wait (checked == 23);
    release_delay = 0;

    // slow release and random gaps
    release_delay = 60;
    gap_percent = 30;
    for (int seed = 50; seed < 56; seed++) begin
      a = make_record(1'(seed & 1), 1'b0, 1'b0, 4'(seed), seed);
      expected.push_back(a);
      send(a, 37);
    end
    wait (checked == 29);
    release_delay = 0;
    gap_percent = 0;

    // enable cleared in mid-record
    fork
      begin
        a = make_record(1'b0, 1'b0, 1'b0, 4'b1111, 60);
        expected.push_back(a);
        send(a, 37);
      end
      begin
        repeat (10) @(posedge clk);
        #1 enable = 1'b0;
      end
    join
    repeat (3) @(posedge clk);
    if (src_ready) begin
      $display("FAIL src_ready high with enable 0 at a record boundary");
      failures++;
    end
    wait (checked == 30);
    repeat (3) @(posedge clk);
    if (src_partial) begin
      $display("FAIL src_partial after the last record");
      failures++;
    end
    #1 enable = 1'b1;

    // core reset in mid-record, then resynchronisation
    fork
      begin
        a = make_record(1'b0, 1'b0, 1'b0, 4'b1111, 70);
        send(a, 20);
      end
      begin
        repeat (10) @(posedge clk);
        #1 rst_n = 1'b0;
      end
    join_any
    disable fork;
    #1 src_valid = 1'b0;
    expected.delete();
    @(posedge clk);
    #1 rst_n = 1'b1;
    a = make_record(1'b0, 1'b0, 1'b0, 4'b1111, 71);
    send(a, 37);
    a = make_record(1'b0, 1'b1, 1'b0, 4'b1111, 72);
    expected.push_back(a);
    send(a, 37);
    wait (checked == 31);
    repeat (5) @(posedge clk);

    if (accepted != 31) begin
      $display("FAIL %0d records accepted, expected 31", accepted);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS imd_src_tb");
    end else begin
      $display("FAIL imd_src_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL imd_src_tb: watchdog");
    $finish;
  end

endmodule
