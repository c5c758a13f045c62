module imd_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic        request_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;
  logic        read_done;
  logic [63:0] macro_dout;

  // input flops, no reset so that a reset never moves a macro input
  always_ff @(posedge clk) begin
    request_q <= request;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    write_mask_q <= write_mask;
    read_done <= request_q & ~write_q & ~scan_en;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request_q & ~scan_en),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_dout;
    end
  end

endmodule
