module imd_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        bridge_request,
  output logic [5:0]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        core_up;
  logic        acknowledge;
  logic        transfer;
  logic        mapped;
  logic        refused;
  logic        launch;
  logic [5:0]  pending_address;
  logic        pending_write;
  logic        clear_request;
  logic        launch_clock_enable;
  logic        launch_clk;

  // acknowledge synchroniser
  // no reset, so that a handshake in flight is followed to its end across either reset before the next request
  // is raised
  imd_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (bridge_acknowledge),
    .q     (acknowledge)
  );

  // the hclk copy of the core reset changes only just after an hclk edge, so the state machine samples it as is
  assign core_up = core_reset_n;

  // address phase decode
  assign transfer = hsel & hready & htrans_active & ((state == IDLE) | (state == ERROR_SECOND));

  always_comb begin
    mapped = 1'b0;
    if (haddr[11:9] == 3'b000) begin
      if (haddr[8]) begin
        mapped = ~haddr[7] & hwrite;
      end else if (haddr[7:5] == 3'b000) begin
        case (haddr[4:2])
          3'd0: mapped = 1'b1;
          3'd1: mapped = ~hwrite;
          3'd4, 3'd5, 3'd6, 3'd7: mapped = 1'b1;
          default: mapped = 1'b0;
        endcase
      end
    end
  end

  assign refused = ~core_up | (hsize != 3'd2) | (haddr[1:0] != 2'b00) | ~mapped;

  always_ff @(posedge hclk) begin
    if (transfer) begin
      pending_address <= {haddr[8], haddr[6:2]};
      pending_write <= hwrite;
    end
  end

  // response state
  // hresetn clears the state machine at an hclk edge, so that the launch decision, which flops without reset sample,
  // never changes between edges; the port outputs take their reset values at once
  state_t next_state;
  logic   next_hreadyout;
  logic   next_hresp;

  always_comb begin
    next_state = state;
    next_hreadyout = hreadyout;
    next_hresp = hresp;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (transfer && refused) begin
          next_state = ERROR_FIRST;
          next_hreadyout = 1'b0;
          next_hresp = 1'b1;
        end else if (transfer) begin
          next_state = LAUNCH;
          next_hreadyout = 1'b0;
          next_hresp = 1'b0;
        end else begin
          next_state = IDLE;
          next_hreadyout = 1'b1;
          next_hresp = 1'b0;
        end
      end
      LAUNCH: begin
        if (!core_up) begin
          next_state = ERROR_FIRST;
          next_hresp = 1'b1;
        end else if (launch) begin
          next_state = WAIT;
        end
      end
      WAIT: begin
        if (!core_up || (acknowledge && bridge_error)) begin
          next_state = ERROR_FIRST;
          next_hresp = 1'b1;
        end else if (acknowledge) begin
          next_state = IDLE;
          next_hreadyout = 1'b1;
        end
      end
      ERROR_FIRST: begin
        next_state = ERROR_SECOND;
        next_hreadyout = 1'b1;
      end
      default: begin
        next_state = IDLE;
        next_hreadyout = 1'b1;
        next_hresp = 1'b0;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= next_hreadyout;
      hresp <= next_hresp;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (state == WAIT && acknowledge && !pending_write) begin
      hrdata <= bridge_read_data;
    end
  end

  // request handshake
  // a new request waits until the previous four-phase handshake has fully ended, because the core samples the
  // address and data registers while its synchronised request is high
  assign launch = (state == LAUNCH) & core_up & ~bridge_request & ~acknowledge;

  // launch registers
  // the launch edge reaches the request, address and data registers through one clock gate, whose enable also
  // holds hresetn: a reset that falls after the address phase stops the whole launch at the next edge, so no
  // request is raised and hwdata is not sampled, while the launch decision itself still changes only at hclk edges
  assign clear_request = bridge_request & (~core_up | acknowledge);
  assign launch_clock_enable = (launch & hresetn) | clear_request;

  imd_clock_gate u_launch_gate (
    .clk       (hclk),
    .enable    (launch_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  // cleared in step with the state machine, so that the request never changes between hclk edges
  always_ff @(posedge launch_clk) begin
    if (!core_up || acknowledge) begin
      bridge_request <= 1'b0;
    end else if (launch) begin
      bridge_request <= 1'b1;
    end
  end

  always_ff @(posedge launch_clk) begin
    if (launch) begin
      bridge_address <= pending_address;
      bridge_write <= pending_write;
      bridge_write_data <= hwdata;
    end
  end

endmodule
