package gerda_imd_tb_pkg;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BANK0_QP = 12'h010;
  localparam logic [11:0] BANK0_LAMBDA = 12'h014;
  localparam logic [11:0] BANK1_QP = 12'h018;
  localparam logic [11:0] BANK1_LAMBDA = 12'h01C;
  localparam logic [11:0] RATE_TABLE = 12'h100;
  localparam logic [11:0] RATE_TABLE_LAST = 12'h17C;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BANK0_BUSY = 1;
  localparam int STATUS_BANK1_BUSY = 2;
  localparam int STATUS_BUILDING = 3;
  localparam int STATUS_RESYNC = 4;

  // ahb encodings
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  // case file items
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int NO_PART = 15;

  // coder link beat types
  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_MODES = 2'd1;
  localparam logic [1:0] BEAT_LEVELS = 2'd2;

  localparam int FAILURE_LIMIT = 20;

  typedef string string_queue_t[$];

  int unsigned failures = 0;
  int unsigned checks = 0;

  function automatic void fail(string message);
    failures++;
    $display("error at %t: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // xorshift32, so that runs repeat across simulators and reseeding
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_below(ref int unsigned state, input int unsigned limit);
    if (limit == 0)
      return 0;
    return next_random(state) % limit;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = seed * 32'h9E3779B9 + stream * 32'h85EBCA6B + 32'h2545F491;
    if (state == 0)
      state = 1;
    return state;
  endfunction

  function automatic bit is_bank_register(logic [11:0] address);
    return address inside {BANK0_QP, BANK0_LAMBDA, BANK1_QP, BANK1_LAMBDA};
  endfunction

  function automatic int bank_of(logic [11:0] address);
    return (address == BANK1_QP || address == BANK1_LAMBDA) ? 1 : 0;
  endfunction

  function automatic bit is_table_register(logic [11:0] address);
    return address >= RATE_TABLE && address <= RATE_TABLE_LAST;
  endfunction

endpackage
