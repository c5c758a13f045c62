module gerda_imd_tb_sink
  import gerda_imd_tb_pkg::*;
#(
  parameter int DEPTH = 8192
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enc_valid,
  input  logic [71:0] enc_data,
  output logic        enc_ready
);

  logic [79:0] expected [DEPTH];
  int expected_count = 0;
  int next_index = 0;
  int received = 0;
  int macroblocks = 0;
  int mismatches = 0;

  int ready_percent = 100;
  int stall_per_mille = 0;
  int stall_limit = 0;
  int stall_remaining = 0;
  int unsigned random_state = 1;

  logic [71:0] header = '0;
  longint unsigned cycle = 0;
  longint unsigned last_beat_cycle = 0;

  initial
    enc_ready = 1'b0;

  task automatic load(string path);
    foreach (expected[i])
      expected[i] = '1;
    $readmemh(path, expected);
    expected_count = 0;
    while (expected_count < DEPTH && expected[expected_count][79:76] != NO_PART)
      expected_count++;
    next_index = 0;
  endtask

  function automatic bit done();
    return next_index >= expected_count;
  endfunction

  function automatic int part_last(int part);
    int last;
    last = -1;
    for (int i = 0; i < expected_count; i++)
      if (int'(expected[i][79:76]) == part)
        last = i;
    return last;
  endfunction

  // index of the header beat of the last macroblock of a part
  function automatic int last_header(int part);
    int index;
    index = -1;
    for (int i = 0; i < expected_count; i++)
      if (int'(expected[i][79:76]) == part && expected[i][71:70] == BEAT_HEADER)
        index = i;
    return index;
  endfunction

  // drop what a core reset cut off, up to the first beat of 'part'
  task automatic cut_before(int part);
    int dropped;
    dropped = 0;
    while (next_index < expected_count && int'(expected[next_index][79:76]) < part) begin
      next_index++;
      dropped++;
    end
    $display("core reset cut %0d expected beats before part %0d", dropped, part);
  endtask

  // expect the beats first to last once more, for a record that is sent again
  task automatic expect_again(int first, int last);
    next_index = first;
    expected_count = last + 1;
  endtask

  function automatic string describe(logic [71:0] beat);
    case (beat[71:70])
      BEAT_HEADER:
        return $sformatf("header mb (%0d,%0d) qp %0d cbp %h t8x8 %0d", beat[6:0], beat[15:8], beat[21:16], beat[27:24], beat[28]);
      BEAT_MODES:
        return "modes";
      BEAT_LEVELS:
        return $sformatf("levels block %0d", beat[67:64]);
      default:
        return "bad type";
    endcase
  endfunction

  // ready pattern
  always @(posedge clk) begin
    if (stall_remaining > 0) begin
      enc_ready <= 1'b0;
      stall_remaining--;
    end else if (stall_per_mille > 0 && random_below(random_state, 1000) < stall_per_mille) begin
      enc_ready <= 1'b0;
      stall_remaining = random_below(random_state, stall_limit);
    end else begin
      enc_ready <= random_below(random_state, 100) < ready_percent;
    end
  end

  // scoreboard
  always @(posedge clk) begin
    cycle++;
    if (rst_n && enc_valid && enc_ready) begin
      last_beat_cycle = cycle;
      if (next_index >= expected_count) begin
        fail($sformatf("link beat %0d not expected: %h (%s)", received, enc_data, describe(enc_data)));
      end else begin
        if (enc_data !== expected[next_index][71:0]) begin
          mismatches++;
          fail($sformatf("link beat %0d (part %0d, after %s): expected %h (%s), got %h (%s)", next_index,
                         expected[next_index][79:76], describe(header), expected[next_index][71:0],
                         describe(expected[next_index][71:0]), enc_data, describe(enc_data)));
        end
        next_index++;
      end
      if (enc_data[71:70] == BEAT_HEADER)
        header = enc_data;
      if (enc_data[69])
        macroblocks++;
      received++;
    end
  end

endmodule
