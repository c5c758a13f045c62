module imd_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bridge_request,
  input  logic [5:0]       bridge_address,
  input  logic             bridge_write,
  input  logic [31:0]      bridge_write_data,
  output logic             bridge_acknowledge,
  output logic             bridge_error,
  output logic [31:0]      bridge_read_data,
  input  logic             src_partial,
  input  logic [1:0]       partial_banks,
  input  logic             src_resync,
  input  logic             record_accepted,
  input  logic             record_bank,
  input  logic             update_finished,
  input  logic             update_bank,
  input  logic             output_finished,
  input  logic             output_bank,
  output logic             enable,
  output logic [5:0]       bank0_qp,
  output logic [5:0]       bank1_qp,
  output logic [16:0]      bank0_lambda,
  output logic [16:0]      bank1_lambda,
  output logic [1023:0]    rate_table
);

  logic        request;
  logic        access;
  logic [2:0]  bank0_users;
  logic [2:0]  bank1_users;
  logic [1:0]  bank_busy;
  logic        idle;
  logic        write_control;
  logic [1:0]  write_qp;
  logic [1:0]  write_lambda;
  logic        write_table;
  logic        refused;
  logic [31:0] read_value;

  // request synchroniser and guard
  // the synchroniser has no reset, so that it shows the request line as it is when a core reset ends. a request
  // is taken only after the line has been seen low since the core reset began, so that a request which the bridge
  // has already ended with ERROR is never performed
  logic reset_previous;
  logic request_armed;

  imd_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bridge_request),
    .q     (request)
  );

  always_ff @(posedge clk) begin
    reset_previous <= rst_n;
    if (!request) begin
      request_armed <= 1'b1;
    end else if (reset_previous && !rst_n) begin
      request_armed <= 1'b0;
    end
  end

  // bank users
  logic [1:0] bank_added;
  logic [1:0] bank_updated;
  logic [1:0] bank_sent;

  assign bank_added = {record_accepted & record_bank, record_accepted & ~record_bank};
  assign bank_updated = {update_finished & update_bank, update_finished & ~update_bank};
  assign bank_sent = {output_finished & output_bank, output_finished & ~output_bank};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_users <= '0;
      bank1_users <= '0;
    end else begin
      bank0_users <= bank0_users + {2'b00, bank_added[0]} - {2'b00, bank_updated[0]} - {2'b00, bank_sent[0]};
      bank1_users <= bank1_users + {2'b00, bank_added[1]} - {2'b00, bank_updated[1]} - {2'b00, bank_sent[1]};
    end
  end

  // a record that is partly received holds its bank from its header beat, and an accepted one from the cycle of its
  // acceptance, in which the source side no longer counts it and the user count does not count it yet
  assign bank_busy[0] = (bank0_users != '0) | partial_banks[0] | bank_added[0];
  assign bank_busy[1] = (bank1_users != '0) | partial_banks[1] | bank_added[1];
  assign idle = ~src_partial & ~bank_busy[0] & ~bank_busy[1];

  // access decode
  // the core reset clears the acknowledge at once, while the request stays high until the bridge lowers it; the reset
  // itself keeps the core from performing that request again, or any request, while the reset lasts
  assign access = request & request_armed & ~bridge_acknowledge & rst_n;

  always_comb begin
    write_control = 1'b0;
    write_qp = 2'b00;
    write_lambda = 2'b00;
    write_table = 1'b0;
    refused = 1'b0;
    read_value = '0;
    if (bridge_address[5]) begin
      write_table = bridge_write;
      refused = enable | ~idle;
    end else begin
      case (bridge_address[2:0])
        3'd0: begin
          write_control = bridge_write;
          read_value[0] = enable;
        end
        3'd1: begin
          read_value[4:0] = {src_resync, 1'b0, bank_busy, idle};
        end
        3'd4: begin
          write_qp[0] = bridge_write;
          refused = bridge_write & (bank_busy[0] | (bridge_write_data[5:0] > 6'd51));
          read_value[5:0] = bank0_qp;
        end
        3'd5: begin
          write_lambda[0] = bridge_write;
          refused = bridge_write & bank_busy[0];
          read_value[20:16] = bank0_lambda[16:12];
          read_value[11:0] = bank0_lambda[11:0];
        end
        3'd6: begin
          write_qp[1] = bridge_write;
          refused = bridge_write & (bank_busy[1] | (bridge_write_data[5:0] > 6'd51));
          read_value[5:0] = bank1_qp;
        end
        3'd7: begin
          write_lambda[1] = bridge_write;
          refused = bridge_write & bank_busy[1];
          read_value[20:16] = bank1_lambda[16:12];
          read_value[11:0] = bank1_lambda[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // bridge response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
    end else if (!request) begin
      bridge_acknowledge <= 1'b0;
    end else if (access) begin
      bridge_acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      bridge_error <= refused;
      bridge_read_data <= read_value;
    end
  end

  // control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (access && write_control) begin
      enable <= bridge_write_data[0];
    end
  end

  // configuration banks
  logic [1:0] bank_clock;

  imd_clock_gate u_bank0_gate (
    .clk       (clk),
    .enable    (access & ~refused & (write_qp[0] | write_lambda[0])),
    .scan_en   (scan_en),
    .gated_clk (bank_clock[0])
  );

  imd_clock_gate u_bank1_gate (
    .clk       (clk),
    .enable    (access & ~refused & (write_qp[1] | write_lambda[1])),
    .scan_en   (scan_en),
    .gated_clk (bank_clock[1])
  );

  always_ff @(posedge bank_clock[0]) begin
    if (write_qp[0]) begin
      bank0_qp <= bridge_write_data[5:0];
    end
    if (write_lambda[0]) begin
      bank0_lambda <= {bridge_write_data[20:16], bridge_write_data[11:0]};
    end
  end

  always_ff @(posedge bank_clock[1]) begin
    if (write_qp[1]) begin
      bank1_qp <= bridge_write_data[5:0];
    end
    if (write_lambda[1]) begin
      bank1_lambda <= {bridge_write_data[20:16], bridge_write_data[11:0]};
    end
  end

  // rate table, one clock gate per word
  logic table_written;

  assign table_written = access & write_table & ~refused;

  for (genvar word = 0; word < 32; word++) begin : g_table
    logic        word_clock;
    logic [31:0] word_value;

    imd_clock_gate u_gate (
      .clk       (clk),
      .enable    (table_written & (bridge_address[4:0] == 5'(word))),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_value <= bridge_write_data;
    end

    assign rate_table[32*word+31:32*word] = word_value;
  end

endmodule
