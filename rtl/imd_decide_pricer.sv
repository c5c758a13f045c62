module imd_decide_pricer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [127:0][7:0]    rate_table,

  input  logic                 start,
  input  logic [4:0]           start_tag,
  input  logic [6:0]           start_state_first,
  input  logic [6:0]           start_state_rest,
  input  logic [3:0]           start_bins,
  input  logic [2:0]           start_count,
  output logic                 busy,

  output logic                 done,
  output logic [4:0]           done_tag,
  output logic [9:0]           done_cost,
  output logic [6:0]           done_state_first,
  output logic [6:0]           done_state_rest
);

  logic [2:0]  remaining;
  logic [2:0]  position;
  logic [3:0]  bin_values;
  logic [6:0]  state_first;
  logic [6:0]  state_rest;
  logic [9:0]  cost;
  logic [6:0]  state;
  logic        bin;
  logic [6:0]  state_next;
  (* keep *) logic [7:0] bin_cost;
  logic [7:0]  bin_cost_q;
  logic        pricing;
  logic        add_last;
  logic [127:0][7:0] rates;

  // local copy of the rate table
  // the table changes only while the engine is disabled and idle, and enabling it takes another
  // register write, so the copy is always current by the time a job starts.
  always_ff @(posedge clk) begin
    rates <= rate_table;
  end

  // the first bin uses one context, the others share a second one
  assign state = (position == 3'd0) ? state_first : state_rest;
  assign bin = bin_values[position[1:0]];
  assign bin_cost = rates[{state[5:0], bin ^ state[6]}];

  imd_decide_trans u_trans (
    .state      (state),
    .bin        (bin),
    .next_state (state_next)
  );

  assign busy = remaining != 3'd0 || add_last;

  // lookup and sum in separate cycles
  // pricing repeats remaining != 0 in a flop of its own, so that the read is masked after the table
  // multiplexer and not inside it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 3'd0;
      pricing <= 1'b0;
      add_last <= 1'b0;
      done <= 1'b0;
    end else begin
      add_last <= remaining == 3'd1;
      done <= add_last;
      if (start && !busy) begin
        remaining <= start_count;
        pricing <= start_count != 3'd0;
      end else if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
        pricing <= remaining != 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      done_tag <= start_tag;
      bin_values <= start_bins;
      position <= 3'd0;
      state_first <= start_state_first;
      state_rest <= start_state_rest;
      cost <= 10'd0;
      bin_cost_q <= 8'd0;
    end else begin
      cost <= cost + {2'd0, bin_cost_q};
      bin_cost_q <= pricing ? bin_cost : 8'd0;
    end
    if (!(start && !busy) && remaining != 3'd0) begin
      position <= position + 3'd1;
      if (position == 3'd0) begin
        state_first <= state_next;
      end else begin
        state_rest <= state_next;
      end
    end
  end

  assign done_cost = cost;
  assign done_state_first = state_first;
  assign done_state_rest = state_rest;

endmodule
