module gerda_imd_tb_ahb
  import gerda_imd_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int SLOTS = 256;
  localparam int OUTCOME_OKAY = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_LOST = 2;

  bit          slot_write [SLOTS];
  logic [11:0] slot_address [SLOTS];
  logic [31:0] slot_data [SLOTS];
  logic [2:0]  slot_size [SLOTS];
  bit          slot_foreign [SLOTS];
  bit          slot_done [SLOTS];
  int          slot_outcome [SLOTS];
  logic [31:0] slot_rdata [SLOTS];
  int          slot_waits [SLOTS];
  longint unsigned slot_sampled [SLOTS];
  realtime     slot_sampled_time [SLOTS];
  longint unsigned slot_end [SLOTS];

  int next_ticket = 0;
  int queue [$];
  int address_ticket = -1;
  int data_ticket = -1;
  int data_waits = 0;
  int foreign_waits = 0;
  logic data_foreign = 1'b0;
  logic foreign_ready = 1'b1;

  int reset_left = 4;
  int noise_percent = 0;
  int unsigned random_state = 1;
  longint unsigned cycle = 0;

  assign hready = data_foreign ? foreign_ready : hreadyout;

  initial begin
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    #0.5;
    hresetn = 1'b0;
  end

  function automatic int issue(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2,
                               bit foreign = 1'b0);
    int ticket;
    ticket = next_ticket % SLOTS;
    next_ticket++;
    slot_write[ticket] = write;
    slot_address[ticket] = address;
    slot_data[ticket] = data;
    slot_size[ticket] = size;
    slot_foreign[ticket] = foreign;
    slot_done[ticket] = 1'b0;
    slot_outcome[ticket] = OUTCOME_LOST;
    slot_rdata[ticket] = '0;
    slot_waits[ticket] = 0;
    slot_sampled[ticket] = 0;
    slot_sampled_time[ticket] = 0.0;
    slot_end[ticket] = 0;
    queue.push_back(ticket);
    return ticket;
  endfunction

  task automatic wait_done(int ticket);
    int guard;
    guard = 0;
    while (!slot_done[ticket]) begin
      @(posedge hclk);
      guard++;
      if (guard == 2000) begin
        fail($sformatf("ahb transfer to %h never completed", slot_address[ticket]));
        slot_done[ticket] = 1'b1;
        slot_outcome[ticket] = OUTCOME_LOST;
      end
    end
  endtask

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output int outcome,
                          output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    int ticket;
    ticket = issue(write, address, data, size);
    wait_done(ticket);
    outcome = slot_outcome[ticket];
    rdata = slot_rdata[ticket];
  endtask

  task automatic wait_idle();
    while (queue.size() != 0 || address_ticket >= 0 || data_ticket >= 0)
      @(posedge hclk);
  endtask

  // asserted from the next edge for 'cycles' cycles, released just after an edge as AHB-Lite requires
  task automatic pulse_reset(int cycles);
    reset_left = cycles;
    @(posedge hclk);
    while (reset_left > 0)
      @(posedge hclk);
  endtask

  // hresetn falling inside a cycle, with the manager reset together with the bus, so that htrans goes idle and
  // hwdata shows the reset value of the write-data register at once; low at the next 'cycles' + 1 edges and released
  // just after the last of them
  task automatic fall_reset(int cycles, logic [31:0] reset_data);
    hresetn = 1'b0;
    htrans = IDLE;
    hwdata = reset_data;
    finish(data_ticket, OUTCOME_LOST, '0);
    finish(address_ticket, OUTCOME_LOST, '0);
    data_ticket = -1;
    address_ticket = -1;
    data_foreign = 1'b0;
    foreign_ready = 1'b1;
    reset_left = cycles;
  endtask

  function automatic void finish(int ticket, int outcome, logic [31:0] rdata);
    if (ticket < 0)
      return;
    slot_outcome[ticket] = outcome;
    slot_rdata[ticket] = rdata;
    slot_waits[ticket] = data_waits;
    slot_end[ticket] = cycle;
    slot_done[ticket] = 1'b1;
  endfunction

  always @(posedge hclk) begin
    cycle++;

    // foreign transfers in the background
    if (noise_percent > 0 && hresetn && queue.size() == 0 && random_below(random_state, 100) < noise_percent / 4)
      void'(issue(1'(next_random(random_state)), 12'(next_random(random_state)), next_random(random_state), 3'd2, 1'b1));

    // data phase ends
    if (hresetn) begin
      if (hready) begin
        if (data_ticket >= 0)
          finish(data_ticket, slot_foreign[data_ticket] ? OUTCOME_OKAY : (hresp ? OUTCOME_ERROR : OUTCOME_OKAY), hrdata);
        data_ticket = address_ticket;
        address_ticket = -1;
        data_waits = 0;
        if (data_ticket >= 0) begin
          slot_sampled[data_ticket] = cycle;
          slot_sampled_time[data_ticket] = $realtime;
          hwdata <= slot_write[data_ticket] ? slot_data[data_ticket] : next_random(random_state);
          data_foreign <= slot_foreign[data_ticket];
          foreign_waits = slot_foreign[data_ticket] ? int'(random_below(random_state, 4)) : 0;
          foreign_ready <= (foreign_waits == 0);
        end else begin
          data_foreign <= 1'b0;
          foreign_ready <= 1'b1;
        end
      end else begin
        data_waits++;
        if (data_foreign) begin
          foreign_waits--;
          foreign_ready <= (foreign_waits <= 0);
        end
      end
    end

    // reset, or the next address phase
    if (reset_left > 0) begin
      reset_left--;
      hresetn <= 1'b0;
      finish(data_ticket, OUTCOME_LOST, '0);
      finish(address_ticket, OUTCOME_LOST, '0);
      data_ticket = -1;
      address_ticket = -1;
      data_foreign <= 1'b0;
      foreign_ready <= 1'b1;
      hsel <= 1'b0;
      htrans <= IDLE;
    end else begin
      hresetn <= 1'b1;
      if (!hresetn || hready) begin
        if (queue.size() != 0) begin
          address_ticket = queue.pop_front();
          hsel <= !slot_foreign[address_ticket];
          haddr <= slot_address[address_ticket];
          htrans <= NONSEQ;
          hwrite <= slot_write[address_ticket];
          hsize <= slot_size[address_ticket];
        end else if (noise_percent > 0) begin
          hsel <= random_below(random_state, 100) < noise_percent;
          haddr <= 12'(next_random(random_state));
          htrans <= IDLE;
          hwrite <= 1'(next_random(random_state));
          hsize <= 3'(random_below(random_state, 3));
        end else begin
          hsel <= 1'b0;
          htrans <= IDLE;
        end
      end
    end
  end

endmodule
