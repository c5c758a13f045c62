module gerda_imd_tb;
  import gerda_imd_tb_pkg::*;

  localparam string CASES = "tests/cases/";

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic        src_valid;
  logic        src_first;
  logic [63:0] src_data;
  logic        src_ready;
  logic        enc_valid;
  logic [71:0] enc_data;
  logic        enc_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  gerda_imd dut (
    .core_clk,
    .core_rst_n,
    .hclk,
    .hresetn,
    .src_valid,
    .src_first,
    .src_data,
    .src_ready,
    .enc_valid,
    .enc_data,
    .enc_ready,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hwdata,
    .hready,
    .hreadyout,
    .hresp,
    .hrdata,
    .scan_en,
    .scan_mode,
    .scan_in,
    .scan_out
  );

  gerda_imd_tb_source source (
    .clk(core_clk),
    .src_valid,
    .src_first,
    .src_data,
    .src_ready
  );

  gerda_imd_tb_sink sink (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .enc_valid,
    .enc_data,
    .enc_ready
  );

  gerda_imd_tb_ahb ahb (
    .hclk,
    .hresetn,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hwdata,
    .hready,
    .hreadyout,
    .hresp,
    .hrdata
  );

  logic src_ready_allowed = 1'b0;

  gerda_imd_tb_checks port_checks (
    .core_clk,
    .core_rst_n,
    .hclk,
    .hresetn,
    .src_valid,
    .src_first,
    .src_data,
    .src_ready,
    .enc_valid,
    .enc_data,
    .enc_ready,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hready,
    .hreadyout,
    .hresp,
    .hrdata,
    .src_ready_allowed
  );

  string test = "workload";
  string case_name = "";
  int seed = 0;
  real core_period = 7.25;
  real ahb_period = 10.0;
  real core_phase = 1.0;
  real ahb_phase = 2.3;
  int timeout_us = 3000;

  // core_rst_n falls before the first clock edge, so that asynchronous resets act at once in four-state runs
  realtime core_reset_fall = 0.5;

  initial begin
    core_rst_n = 1'b1;
    #(core_reset_fall);
    core_rst_n = 1'b0;
  end

  // clocks
  realtime core_edge = 0;
  realtime ahb_edge = 0;
  longint unsigned core_cycle = 0;

  initial begin
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      core_edge = $realtime;
      core_cycle++;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(ahb_phase);
    forever begin
      hclk = 1'b1;
      ahb_edge = $realtime;
      #(ahb_period / 2.0);
      hclk = 1'b0;
      #(ahb_period / 2.0);
    end
  end

  // core_rst_n edges are placed 0.1 ns before a rising edge of core_clk or hclk, taking turns unless a test
  // names the clock, so that every synchronizer meets an edge just after the change
  localparam realtime EDGE_LEAD = 0.1;
  localparam int CORE_RESET_HCLK_CYCLES = 4;
  bit reset_on_hclk = 0;

  task automatic before_edge(int on_hclk = -1);
    realtime period;
    realtime next;
    if (on_hclk < 0) begin
      on_hclk = reset_on_hclk;
      reset_on_hclk = !reset_on_hclk;
    end
    period = on_hclk ? ahb_period : core_period;
    next = (on_hclk ? ahb_edge : core_edge) + period;
    while (next - EDGE_LEAD <= $realtime)
      next += period;
    #(next - EDGE_LEAD - $realtime);
  endtask

  // src_ready may rise only once enable has been written
  bit enable_requested = 0;

  always @(posedge core_clk)
    src_ready_allowed <= enable_requested;

  logic [63:0] script [1024];
  int script_count = 0;
  logic [31:0] register_value [4096];
  bit register_known [4096];

  // watchdog
  longint unsigned progress_cycle = 0;
  int last_accepted = 0;
  int last_received = 0;

  always @(posedge core_clk) begin
    if (source.accepted != last_accepted || sink.received != last_received || !source.src_valid && sink.done()) begin
      progress_cycle = core_cycle;
      last_accepted = source.accepted;
      last_received = sink.received;
    end
    if (core_cycle - progress_cycle > 20000) begin
      fail($sformatf("watchdog: no beat moved for 20000 core cycles (%0d source beats, %0d of %0d link beats)",
                     source.accepted, sink.next_index, sink.expected_count));
      conclude();
    end
    if (failures >= FAILURE_LIMIT) begin
      $display("stopping after %0d errors", failures);
      conclude();
    end
  end

  initial begin
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0d us", timeout_us));
    conclude();
  end

  function automatic void conclude();
    $display("%0d checks, %0d errors, %0d source beats, %0d link beats", checks, failures, source.accepted, sink.received);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endfunction

  // register access

  function automatic string outcome_name(int outcome);
    case (outcome)
      0: return "OKAY";
      1: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      CONTROL: return 32'h1;
      BANK0_QP, BANK1_QP: return 32'h3F;
      BANK0_LAMBDA, BANK1_LAMBDA: return 32'h001F_0FFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    register_value[address] = data & register_mask(address);
    register_known[address] = 1;
    if (address == CONTROL && data[0])
      enable_requested = 1;
  endfunction

  task automatic write_expect(logic [11:0] address, logic [31:0] data, int expected, string what = "",
                              logic [2:0] size = 3'd2);
    int outcome;
    logic [31:0] unused;
    if (address == CONTROL && data[0])
      enable_requested = 1;
    ahb.transfer(1'b1, address, data, outcome, unused, size);
    check(outcome == expected, $sformatf("write %h to %h %s: expected %s, got %s", data, address, what,
                                         outcome_name(expected), outcome_name(outcome)));
    if (outcome == 0)
      note_write(address, data);
  endtask

  task automatic read_expect(logic [11:0] address, output logic [31:0] data, input int expected,
                             input string what = "", input logic [2:0] size = 3'd2);
    int outcome;
    ahb.transfer(1'b0, address, '0, outcome, data, size);
    check(outcome == expected, $sformatf("read of %h %s: expected %s, got %s", address, what, outcome_name(expected),
                                         outcome_name(outcome)));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    write_expect(address, data, 0);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    read_expect(address, data, 0);
  endtask

  // read back a register whose value the bench knows, since banks are undefined until written
  task automatic verify_register(logic [11:0] address, string what);
    logic [31:0] data;
    if (!register_known[address])
      return;
    read_register(address, data);
    check(data == register_value[address], $sformatf("%s: %h reads %h, expected %h", what, address, data,
                                                     register_value[address]));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  task automatic wait_status(int bit_index, bit value, string what);
    logic [31:0] status;
    for (int poll = 0; poll < 20000; poll++) begin
      read_status(status);
      if (status[bit_index] == value)
        return;
      repeat (4)
        @(posedge hclk);
    end
    fail($sformatf("STATUS bit %0d never became %0d (%s)", bit_index, value, what));
  endtask

  task automatic set_enable(bit value);
    write_register(CONTROL, {31'b0, value});
  endtask

  // case files

  task automatic load_case(string name);
    foreach (script[i])
      script[i] = '1;
    $readmemh({CASES, name, ".ahb.hex"}, script);
    script_count = 0;
    while (script_count < 1024 && script[script_count][63:60] != NO_PART)
      script_count++;
    source.load({CASES, name, ".src.hex"});
    sink.load({CASES, name, ".enc.hex"});
    $display("case %s: %0d transfers, %0d source beats, %0d link beats, %0d parts", name, script_count,
             source.beat_count, sink.expected_count, source.part_count());
  endtask

  function automatic bit part_writes_table(int part);
    for (int i = 0; i < script_count; i++)
      if (int'(script[i][63:60]) == part && int'(script[i][59:56]) == OP_WRITE && is_table_register(script[i][43:32]))
        return 1;
    return 0;
  endfunction

  // the case's transfers of one part, with the waits that keep them legal
  task automatic apply_part_transfers(int part, bit enable_after = 1, int skip = -1);
    bit table_part;
    table_part = part_writes_table(part);
    if (table_part && enable_requested) begin
      set_enable(1'b0);
      wait_status(STATUS_IDLE, 1'b1, "before a table load");
    end

    for (int i = 0; i < script_count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] read_data;
      int op;
      int response;
      if (int'(script[i][63:60]) != part || i == skip)
        continue;
      op = int'(script[i][59:56]);
      response = int'(script[i][55:52]);
      address = script[i][43:32];
      data = script[i][31:0];
      if (op == OP_WRITE) begin
        if (is_bank_register(address) && response == 0)
          wait_status(bank_of(address) ? STATUS_BANK1_BUSY : STATUS_BANK0_BUSY, 1'b0, "before a bank write");
        write_expect(address, data, response, $sformatf("(case transfer %0d)", i));
      end else if (op == OP_READ) begin
        read_expect(address, read_data, response, $sformatf("(case transfer %0d)", i));
        if (response == 0)
          check(read_data == data, $sformatf("case transfer %0d: %h reads %h, expected %h", i, address, read_data, data));
      end else begin
        fail($sformatf("case transfer %0d has op %0d", i, op));
      end
    end

    if (enable_after && (table_part || !enable_requested))
      set_enable(1'b1);
  endtask

  task automatic send_part(int part);
    int first;
    int last;
    first = source.part_first(part);
    last = source.part_last(part);
    if (first >= 0)
      source.send(first, last);
  endtask

  task automatic send_part_from(int part, int first);
    int last;
    last = source.part_last(part);
    if (first >= 0 && first <= last)
      source.send(first, last);
  endtask

  task automatic play_case();
    for (int part = 0; part < source.part_count(); part++) begin
      apply_part_transfers(part);
      send_part(part);
    end
    wait_drained();
  endtask

  task automatic wait_drained();
    while (!sink.done())
      @(posedge core_clk);
    wait_status(STATUS_IDLE, 1'b1, "after the last link beat");
  endtask

  // banks that no record of the case names
  function automatic int spare_bank();
    bit used [2];
    used[0] = 0;
    used[1] = 0;
    for (int i = 0; i < source.beat_count; i++)
      if (source.beats[i][64] && source.beats[i][0] == 1'b0)
        used[source.beats[i][2]] = 1;
    if (!used[1])
      return 1;
    if (!used[0])
      return 0;
    return -1;
  endfunction

  // resets

  task automatic start_up(int present_beat = -1);
    foreach (register_known[i])
      register_known[i] = 0;
    register_known[CONTROL] = 1;
    register_value[CONTROL] = '0;
    core_rst_n = 1'b0;
    repeat (8)
      @(posedge core_clk);
    while (!hresetn)
      @(posedge hclk);
    if (present_beat >= 0)
      source.present(present_beat);
    release_core_reset();
    repeat (8)
      @(posedge hclk);
  endtask

  task automatic assert_core_reset(int on_hclk = -1);
    before_edge(on_hclk);
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    enable_requested = 0;
    register_value[CONTROL] = '0;
  endtask

  // every pulse lasts at least the minimum low time of core_rst_n
  task automatic wait_reset_low_time();
    realtime low_time;
    low_time = CORE_RESET_HCLK_CYCLES * ahb_period;
    if ($realtime - core_reset_fall < low_time)
      #(core_reset_fall + low_time - $realtime);
  endtask

  task automatic release_core_reset(int on_hclk = -1);
    wait_reset_low_time();
    before_edge(on_hclk);
    core_rst_n = 1'b1;
  endtask

  // tests

  function automatic logic [11:0] scratch_register();
    bit bank;
    bank = spare_bank();
    if (bank < 0) begin
      $display("note: the case uses both banks, BANK1_LAMBDA is rewritten with its own value");
      bank = 1;
    end
    return bank == 1 ? BANK1_LAMBDA : BANK0_LAMBDA;
  endfunction

  function automatic int first_table_transfer(int part);
    for (int i = 0; i < script_count; i++)
      if (int'(script[i][63:60]) == part && int'(script[i][59:56]) == OP_WRITE && is_table_register(script[i][43:32]))
        return i;
    return -1;
  endfunction

  task automatic check_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] status;
    read_status(status);
    check((status & mask) == expected, $sformatf("STATUS %s: %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  // edges counted from core_rst_n falling: a transfer taken up to edge 2 ends at edge 5 (or 6), a later one two
  // edges after its address phase
  function automatic bit refusal_in_time(longint unsigned sampled, longint unsigned ended, longint unsigned edge_zero);
    longint edge_sampled;
    longint edge_ended;
    edge_sampled = longint'(sampled) - longint'(edge_zero);
    edge_ended = longint'(ended) - longint'(edge_zero);
    if (edge_sampled <= 2)
      return edge_ended == 5 || edge_ended == 6;
    return edge_ended == edge_sampled + 2;
  endfunction

  // the i-th value of a run of writes to a lambda register
  function automatic logic [31:0] lambda_value(int i);
    return {11'b0, 5'(i + 3), 4'b0, 12'(12'h5A3 + 12'(i * 37))};
  endfunction

  // transfers back to back across the release of a core reset, the first sampled at hclk edge 1 or 2
  task automatic release_under_transfers(int first_edge, logic [11:0] scratch, inout logic [31:0] latest);
    int tickets [$];
    bit edge_seen;
    longint unsigned edge_zero;

    wait_reset_low_time();
    for (int i = 0; i < 12; i++)
      case (i % 3)
        0: tickets.push_back(ahb.issue(1'b1, scratch, lambda_value(i)));
        1: tickets.push_back(ahb.issue(1'b0, scratch, '0));
        default: tickets.push_back(ahb.issue(1'b0, CONTROL, '0));
      endcase

    // refused transfers take two cycles each, so the phase of the stream picks the edge of the first one
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge hclk);
      #1;
      if (ahb.address_ticket >= 0 && hready === (first_edge == 1))
        break;
    end
    release_core_reset(1);
    edge_zero = ahb.cycle;
    foreach (tickets[i])
      ahb.wait_done(tickets[i]);

    edge_seen = 0;
    foreach (tickets[i]) begin
      int ticket;
      int outcome;
      longint edge_index;
      ticket = tickets[i];
      outcome = ahb.slot_outcome[ticket];
      edge_index = longint'(ahb.slot_sampled[ticket]) - longint'(edge_zero);
      if (edge_index == first_edge)
        edge_seen = 1;
      if (edge_index <= 2)
        check(outcome == 1, $sformatf("transfer sampled at hclk edge %0d after core_rst_n rose: %s, expected ERROR",
                                      edge_index, outcome_name(outcome)));
      else if (edge_index >= 4)
        check(outcome == 0, $sformatf("transfer sampled at hclk edge %0d after core_rst_n rose: %s, expected OKAY",
                                      edge_index, outcome_name(outcome)));
      else
        $display("transfer sampled at hclk edge %0d after core_rst_n rose: %s", edge_index, outcome_name(outcome));
      if (outcome == 0 && ahb.slot_write[ticket])
        latest = ahb.slot_data[ticket] & register_mask(scratch);
      if (outcome == 0 && !ahb.slot_write[ticket])
        check(ahb.slot_rdata[ticket] == (ahb.slot_address[ticket] == CONTROL ? 32'h0 : latest),
              $sformatf("read of %h sampled at hclk edge %0d after the release: %h, expected %h",
                        ahb.slot_address[ticket], edge_index, ahb.slot_rdata[ticket],
                        ahb.slot_address[ticket] == CONTROL ? 32'h0 : latest));
    end
    check(edge_seen, $sformatf("no transfer was sampled at hclk edge %0d after the release", first_edge));
    register_value[scratch] = latest;
  endtask

  // a core_rst_n pulse of exactly the minimum low time while a write waits for the core, then transfers that must
  // each complete with their own data
  task automatic short_pulse(int position, int fall_on_hclk, logic [11:0] scratch, int index);
    int ticket;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;

    previous = register_value[scratch];
    value = lambda_value(index);
    ticket = ahb.issue(1'b1, scratch, value);
    while (!(ahb.data_ticket == ticket && ahb.data_waits >= position) && !ahb.slot_done[ticket])
      @(posedge hclk);
    check(!ahb.slot_done[ticket], "the write finished before the short core reset could meet it");
    assert_core_reset(fall_on_hclk);
    #(CORE_RESET_HCLK_CYCLES * ahb_period);
    core_rst_n = 1'b1;
    ahb.wait_done(ticket);
    check(ahb.slot_outcome[ticket] != 2, "write cut by a short core reset got no response");
    $display("write cut at wait %0d by a %.1f ns core reset: %s", position, CORE_RESET_HCLK_CYCLES * ahb_period,
             outcome_name(ahb.slot_outcome[ticket]));
    repeat (8)
      @(posedge hclk);

    // a write that ends with ERROR may have taken effect
    read_expect(scratch, data, 0, "after a short core reset");
    if (ahb.slot_outcome[ticket] == 0)
      check(data == value, $sformatf("write acknowledged across a short core reset at wait %0d: reads %h, expected %h",
                                     position, data, value));
    else
      check(data == previous || data == value,
            $sformatf("after a short core reset at wait %0d: %h reads %h, expected %h or %h", position, scratch, data,
                      previous, value));
    register_value[scratch] = data;
    write_register(scratch, ~value & register_mask(scratch));
    verify_register(scratch, "after a short core reset");
    verify_register(CONTROL, "after a short core reset");
    verify_register(BANK0_QP, "after a short core reset");
  endtask

  task automatic run_core_reset();
    int tear;
    int ticket;
    int waits;
    int tickets [$];
    longint unsigned edge_zero;
    logic [11:0] scratch;
    logic [31:0] original;
    logic [31:0] latest;
    logic [31:0] data;

    load_case("reset");
    start_up();
    apply_part_transfers(0);
    scratch = scratch_register();
    original = 32'h000C_0EEE;
    write_register(scratch, original);

    // torn third record, with a write waiting for the core
    tear = source.record_start(0, 2) + 20;
    if (source.record_start(0, 3) >= 0 && source.beats[source.record_start(0, 3)][1])
      $display("note: the fourth record of part 0 starts a slice and is not discarded");
    source.send(source.part_first(0), tear - 1);
    ticket = ahb.issue(1'b1, scratch, original);
    while (!(ahb.data_ticket == ticket && ahb.data_waits >= 1) && !ahb.slot_done[ticket])
      @(posedge hclk);
    check(!ahb.slot_done[ticket], "the write finished before the core reset could meet it");
    assert_core_reset();
    edge_zero = ahb.cycle;
    source.present(tear);
    sink.cut_before(1);
    ahb.wait_done(ticket);
    check(ahb.slot_outcome[ticket] == 1, $sformatf("write waiting for the core at a core reset: expected ERROR, got %s",
                                                   outcome_name(ahb.slot_outcome[ticket])));
    $display("the write waiting at the core reset completed at hclk edge %0d", ahb.slot_end[ticket] - edge_zero);
    check(refusal_in_time(ahb.slot_sampled[ticket], ahb.slot_end[ticket], edge_zero),
          $sformatf("write waiting for the core ended at hclk edge %0d after core_rst_n fell", ahb.slot_end[ticket] - edge_zero));
    read_expect(STATUS, data, 1, "during core reset");

    // release with a transfer sampled at edge 1
    latest = original;
    release_under_transfers(1, scratch, latest);
    write_register(scratch, original);
    verify_register(CONTROL, "enable after a core reset");
    for (int address = BANK0_QP; address <= BANK1_LAMBDA; address += 4)
      verify_register(12'(address), "banks kept over a core reset");
    check_status(32'hFFFF_FFFF, 32'h11, "after a core reset");

    // the rest of the torn record and a record without slice start are discarded
    set_enable(1'b1);
    source.finish_beat();
    source.send(tear + 1, source.part_last(0));
    check_status(32'h10, 32'h10, "while discarding after a core reset");
    send_part(1);
    wait_drained();
    check_status(32'hFFFF_FFFF, 32'h01, "after the new slice");

    // second reset, engine idle, two cycles before a write is acknowledged, so that the read behind it waits in
    // the bridge for the write's handshake to end
    ticket = ahb.issue(1'b1, scratch, original);
    ahb.wait_done(ticket);
    waits = ahb.slot_waits[ticket];
    tickets.push_back(ahb.issue(1'b1, scratch, original));
    tickets.push_back(ahb.issue(1'b0, scratch, '0));
    while (!(ahb.data_ticket == tickets[0] && ahb.data_waits >= waits - 2) && !ahb.slot_done[tickets[0]])
      @(posedge hclk);
    assert_core_reset();
    edge_zero = ahb.cycle;
    ahb.wait_done(tickets[1]);
    $display("write acknowledged around a core reset: %s at hclk edge %0d", outcome_name(ahb.slot_outcome[tickets[0]]),
             ahb.slot_end[tickets[0]] - edge_zero);
    check(ahb.slot_outcome[tickets[1]] == 1, $sformatf("read waiting in the bridge at a core reset: expected ERROR, got %s",
                                                       outcome_name(ahb.slot_outcome[tickets[1]])));
    check(refusal_in_time(ahb.slot_sampled[tickets[1]], ahb.slot_end[tickets[1]], edge_zero),
          $sformatf("read sampled at hclk edge %0d after core_rst_n fell ended at edge %0d",
                    longint'(ahb.slot_sampled[tickets[1]]) - longint'(edge_zero), ahb.slot_end[tickets[1]] - edge_zero));

    // release with a transfer sampled at edge 2
    latest = original;
    release_under_transfers(2, scratch, latest);
    verify_register(CONTROL, "enable after the second core reset");

    // pulses of the minimum low time at each wait state of a write
    for (int position = 1; position < waits; position++)
      short_pulse(position, position % 2, scratch, position);

    run_table_over_resets();
  endtask

  // core resets right after the last rate table write and inside a record, then a slice priced with that table
  task automatic run_table_over_resets();
    int tear;
    int macroblocks;

    load_case("reset_table");
    apply_part_transfers(0, 0);
    assert_core_reset(1);
    release_core_reset(0);
    repeat (8)
      @(posedge hclk);
    for (int address = BANK0_QP; address <= BANK1_LAMBDA; address += 4)
      verify_register(12'(address), "banks kept over a core reset");

    set_enable(1'b1);
    macroblocks = sink.macroblocks;
    tear = source.record_start(0, 2) + 20;
    source.send(source.part_first(0), tear - 1);
    while (sink.macroblocks == macroblocks)
      @(posedge core_clk);
    assert_core_reset();
    sink.cut_before(1);
    release_core_reset();
    repeat (8)
      @(posedge hclk);
    set_enable(1'b1);
    send_part(1);
    wait_drained();
  endtask

  task automatic run_ahb_reset();
    int waits;
    int ticket;
    int write_ticket;
    int read_ticket;
    logic [11:0] scratch;
    logic [31:0] value;

    load_case(case_name == "" ? "r2" : case_name);
    start_up();
    apply_part_transfers(0);
    scratch = scratch_register();

    fork
      send_part(0);
      begin
        while (source.headers_accepted < 2)
          @(posedge core_clk);

        // wait states of a plain write
        ticket = ahb.issue(1'b1, scratch, 32'h0003_0123);
        ahb.wait_done(ticket);
        check(ahb.slot_outcome[ticket] == 0, "write to the spare bank refused");
        note_write(scratch, 32'h0003_0123);
        waits = ahb.slot_waits[ticket];
        $display("a write takes %0d wait states", waits);

        // hresetn alone, then a write and a read-back from the first cycle after release
        ahb.reset_left = 3;
        write_ticket = ahb.issue(1'b1, scratch, 32'h0005_0345);
        read_ticket = ahb.issue(1'b0, scratch, '0);
        ahb.wait_done(write_ticket);
        ahb.wait_done(read_ticket);
        check(ahb.slot_outcome[write_ticket] == 0, "write in the first cycle after hresetn refused");
        check(ahb.slot_outcome[read_ticket] == 0 && ahb.slot_rdata[read_ticket] == 32'h0005_0345,
              $sformatf("read-back after hresetn: %s, %h", outcome_name(ahb.slot_outcome[read_ticket]),
                        ahb.slot_rdata[read_ticket]));
        note_write(scratch, 32'h0005_0345);

        // a short pulse while a write waits for the core
        write_ticket = ahb.issue(1'b1, scratch, 32'h0007_0567);
        while (!(ahb.data_ticket == write_ticket && ahb.data_waits >= (waits > 5 ? waits - 2 : 3))
               && !ahb.slot_done[write_ticket])
          @(posedge hclk);
        check(!ahb.slot_done[write_ticket], "the write finished before the hresetn pulse could meet it");
        ahb.reset_left = 1;
        read_ticket = ahb.issue(1'b0, scratch, '0);
        ahb.wait_done(write_ticket);
        ahb.wait_done(read_ticket);
        check(ahb.slot_outcome[read_ticket] == 0 && ahb.slot_rdata[read_ticket] == 32'h0007_0567,
              $sformatf("write cut by hresetn did not complete with its own data: read %s, %h",
                        outcome_name(ahb.slot_outcome[read_ticket]), ahb.slot_rdata[read_ticket]));
        note_write(scratch, 32'h0007_0567);
        verify_register(scratch, "after hresetn");
        verify_register(CONTROL, "enable over hresetn");
      end
    join
    wait_drained();
  endtask

  // hwdata from a fall of hresetn on, the reset value of the manager's write-data register, which no write of the
  // run uses; its low byte is a legal QP, so the core would take it
  localparam logic [31:0] MANAGER_RESET_DATA = 32'h000B_0C0D;
  localparam realtime EDGE_CLEARANCE = 0.5;
  localparam realtime EXAMPLE_FALL = 1.7;
  localparam int CUT_WRITES = 32;

  // distance from 'at' to the nearest edge, rising or falling, of a clock that last rose at 'last_rise'
  function automatic realtime clock_distance(realtime at, realtime last_rise, realtime period);
    realtime half;
    realtime residue;
    half = period / 2.0;
    residue = at - last_rise;
    residue -= half * $floor(residue / half);
    return residue < half - residue ? residue : half - residue;
  endfunction

  function automatic realtime edge_distance(realtime at);
    realtime core_distance;
    realtime ahb_distance;
    core_distance = clock_distance(at, core_edge, core_period);
    ahb_distance = clock_distance(at, ahb_edge, ahb_period);
    return core_distance < ahb_distance ? core_distance : ahb_distance;
  endfunction

  // a point inside the cycle after the edge at 'sampled', clear of every clock edge
  function automatic realtime fall_offset(realtime sampled, bit example, ref int unsigned state);
    realtime offset;
    if (example && edge_distance(sampled + EXAMPLE_FALL) >= EDGE_CLEARANCE)
      return EXAMPLE_FALL;
    for (int attempt = 0; attempt < 200; attempt++) begin
      offset = EDGE_CLEARANCE + (ahb_period - 2.0 * EDGE_CLEARANCE) * real'(random_below(state, 1001)) / 1000.0;
      if (edge_distance(sampled + offset) >= EDGE_CLEARANCE)
        return offset;
    end
    fail($sformatf("no point after the hclk edge at %t is %.1f ns from every clock edge", sampled, EDGE_CLEARANCE));
    return ahb_period / 2.0;
  endfunction

  function automatic logic [11:0] bank_partner(logic [11:0] address);
    bit bank;
    bank = bank_of(address);
    return address == qp_register(bank) ? lambda_register(bank) : qp_register(bank);
  endfunction

  function automatic logic [31:0] cut_value(logic [11:0] address, bit second);
    if (address == BANK0_QP || address == BANK1_QP)
      return second ? 32'd45 : 32'd32;
    return second ? 32'h0009_0A45 : 32'h0004_0320;
  endfunction

  function automatic logic [31:0] partner_value(logic [11:0] address, ref int unsigned state);
    if (address == BANK0_QP || address == BANK1_QP)
      return random_below(state, 52);
    return next_random(state) & register_mask(address);
  endfunction

  // a write whose data phase is cut by hresetn falling 'offset' after its address phase, with a write and read of
  // the other register of the bank from the first cycle after the release
  task automatic cut_write_trial(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value, bit example,
                                 ref int unsigned state, output realtime offset, output bit taken);
    int ticket;
    int write_ticket;
    int read_ticket;
    longint unsigned sampled;
    logic [11:0] partner;
    logic [31:0] value;
    logic [31:0] data;
    realtime fall;
    string what;

    write_register(address, old_value);
    verify_register(address, "before a write cut by hresetn");

    // three idle cycles or more, so that the request of the next write can rise at the edge after its address phase
    repeat (4)
      @(posedge hclk);
    ticket = ahb.issue(1'b1, address, new_value);
    while (ahb.data_ticket != ticket) begin
      @(posedge hclk);
      #0.1;
    end
    sampled = ahb.slot_sampled[ticket];
    offset = fall_offset(ahb.slot_sampled_time[ticket], example, state);
    fall = ahb.slot_sampled_time[ticket] + offset;
    what = $sformatf("write of %h to %h cut by hresetn %.2f ns after its address phase", new_value, address, offset);

    #(fall - $realtime);
    check(!ahb.slot_done[ticket], $sformatf("%s: completed before the fall", what));
    ahb.fall_reset(2, MANAGER_RESET_DATA);

    // release
    partner = bank_partner(address);
    value = partner_value(partner, state);
    write_ticket = ahb.issue(1'b1, partner, value);
    read_ticket = ahb.issue(1'b0, partner, '0);
    ahb.wait_done(write_ticket);
    ahb.wait_done(read_ticket);
    check(ahb.slot_sampled[write_ticket] == sampled + 4,
          $sformatf("%s: the next write was sampled at hclk edge %0d after it, expected 4", what,
                    longint'(ahb.slot_sampled[write_ticket]) - longint'(sampled)));
    check(ahb.slot_outcome[write_ticket] == 0,
          $sformatf("%s: write of %h to %h in the first cycle after the release: %s", what, value, partner,
                    outcome_name(ahb.slot_outcome[write_ticket])));
    check(ahb.slot_outcome[read_ticket] == 0 && ahb.slot_rdata[read_ticket] == value,
          $sformatf("%s: read-back of %h after the release: %s, %h, expected %h", what, partner,
                    outcome_name(ahb.slot_outcome[read_ticket]), ahb.slot_rdata[read_ticket], value));
    note_write(partner, value);

    // any request of the cut write has long ended
    repeat (16)
      @(posedge hclk);
    read_register(address, data);
    taken = data == new_value;
    check(data == old_value || data == new_value,
          $sformatf("%s: reads %h, expected %h or %h%s", what, data, old_value, new_value,
                    data == (MANAGER_RESET_DATA & register_mask(address)) ? ", the hwdata shown at the fall" : ""));
    register_value[address] = data;
    $display("%s, %.2f ns from the nearest clock edge: reads %h", what, edge_distance(fall), data);
  endtask

  task automatic run_ahb_reset_write();
    int unsigned state;
    int taken_count;
    bit taken;
    logic [11:0] address;
    realtime offset;
    realtime lowest;
    realtime highest;

    state = seed_state(seed, 5);
    start_up();
    taken_count = 0;
    lowest = ahb_period;
    highest = 0.0;

    // bank 1 first, then bank 0, each written value in turn
    for (int trial = 0; trial < CUT_WRITES; trial++) begin
      case (trial % 4)
        0: address = BANK1_QP;
        1: address = BANK1_LAMBDA;
        2: address = BANK0_QP;
        default: address = BANK0_LAMBDA;
      endcase
      cut_write_trial(address, cut_value(address, 1'((trial / 4) % 2)), cut_value(address, !1'((trial / 4) % 2)),
                      trial == 0, state, offset, taken);
      if (taken)
        taken_count++;
      if (offset < lowest)
        lowest = offset;
      if (offset > highest)
        highest = offset;
    end
    $display("%0d writes cut by hresetn %.2f to %.2f ns after their address phase: %0d took effect, %0d did not",
             CUT_WRITES, lowest, highest, taken_count, CUT_WRITES - taken_count);

    for (int address = BANK0_QP; address <= BANK1_LAMBDA; address += 4)
      verify_register(12'(address), "after the writes cut by hresetn");
    verify_register(CONTROL, "enable over hresetn");
  endtask

  // a bank write that must be refused, with the old value put back if it was taken
  task automatic bank_write_refused(logic [11:0] address, string what);
    logic [31:0] original;
    original = register_value[address];
    write_expect(address, original ^ 32'h1, 1, what);
    if (register_value[address] != original)
      write_register(address, original);
    verify_register(address, {"after a refused write ", what});
  endtask

  task automatic bank_write_accepted(logic [11:0] address, string what);
    logic [31:0] original;
    original = register_value[address];
    write_expect(address, original ^ 32'h1, 0, what);
    verify_register(address, what);
    write_register(address, original);
  endtask

  function automatic logic [11:0] qp_register(bit bank);
    return bank ? BANK1_QP : BANK0_QP;
  endfunction

  function automatic logic [11:0] lambda_register(bit bank);
    return bank ? BANK1_LAMBDA : BANK0_LAMBDA;
  endfunction

  function automatic logic [31:0] busy_bit(bit bank);
    return bank ? 32'h4 : 32'h2;
  endfunction

  task automatic run_config();
    int first;
    bit bank;
    bit last_bank;
    bit cut_bank;
    int headers;
    logic [31:0] status;
    int table_index;
    int last_record;
    int control_ticket;
    int table_ticket;
    logic [11:0] table_address;
    logic [31:0] table_data;
    logic [31:0] data;

    load_case("config");
    first = source.part_first(0);
    bank = source.beats[first][2];

    // traffic present at reset release
    start_up(first);
    verify_register(CONTROL, "after reset");
    check_status(32'hFFFF_FFFF, 32'h11, "after reset");

    // refused transfers
    write_expect(BANK0_QP, 32'd20, 1, "as a byte", 3'd0);
    write_expect(BANK0_QP, 32'd20, 1, "as a halfword", 3'd1);
    read_expect(BANK0_QP, data, 1, "as a byte", 3'd0);
    write_expect(BANK0_QP + 12'd1, 32'd20, 1, "misaligned");
    read_expect(12'h00A, data, 1, "misaligned");
    read_expect(12'h008, data, 1, "outside the map");
    read_expect(12'h020, data, 1, "outside the map");
    write_expect(12'h0FC, 32'h1, 1, "outside the map");
    read_expect(12'h180, data, 1, "outside the map");
    write_expect(12'hFFC, 32'h1, 1, "outside the map");
    write_expect(STATUS, 32'h0, 1, "to STATUS");
    read_expect(RATE_TABLE, data, 1, "of RATE_TABLE");

    // configuration, with idle transfers and other subordinates around it
    ahb.noise_percent = 50;
    apply_part_transfers(0, 0);
    ahb.noise_percent = 0;
    for (int address = BANK0_QP; address <= BANK1_LAMBDA; address += 4)
      verify_register(12'(address), "after loading");
    write_expect(BANK1_QP, 32'd52, 1, "above 51");
    verify_register(BANK1_QP, "after a refused QP");
    set_enable(1'b1);

    // bank in use and table writes while enabled
    table_index = first_table_transfer(0);
    if (table_index < 0) begin
      fail("case config loads no rate table in part 0");
      return;
    end
    table_address = script[table_index][43:32];
    table_data = script[table_index][31:0];
    fork
      begin
        source.finish_beat();
        send_part_from(0, first + 1);
      end
      begin
        while (source.headers_accepted < 2)
          @(posedge core_clk);
        repeat (20)
          @(posedge core_clk);
        check_status(bank ? 32'h4 : 32'h2, bank ? 32'h4 : 32'h2, "with a record on its bank");
        write_expect(bank ? BANK1_QP : BANK0_QP, register_value[bank ? BANK1_QP : BANK0_QP] ^ 32'h1, 1, "to a bank in use");
        verify_register(bank ? BANK1_QP : BANK0_QP, "after a refused bank write");
        write_expect(table_address, ~table_data, 1, "while enabled");
      end
    join

    // other bank under traffic, then a slice on it
    apply_part_transfers(1, 0);
    last_record = source.record_start(1, source.records_in(1) - 1);
    last_bank = source.beats[last_record][2];
    source.send(source.part_first(1), last_record + 9);

    // enable cleared inside the last record, whose bank is in use from its header on
    set_enable(1'b0);
    write_expect(table_address, ~table_data, 1, "while records are unfinished");
    while (sink.next_index < sink.last_header(1))
      @(posedge core_clk);
    repeat (10)
      @(posedge core_clk);
    check_status(busy_bit(last_bank) | 32'h1, busy_bit(last_bank), "with a record partly received");
    bank_write_refused(qp_register(last_bank), "to the bank of a record partly received");
    bank_write_refused(lambda_register(last_bank), "to the bank of a record partly received");
    wait_status(last_bank ? STATUS_BANK0_BUSY : STATUS_BANK1_BUSY, 1'b0, "before a write to the other bank");
    bank_write_accepted(qp_register(!last_bank), "to the other bank");
    bank_write_accepted(lambda_register(!last_bank), "to the other bank");

    // the record is still taken to its end, and idle rises only once its macroblock has left
    source.send(last_record + 10, source.part_last(1));
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge core_clk);
      check(src_ready === 1'b0, "src_ready high between records while enable is clear");
    end
    status = '0;
    for (int poll = 0; poll < 2000 && !status[STATUS_IDLE]; poll++)
      read_status(status);
    check(status[STATUS_IDLE], "STATUS idle never rose after clearing enable");
    check(sink.next_index > sink.part_last(1), "STATUS idle rose before the last macroblock left");
    set_enable(1'b1);
    repeat (30)
      @(posedge core_clk);

    // table write in the first cycle after enable clears
    table_index = first_table_transfer(2);
    if (table_index < 0) begin
      fail("case config has no table write in part 2");
      return;
    end
    control_ticket = ahb.issue(1'b1, CONTROL, '0);
    table_ticket = ahb.issue(1'b1, script[table_index][43:32], script[table_index][31:0]);
    ahb.wait_done(control_ticket);
    ahb.wait_done(table_ticket);
    check(ahb.slot_outcome[control_ticket] == 0, "enable clear refused");
    check(ahb.slot_outcome[table_ticket] == 0, "table write right after enable clears refused");
    enable_requested = 0;
    register_value[CONTROL] = '0;
    apply_part_transfers(2, 1, table_index);

    // a record partly received on the other bank, cut by the header of part 2, which frees that bank
    first = source.part_first(2);
    cut_bank = !source.beats[first][2];
    source.send_beat(1'b1, {source.beats[first][63:3], cut_bank, 2'b00});
    for (int i = 1; i <= 5; i++)
      source.send_beat(1'b0, source.beats[first + i][63:0]);
    repeat (10)
      @(posedge core_clk);
    check_status(busy_bit(cut_bank), busy_bit(cut_bank), "with a record partly received");
    bank_write_refused(qp_register(cut_bank), "to the bank of a record partly received");
    headers = source.headers_accepted;
    fork
      send_part(2);
      begin
        while (source.headers_accepted == headers)
          @(posedge core_clk);
        repeat (10)
          @(posedge core_clk);
        check_status(busy_bit(cut_bank), 32'h0, "after its partial record was cut by a header");
        bank_write_accepted(qp_register(cut_bank), "to a bank freed by a header");
      end
    join
    wait_drained();
  endtask

  // the first decide record of a case, which starts a slice with no neighbour available, and the update record with
  // states behind it, sent again and again on either bank
  int decide_first;
  int decide_last;
  int update_first;
  int update_last;
  int link_last;

  function automatic int record_last(int first);
    int last;
    last = first;
    while (last + 1 < source.beat_count && !source.beats[last + 1][64])
      last++;
    return last;
  endfunction

  task automatic load_repeated_records(string name);
    load_case(name);
    decide_first = source.record_start(0, 0);
    decide_last = record_last(decide_first);
    update_first = source.record_start(0, 1);
    update_last = record_last(update_first);
    link_last = 0;
    while (link_last < sink.expected_count - 1 && !sink.expected[link_last][69])
      link_last++;
    check(decide_last - decide_first == 36 && source.beats[decide_first][1:0] == 2'b10
          && source.beats[decide_first][7:4] == 4'h0,
          $sformatf("case %s does not open with a slice start alone", name));
    check(update_last - update_first == 15 && source.beats[update_first][0] && source.beats[update_first][3],
          $sformatf("case %s has no update record with states after its first record", name));
  endtask

  task automatic send_record(int first, int last, bit bank);
    source.beats[first][2] = bank;
    source.send(first, last);
  endtask

  // with this word at all ones the decide record of states_p8 takes the other transform size and other levels
  localparam logic [11:0] PRICED_WORD = RATE_TABLE + 12'h018;
  localparam logic [31:0] PRICED_VALUE = 32'hFFFF_FFFF;

  // waits for the core_clk edge after which a record of 'beats' beats, presented from the next falling edge, moves
  // its last beat closest to 'offset' before an hclk edge, and returns the time of that hclk edge
  task automatic align_record(int beats, realtime offset, output realtime sample);
    realtime residue;
    realtime best;
    int edges;
    @(posedge core_clk);
    best = ahb_period;
    edges = 0;
    for (int k = 0; k < 80; k++) begin
      residue = $realtime + (k + beats) * core_period + offset - ahb_edge;
      residue -= ahb_period * $floor(residue / ahb_period + 0.5);
      if ((residue < 0.0 ? -residue : residue) < (best < 0.0 ? -best : best)) begin
        best = residue;
        edges = k;
      end
    end
    repeat (edges)
      @(posedge core_clk);
    sample = $realtime + beats * core_period + offset - best;
  endtask

  localparam int PROBE_STATUS = 0;
  localparam int PROBE_BANK = 1;
  localparam int PROBE_TABLE = 2;

  function automatic string probe_name(int probe);
    case (probe)
      PROBE_BANK: return "bank writes";
      PROBE_TABLE: return "table writes";
      default: return "STATUS reads";
    endcase
  endfunction

  function automatic string record_name(bit update);
    if (update)
      return "update";
    return "decide";
  endfunction

  // src_ready can fall while the beats of the decide record are read, so the update record starts this many cycles
  // after its last beat
  localparam int UPDATE_GAP = 20;

  // one record, and one transfer whose address phase is sampled 'offset' after the last beat of the record moves
  task automatic acceptance_trial(bit update, bit bank, int probe, bit lambda, realtime offset,
                                  output realtime planned, output realtime reached);
    int first;
    int last;
    int headers;
    int ticket;
    int outcome;
    logic [11:0] address;
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] busy;
    realtime sample;
    string access;
    string what;

    if (register_value[CONTROL] == 0)
      set_enable(1'b1);
    sink.expect_again(0, link_last);
    first = update ? update_first : decide_first;
    last = update ? update_last : decide_last;
    case (probe)
      PROBE_BANK: address = lambda ? lambda_register(bank) : qp_register(bank);
      PROBE_TABLE: address = PRICED_WORD;
      default: address = STATUS;
    endcase
    original = register_value[address];
    value = probe == PROBE_TABLE ? PRICED_VALUE : original ^ 32'h1;
    busy = update ? 32'h6 : busy_bit(bank);

    // an update record finishes only after the decide record in front of it, which holds the other bank
    if (update) begin
      send_record(decide_first, decide_last, !bank);
      repeat (UPDATE_GAP)
        @(posedge core_clk);
    end

    align_record(last - first + 1, offset, sample);
    planned = sample - $realtime - (last - first + 1) * core_period;
    headers = source.headers_accepted;
    fork
      send_record(first, last, bank);
      begin
        if (probe == PROBE_TABLE) begin
          while (source.headers_accepted == headers)
            @(posedge core_clk);
          set_enable(1'b0);
        end
        if (sample - 1.5 * ahb_period < $realtime || ahb.queue.size() != 0 || ahb.data_ticket >= 0)
          fail($sformatf("no transfer can be sampled %.2f ns after the last beat", offset));
        else
          #(sample - 1.5 * ahb_period - $realtime);
        ticket = ahb.issue(probe != PROBE_STATUS, address, value);
        ahb.wait_done(ticket);
      end
    join

    reached = ahb.slot_sampled_time[ticket] - source.last_move;
    outcome = ahb.slot_outcome[ticket];
    access = "write to";
    if (probe == PROBE_STATUS)
      access = "read of";
    what = $sformatf("%s record on bank %0d, %s %h sampled %.2f ns after its last beat", record_name(update), bank,
                     access, address, reached);
    if (probe == PROBE_STATUS)
      check(outcome == 0 && (ahb.slot_rdata[ticket] & 32'h7) == busy,
            $sformatf("%s: %s, STATUS %h, expected %h under mask 7", what, outcome_name(outcome),
                      ahb.slot_rdata[ticket], busy));
    else
      check(outcome == 1, $sformatf("%s: %s, expected ERROR", what, outcome_name(outcome)));

    while (!sink.done())
      @(posedge core_clk);
    wait_status(STATUS_IDLE, 1'b1, what);

    // a refused value must not be stored, and one that was is put back for the next trial
    if (probe == PROBE_BANK) begin
      read_register(address, data);
      check(data == original, $sformatf("%s: reads %h after the record, expected %h", what, data, original));
      if (data != original)
        write_register(address, original);
    end
    if (probe == PROBE_TABLE && outcome == 0)
      write_register(address, original);
  endtask

  // transfers sampled from 37.5 ns before the last beat of a record to 15 ns after it, in steps of 2.5 ns, so that
  // the requests reach the core over about seven core cycles at changing phases of the two clocks
  localparam realtime ACCEPTANCE_FIRST = -37.5;
  localparam realtime ACCEPTANCE_STEP = 2.5;
  localparam int ACCEPTANCE_STEPS = 22;

  task automatic run_acceptance();
    bit update;
    int probe;
    int retries;
    realtime planned;
    realtime reached;
    realtime lowest;
    realtime highest;

    load_repeated_records("states_p8");
    start_up();
    apply_part_transfers(0);
    write_register(BANK1_QP, register_value[BANK0_QP]);
    write_register(BANK1_LAMBDA, register_value[BANK0_LAMBDA]);

    // STATUS reads and bank writes against both kinds of record, table writes against decide records
    for (int kind = 0; kind < 5; kind++)
      for (int bank = 0; bank < 2; bank++) begin
        update = kind == 1 || kind == 3;
        probe = kind / 2;
        lowest = 1.0e9;
        highest = -1.0e9;
        retries = 0;
        for (int index = 0; index < ACCEPTANCE_STEPS; index++) begin

          // a stalled source beat moves the last beat, so the point is tried again
          for (int attempt = 0; attempt < 3; attempt++) begin
            acceptance_trial(update, 1'(bank), probe, 1'(index % 2), ACCEPTANCE_FIRST + index * ACCEPTANCE_STEP,
                             planned, reached);
            if (reached > planned - 0.2 && reached < planned + 0.2)
              break;
            retries++;
          end
          check(reached > planned - 0.2 && reached < planned + 0.2,
                $sformatf("no transfer was sampled %.2f ns after the last beat", planned));
          if (reached < lowest)
            lowest = reached;
          if (reached > highest)
            highest = reached;
        end
        $display("%s record on bank %0d against %s: %0d points from %.2f to %.2f ns after the last beat, %0d retried",
                 record_name(update), bank, probe_name(probe), ACCEPTANCE_STEPS, lowest, highest, retries);
      end
  endtask

  // issues a transfer at the hclk edge that puts its address phase closest to 'phase' after a rising edge of core_clk
  task automatic issue_at_phase(bit write, logic [11:0] address, logic [31:0] data, realtime phase, output int ticket,
                                output realtime sample);
    realtime residue;
    realtime best;
    int edges;
    @(posedge hclk);
    #0.5;
    best = core_period;
    edges = 0;
    for (int k = 0; k < 40; k++) begin
      residue = ahb_edge + (k + 2) * ahb_period - core_edge - phase;
      residue -= core_period * $floor(residue / core_period + 0.5);
      if ((residue < 0.0 ? -residue : residue) < best) begin
        best = residue < 0.0 ? -residue : residue;
        edges = k;
      end
    end
    repeat (edges)
      @(posedge hclk);
    #0.5;
    sample = ahb_edge + 2.0 * ahb_period;
    ticket = ahb.issue(write, address, data);
  endtask

  // core_rst_n falls 0.03 ns + k x 0.6 ns after the address phase is sampled, which never meets a clock edge with the
  // default clocks
  localparam realtime FALL_FIRST = 0.03;
  localparam realtime FALL_STEP = 0.6;
  localparam int FALL_STEPS = 117;

  function automatic string cut_name(bit write);
    if (write)
      return "table write";
    return "CONTROL read";
  endfunction

  // a table write refused while enable is 1, or a CONTROL read, cut by core_rst_n 'fall' after its address phase
  task automatic reset_trial(bit write, realtime phase, realtime fall, output int outcome);
    int ticket;
    longint edge_end;
    longint unsigned edge_zero;
    logic [31:0] data;
    realtime sample;
    string what;

    if (register_value[CONTROL] == 0)
      set_enable(1'b1);

    // a read of STATUS first leaves hrdata at a value other than CONTROL's, so that stale data cannot pass as an
    // answer
    if (write) begin
      issue_at_phase(1'b1, PRICED_WORD, PRICED_VALUE, phase, ticket, sample);
    end else begin
      read_status(data);
      issue_at_phase(1'b0, CONTROL, '0, phase, ticket, sample);
    end

    // the fall sweeps the data phase, so it is not placed just before a clock edge as the other runs place it
    #(sample + fall - $realtime);
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    enable_requested = 0;
    register_value[CONTROL] = '0;
    edge_zero = ahb.cycle;
    ahb.wait_done(ticket);

    outcome = ahb.slot_outcome[ticket];
    edge_end = longint'(ahb.slot_end[ticket]) - longint'(edge_zero);
    what = $sformatf("%s sampled %.2f ns after core_clk, core_rst_n falling %.2f ns after that",
                     cut_name(write), phase, fall);
    check(ahb.slot_sampled_time[ticket] > sample - 0.01 && ahb.slot_sampled_time[ticket] < sample + 0.01,
          $sformatf("%s: sampled at %t instead of %t", what, ahb.slot_sampled_time[ticket], sample));
    if (write)
      check(outcome == 1, $sformatf("%s: %s, expected ERROR", what, outcome_name(outcome)));
    else
      check(outcome == 1 || (outcome == 0 && ahb.slot_rdata[ticket] == 32'h1),
            $sformatf("%s: %s with %h, expected 1 or ERROR", what, outcome_name(outcome), ahb.slot_rdata[ticket]));

    // latest completion edges, one later for a fall inside the window of edge 1
    check(edge_end <= (outcome == 0 ? 4 : 6), $sformatf("%s: %s at hclk edge %0d after the fall", what,
                                                        outcome_name(outcome), edge_end));

    release_core_reset();
    repeat (8)
      @(posedge hclk);
  endtask

  task automatic run_reset_sweep();
    int outcome;
    int errors [2];
    int mismatches;
    realtime phase;

    load_repeated_records("states_p8");
    start_up();
    apply_part_transfers(0);

    for (int relation = 0; relation < 4; relation++) begin
      phase = core_period * (0.1 + 0.25 * relation);
      errors[0] = 0;
      errors[1] = 0;
      for (int index = 0; index < FALL_STEPS; index++)
        for (int write = 0; write < 2; write++) begin
          reset_trial(1'(write), phase, FALL_FIRST + index * FALL_STEP, outcome);
          if (outcome == 1)
            errors[write]++;
        end
      $display("sampled %.2f ns after core_clk: %0d of %0d table writes and %0d of %0d CONTROL reads ended with ERROR",
               phase, errors[1], FALL_STEPS, errors[0], FALL_STEPS);

      // the table word keeps its old value, which the decide record shows
      mismatches = sink.mismatches;
      set_enable(1'b1);
      sink.expect_again(0, link_last);
      send_record(decide_first, decide_last, 1'b0);
      while (!sink.done())
        @(posedge core_clk);
      wait_status(STATUS_IDLE, 1'b1, "after the record that follows the resets");
      check(sink.mismatches == mismatches, $sformatf("%h changed under core resets sampled %.2f ns after core_clk",
                                                     PRICED_WORD, phase));
      if (sink.mismatches != mismatches) begin
        set_enable(1'b0);
        write_register(PRICED_WORD, register_value[PRICED_WORD]);
      end
    end
  endtask

  task automatic run_workload();
    load_case("workload");
    start_up();
    apply_part_transfers(0);
    source.clear_figures();
    send_part(0);
    for (int part = 1; part < source.part_count(); part++) begin
      apply_part_transfers(part);
      send_part(part);
    end
    wait_drained();
    $display("FIGURE mb_cycles %0d", source.max_first_interval);
  endtask

  task automatic run_backpressure();
    load_case(case_name == "" ? "workload" : case_name);
    source.gap_percent = 25;
    source.gap_limit = 6;
    sink.ready_percent = 60;
    sink.stall_per_mille = 2;
    sink.stall_limit = 1500;
    start_up();
    fork
      play_case();
      begin
        // one long stretch as soon as the first beat leaves
        while (sink.received == 0)
          @(posedge core_clk);
        sink.stall_remaining = 6000;
      end
    join
  endtask

  task automatic run_model();
    load_case(case_name);
    start_up();
    play_case();
  endtask

  task automatic run_random();
    string names [$];
    string list;
    if (!$value$plusargs("cases=%s", list))
      list = "r1,r2,r3,r5,r10,mix,sweep1,sweep2,sweep3,left_only,slice_qp,inter,map8,states_p8";
    names = split(list);
    source.gap_percent = 15 + seed * 7 % 30;
    source.gap_limit = 1 + seed % 5;
    sink.ready_percent = 40 + seed * 13 % 55;
    sink.stall_per_mille = seed % 3;
    sink.stall_limit = 400;
    start_up();
    fork
      begin
        for (int n = 0; n < names.size(); n++) begin
          load_case(names[(n + seed) % names.size()]);
          ahb.noise_percent = 20;
          play_case();
          ahb.noise_percent = 0;
        end
      end
      pulse_ahb_reset();
    join_any
    disable fork;
  endtask

  // hresetn pulses while no transfer is in its address or data phase, so that none of the bench's own is lost
  task automatic pulse_ahb_reset();
    int unsigned state;
    state = seed_state(seed, 4);
    forever begin
      repeat (500 + random_below(state, 3000))
        @(posedge hclk);
      #1;
      while (ahb.address_ticket >= 0 || ahb.data_ticket >= 0 || ahb.reset_left > 0) begin
        @(posedge hclk);
        #1;
      end
      ahb.reset_left = 1 + random_below(state, 3);
    end
  endtask

  function automatic string_queue_t split(string list);
    string_queue_t names;
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    return names;
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("timeout_us=%d", timeout_us));

    // seeds move the phase and trim each period by up to 0.4 %
    if (seed != 0) begin
      int unsigned state;
      state = seed_state(seed, 7);
      core_period = core_period * (1.0 + (real'(random_below(state, 801)) - 400.0) / 100000.0);
      ahb_period = ahb_period * (1.0 + (real'(random_below(state, 801)) - 400.0) / 100000.0);
      core_phase = real'(random_below(state, 700)) / 100.0;
      ahb_phase = real'(random_below(state, 1000)) / 100.0;
    end
    source.random_state = seed_state(seed, 1);
    sink.random_state = seed_state(seed, 2);
    ahb.random_state = seed_state(seed, 3);
    $display("test %s, case %s, seed %0d, core_clk %.4f ns, hclk %.4f ns", test, case_name, seed, core_period,
             ahb_period);

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": begin
        run_core_reset();
        run_reset_sweep();
      end
      "ahb_reset": begin
        run_ahb_reset();
        run_ahb_reset_write();
      end
      "ahb_reset_write": run_ahb_reset_write();
      "config": begin
        run_config();
        run_acceptance();
      end
      "acceptance": run_acceptance();
      "reset_sweep": run_reset_sweep();
      "model": run_model();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20)
      @(posedge core_clk);
    conclude();
  end

endmodule
