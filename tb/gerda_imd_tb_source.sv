module gerda_imd_tb_source
  import gerda_imd_tb_pkg::*;
#(
  parameter int DEPTH = 4096
) (
  input  logic        clk,
  output logic        src_valid,
  output logic        src_first,
  output logic [63:0] src_data,
  input  logic        src_ready
);

  logic [71:0] beats [DEPTH];
  int beat_count = 0;

  int gap_percent = 0;
  int gap_limit = 0;
  int unsigned random_state = 1;

  longint unsigned cycle = 0;
  longint unsigned last_first_cycle = 0;
  bit first_seen = 0;
  int max_first_interval = 0;
  int accepted = 0;
  bit pending = 0;
  bit watched = 0;
  int headers_accepted = 0;
  realtime last_move = 0.0;

  initial begin
    src_valid = 0;
    src_first = 0;
    src_data = '0;
  end

  task automatic load(string path);
    foreach (beats[i])
      beats[i] = '1;
    $readmemh(path, beats);
    beat_count = 0;
    while (beat_count < DEPTH && beats[beat_count][71:68] != NO_PART)
      beat_count++;
    if (beat_count == 0)
      fail($sformatf("no source beats in %s", path));
  endtask

  function automatic int part_of(int index);
    return int'(beats[index][71:68]);
  endfunction

  function automatic int part_first(int part);
    for (int i = 0; i < beat_count; i++)
      if (part_of(i) == part)
        return i;
    return -1;
  endfunction

  function automatic int part_last(int part);
    int last;
    last = -1;
    for (int i = 0; i < beat_count; i++)
      if (part_of(i) == part)
        last = i;
    return last;
  endfunction

  // index of the header that starts record number 'record' of a part
  function automatic int record_start(int part, int record);
    int seen;
    seen = 0;
    for (int i = 0; i < beat_count; i++)
      if (part_of(i) == part && beats[i][64]) begin
        if (seen == record)
          return i;
        seen++;
      end
    return -1;
  endfunction

  function automatic int records_in(int part);
    int records;
    records = 0;
    for (int i = 0; i < beat_count; i++)
      if (part_of(i) == part && beats[i][64])
        records++;
    return records;
  endfunction

  function automatic int part_count();
    int most;
    most = -1;
    for (int i = 0; i < beat_count; i++)
      if (part_of(i) > most)
        most = part_of(i);
    return most + 1;
  endfunction

  // inputs change at the falling edge, away from the edge at which the design samples them
  task automatic present(int index);
    src_valid = 1'b1;
    src_first = beats[index][64];
    src_data = beats[index][63:0];
    pending = 1;
  endtask

  task automatic release_bus();
    src_valid = 1'b0;
    src_first = 1'b0;
  endtask

  // sends beats first to last, each held until it moves
  task automatic send(int first, int last);
    watched = 1;
    @(negedge clk);
    for (int i = first; i <= last; i++) begin
      if (random_below(random_state, 100) < gap_percent) begin
        release_bus();
        repeat (1 + random_below(random_state, gap_limit))
          @(negedge clk);
      end

      present(i);
      do
        @(negedge clk);
      while (pending);
    end
    release_bus();
    watched = 0;
  endtask

  // one beat that is not in the case, held until it moves
  task automatic send_beat(bit first, logic [63:0] data);
    watched = 1;
    @(negedge clk);
    src_valid = 1'b1;
    src_first = first;
    src_data = data;
    pending = 1;
    do
      @(negedge clk);
    while (pending);
    release_bus();
    watched = 0;
  endtask

  // a beat presented earlier, carried on until it moves
  task automatic finish_beat();
    watched = 1;
    while (pending)
      @(negedge clk);
    release_bus();
    watched = 0;
  endtask

  // a presented beat that no task waits for moves once
  always @(negedge clk)
    if (!watched && src_valid && !pending)
      release_bus();

  task automatic clear_figures();
    first_seen = 0;
    max_first_interval = 0;
  endtask

  // accepted beats and intervals between headers
  always @(posedge clk) begin
    cycle++;
    if (src_valid && src_ready) begin
      pending = 0;
      accepted++;
      last_move = $realtime;
      if (src_first) begin
        headers_accepted++;
        if (first_seen && int'(cycle - last_first_cycle) > max_first_interval)
          max_first_interval = int'(cycle - last_first_cycle);
        first_seen = 1;
        last_first_cycle = cycle;
      end
    end
  end

endmodule
