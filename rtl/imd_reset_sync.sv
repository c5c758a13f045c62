module imd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;

  // both edges of the port reset are synchronised, so that the reset of this domain changes only just after an
  // edge of clk. the clock must run while the port reset is low
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  // in scan the port reset drives the flops directly so that it stays controllable
  assign sync_rst_n = scan_mode ? rst_n : held;

endmodule
