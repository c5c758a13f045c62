module imd_trellis_flags #(
  parameter int POSITIONS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      block8,
  input  logic                      start,
  input  logic [POSITIONS-1:0][1:0] choice,
  input  logic [14:0][6:0]          sig_ctx,
  input  logic [14:0][6:0]          last_ctx,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0][7:0]         rate_table,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [18:0]               rate_in,

  output logic                      done,
  output logic                      busy,
  output logic [14:0][6:0]          sig_out,
  output logic [14:0][6:0]          last_out,
  output logic [18:0]               rate_out
);

  localparam int PBITS = $clog2(POSITIONS);

  logic [POSITIONS-1:0] coded;
  logic [PBITS-1:0]     last_position;
  logic [4:0]           step;
  logic [4:0]           final_step;
  logic                 walking;
  logic                 walk_end;
  logic [1:0]           drain;

  assign walk_end = walking && step == final_step;
  assign busy = walking || (|drain);

  // an 8x8 block is done two cycles after its walk, when its map rate has passed the lookup pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      step <= 5'd0;
      drain <= 2'd0;
      done <= 1'b0;
    end else begin
      drain <= {drain[0], walk_end && block8};
      done <= (walk_end && !block8) || drain[1];
      if (start) begin
        walking <= 1'b1;
        step <= 5'd0;
      end else if (walking) begin
        step <= step + 5'd1;
        if (step == final_step) begin
          walking <= 1'b0;
        end
      end
    end
  end

  // four 4x4 positions a cycle, or two 8x8 positions
  assign final_step = block8 ? 5'd31 : 5'd3;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < POSITIONS; p++) begin
        coded[p] <= choice[p] != 2'd0;
      end
      last_position <= '0;
      for (int p = 0; p < POSITIONS; p++) begin
        if (choice[p] != 2'd0) begin
          last_position <= p[PBITS-1:0];
        end
      end
    end
  end

  // 4x4: every position has contexts of its own
  logic [15:0]     coded4;
  logic [3:0][6:0] sig_next;
  logic [3:0][6:0] last_next;
  logic [3:0][3:0] slot;

  assign coded4 = coded[15:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot[i] = {step[1:0], i[1:0]};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_next4
    imd_ctx_next u_sig (
      .state (sig_out[(slot[i] == 4'd15) ? 4'd14 : slot[i]]),
      .bin   (coded4[slot[i]]),
      .next  (sig_next[i])
    );

    imd_ctx_next u_last (
      .state (last_out[(slot[i] == 4'd15) ? 4'd14 : slot[i]]),
      .bin   (slot[i] == last_position[3:0]),
      .next  (last_next[i])
    );
  end

  if (POSITIONS == 64) begin : g_block8
    logic [1:0][3:0] sig_index;
    logic [1:0][3:0] last_index;
    logic [1:0][3:0] sig_index_next;
    logic [1:0][3:0] last_index_next;
    logic [1:0][5:0] position_next;
    logic            sig_shared;
    logic            last_shared;
    logic [1:0][5:0] position8;
    logic [1:0][6:0] sig_read;
    logic [1:0][6:0] last_read;
    logic [1:0][6:0] sig_next8;
    logic [1:0][6:0] last_next8;
    logic [1:0]      sig_coded;
    logic [1:0]      last_coded;

    // context indices of the next step, registered beside the step counter so that the map stays out
    // of the context reads
    for (genvar i = 0; i < 2; i++) begin : g_lane
      assign position8[i] = {step, i[0]};
      assign position_next[i] = {start ? 5'd0 : step + 5'd1, i[0]};

      imd_trellis_map8 u_map (
        .position (position_next[i]),
        .sig      (sig_index_next[i]),
        .last     (last_index_next[i])
      );

      assign sig_coded[i] = position8[i] != 6'd63 && position8[i] <= last_position;
      assign last_coded[i] = position8[i] != 6'd63 && coded[position8[i]];

      imd_ctx_next u_sig (
        .state (sig_read[i]),
        .bin   (coded[position8[i]]),
        .next  (sig_next8[i])
      );

      imd_ctx_next u_last (
        .state (last_read[i]),
        .bin   (position8[i] == last_position),
        .next  (last_next8[i])
      );
    end

    always_ff @(posedge clk) begin
      if (start || busy) begin
        sig_index <= sig_index_next;
        last_index <= last_index_next;
        sig_shared <= sig_index_next[1] == sig_index_next[0];
        last_shared <= last_index_next[1] == last_index_next[0];
      end
    end

    // the second position of a cycle sees the first one's update when they share a context
    assign sig_read[0] = sig_out[sig_index[0]];
    assign last_read[0] = last_out[last_index[0]];
    assign sig_read[1] = (sig_coded[0] && sig_shared) ? sig_next8[0] : sig_out[sig_index[1]];
    assign last_read[1] = (last_coded[0] && last_shared) ? last_next8[0] : last_out[last_index[1]];

    // map rate in coding order against the trellis price from block-start states, which sig_ctx and last_ctx
    // hold until the lane is released
    logic [3:0]      bin_coded;
    logic [3:0][6:0] bin_moving;
    logic [3:0][6:0] bin_start;
    logic [3:0]      bin_value;
    logic [3:0]      lookup_valid;
    logic [3:0][6:0] lookup_moving;
    logic [3:0][6:0] lookup_start;
    logic [3:0][7:0] cost_moving;
    logic [3:0][7:0] cost_start;
    logic [9:0]      sum_moving;
    logic [9:0]      sum_start;

    for (genvar i = 0; i < 2; i++) begin : g_bins
      assign bin_coded[2 * i] = walking && block8 && (|coded) && sig_coded[i];
      assign bin_moving[2 * i] = sig_read[i];
      assign bin_start[2 * i] = sig_ctx[sig_index[i]];
      assign bin_value[2 * i] = coded[position8[i]];
      assign bin_coded[2 * i + 1] = walking && block8 && (|coded) && last_coded[i];
      assign bin_moving[2 * i + 1] = last_read[i];
      assign bin_start[2 * i + 1] = last_ctx[last_index[i]];
      assign bin_value[2 * i + 1] = position8[i] == last_position;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_valid <= '0;
      end else begin
        lookup_valid <= bin_coded;
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        lookup_moving[b] <= {bin_moving[b][5:0], bin_value[b] != bin_moving[b][6]};
        lookup_start[b] <= {bin_start[b][5:0], bin_value[b] != bin_start[b][6]};
        cost_moving[b] <= lookup_valid[b] ? rate_table[lookup_moving[b]] : 8'd0;
        cost_start[b] <= lookup_valid[b] ? rate_table[lookup_start[b]] : 8'd0;
      end
    end

    always_comb begin
      sum_moving = '0;
      sum_start = '0;
      for (int b = 0; b < 4; b++) begin
        sum_moving = sum_moving + {2'd0, cost_moving[b]};
        sum_start = sum_start + {2'd0, cost_start[b]};
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        rate_out <= rate_in;
      end else if (drain != 2'd0 || walking) begin
        rate_out <= rate_out + {9'd0, sum_moving} - {9'd0, sum_start};
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        sig_out <= sig_ctx;
        last_out <= last_ctx;
      end else if (walking && block8 && |coded) begin
        for (int i = 0; i < 2; i++) begin
          if (sig_coded[i]) begin
            sig_out[sig_index[i]] <= sig_next8[i];
          end
          if (last_coded[i]) begin
            last_out[last_index[i]] <= last_next8[i];
          end
        end
      end else if (walking && !block8 && |coded) begin
        for (int i = 0; i < 4; i++) begin
          if (slot[i] != 4'd15 && slot[i] <= last_position[3:0]) begin
            sig_out[slot[i]] <= sig_next[i];
          end
          if (slot[i] != 4'd15 && coded4[slot[i]]) begin
            last_out[slot[i]] <= last_next[i];
          end
        end
      end
    end
  end else begin : g_block4
    // every 4x4 context is used once, so the trellis rate is already that of coding order
    always_ff @(posedge clk) begin
      if (start) begin
        rate_out <= rate_in;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        sig_out <= sig_ctx;
        last_out <= last_ctx;
      end else if (walking && |coded) begin
        for (int i = 0; i < 4; i++) begin
          if (slot[i] != 4'd15 && slot[i] <= last_position[3:0]) begin
            sig_out[slot[i]] <= sig_next[i];
          end
          if (slot[i] != 4'd15 && coded4[slot[i]]) begin
            last_out[slot[i]] <= last_next[i];
          end
        end
      end
    end
  end

endmodule
