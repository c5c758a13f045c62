module gerda_imd_tb_checks
  import gerda_imd_tb_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        src_valid,
  input logic        src_first,
  input logic [63:0] src_data,
  input logic        src_ready,
  input logic        enc_valid,
  input logic [71:0] enc_data,
  input logic        enc_ready,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata,
  input logic        src_ready_allowed
);

  // reset values are judged from the third edge in reset, once the synchronizers have passed it on
  int core_reset_edges = 0;
  int core_low_edges = 0;
  int ahb_reset_edges = 0;
  bit core_was_in_reset = 1;
  logic enc_stalled = 1'b0;
  logic [71:0] enc_held = '0;
  logic src_stalled = 1'b0;
  logic [64:0] src_held = '0;
  logic [71:0] enc_last = '0;

  // source and coder link
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_reset_edges < 3)
        core_reset_edges++;
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    if (!core_rst_n)
      enc_last = '0;
    if (!core_rst_n && core_low_edges >= 3) begin
      check(src_ready === 1'b0, "src_ready high during core reset");
      check(enc_valid === 1'b0, "enc_valid high during core reset");
      check(enc_data === '0, "enc_data not zero during core reset");
    end else if (core_rst_n && core_reset_edges >= 3) begin
      check(!$isunknown(src_ready), "src_ready unknown");
      check(!$isunknown(enc_valid), "enc_valid unknown");
      if (enc_valid === 1'b1)
        check(!$isunknown(enc_data), "enc_data unknown while enc_valid");
      if (enc_valid === 1'b0)
        check(enc_data === enc_last, "enc_data changed while enc_valid is low");
      if (enc_stalled && !core_was_in_reset)
        check(enc_valid === 1'b1 && enc_data === enc_held, "enc_valid or enc_data changed before enc_ready");
      if (src_stalled && !core_was_in_reset)
        check(src_valid && {src_first, src_data} === src_held, "source beat changed before src_ready");
      if (src_ready === 1'b1)
        check(src_ready_allowed, "src_ready high while enable is clear or the tables are built");
    end
    core_was_in_reset = !core_rst_n;
    enc_stalled = enc_valid === 1'b1 && enc_ready !== 1'b1;
    enc_held = enc_data;
    src_stalled = src_valid && src_ready !== 1'b1;
    src_held = {src_first, src_data};
    if (core_rst_n && enc_valid === 1'b1 && enc_ready === 1'b1)
      enc_last = enc_data;
  end

  logic address_sampled = 1'b0;
  logic read_sampled = 1'b0;
  logic error_first = 1'b0;
  logic [31:0] read_last = '0;

  // ahb-lite responses
  always @(posedge hclk) begin
    if (!hresetn && ahb_reset_edges < 3)
      ahb_reset_edges++;
    if (!hresetn && ahb_reset_edges >= 3) begin
      check(hreadyout === 1'b1, "hreadyout low during hresetn");
      check(hresp === 1'b0, "hresp high during hresetn");
      check(hrdata === '0, "hrdata not zero during hresetn");
    end
    if (!hresetn) begin
      address_sampled = 1'b0;
      error_first = 1'b0;
      read_last = '0;
    end else if (ahb_reset_edges >= 3) begin
      check(!$isunknown(hreadyout), "hreadyout unknown");
      check(!$isunknown(hresp), "hresp unknown");
      if (error_first)
        check(hresp === 1'b1 && hreadyout === 1'b1, "error response not completed in its second cycle");
      if (hresp === 1'b1 && hreadyout === 1'b1)
        check(error_first, "error response without its first cycle");
      if (!address_sampled)
        check(hreadyout === 1'b1 && hresp === 1'b0, "no zero-wait okay after an idle or unselected transfer");
      if (address_sampled && read_sampled && hreadyout === 1'b1 && hresp === 1'b0) begin
        check(!$isunknown(hrdata), "hrdata unknown at the end of a read");
        read_last = hrdata;
      end else if (hresp === 1'b0) begin
        check(hrdata === read_last, "hrdata changed outside the end of a read or its ERROR response");
      end else if (address_sampled && read_sampled) begin
        read_last = hrdata;
      end
      error_first = hresp === 1'b1 && hreadyout === 1'b0;
      if (hready) begin
        address_sampled = hsel && htrans[1];
        read_sampled = !hwrite;
      end
    end
  end

  // outputs move only just after a rising edge of their own clock, also around core_rst_n edges
  localparam realtime OUTPUT_DELAY = 0.5;
  realtime core_rise = -1.0;
  realtime ahb_rise = -1.0;

  always @(posedge core_clk)
    core_rise = $realtime;

  always @(posedge hclk)
    ahb_rise = $realtime;

  always @(src_ready or enc_valid or enc_data)
    if (core_reset_edges >= 3)
      check(core_rise >= 0.0 && $realtime - core_rise <= OUTPUT_DELAY,
            $sformatf("src_ready, enc_valid or enc_data changed %.3f ns after the last rising edge of core_clk",
                      $realtime - core_rise));

  // hresetn sets hreadyout and hresp at once, also when it falls inside a cycle
  always @(hreadyout or hresp)
    if (ahb_reset_edges >= 3 && hresetn !== 1'b0)
      check(ahb_rise >= 0.0 && $realtime - ahb_rise <= OUTPUT_DELAY,
            $sformatf("hreadyout or hresp changed %.3f ns after the last rising edge of hclk", $realtime - ahb_rise));

endmodule
