module imd_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic stage_rst_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // in scan the port reset drives the flops directly so that it stays controllable
  assign stage_rst_n = scan_mode ? rst_n : released;

endmodule
