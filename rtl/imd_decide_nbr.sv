module imd_decide_nbr #(
  parameter int SIZE = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,

  input  logic                    load_top,
  input  logic                    load_half,
  input  logic [7:0][7:0]         top_in,
  input  logic [7:0]              above_left_in,

  input  logic [15:0]             left_write,
  input  logic [15:0][7:0]        left_in,

  input  logic                    commit,
  input  logic [2*$clog2(16/SIZE)-1:0] commit_block,
  input  logic [SIZE-1:0][7:0]    commit_right,
  input  logic [SIZE-1:0][7:0]    commit_bottom,

  output logic [15:0][7:0]        top,
  output logic [15:0][7:0]        left,
  output logic [16/SIZE-1:0][7:0]  corner
);

  localparam int N = 16 / SIZE;
  localparam int NB = $clog2(N);

  logic            gated_clk;
  logic [NB-1:0]   block_x;
  logic [NB-1:0]   block_y;

  imd_clock_gate u_gate (
    .clk       (clk),
    .enable    (load_top | (|left_write) | commit),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // luma4x4BlkIdx and luma8x8BlkIdx interleave x and y bits
  generate
    if (SIZE == 4) begin : g_index4
      assign block_x = {commit_block[2], commit_block[0]};
      assign block_y = {commit_block[3], commit_block[1]};
    end else begin : g_index8
      assign block_x = commit_block[0];
      assign block_y = commit_block[1];
    end
  endgenerate

  always_ff @(posedge gated_clk) begin
    // fixed halves: a variable part-select write here becomes a shift with a negative offset in the netlist,
    // which its simulation gets wrong
    if (load_top) begin
      if (load_half) begin
        top[15:8] <= top_in;
      end else begin
        top[7:0] <= top_in;
      end
    end else if (commit) begin
      for (int i = 0; i < SIZE; i++) begin
        top[SIZE * block_x + i] <= commit_bottom[i];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int y = 0; y < 16; y++) begin
      if (left_write[y]) begin
        left[y] <= left_in[y];
      end else if (commit && !load_top && y / SIZE == int'(block_y)) begin
        left[y] <= commit_right[y % SIZE];
      end
    end
  end

  // one corner per block row: the above-left pixel of the row's next block
  always_ff @(posedge gated_clk) begin
    if (load_top && !load_half) begin
      corner[0] <= above_left_in;
      for (int i = 1; i < N; i++) begin
        corner[i] <= left[SIZE * i - 1];
      end
    end else if (commit && !load_top) begin
      corner[block_y] <= top[SIZE * int'(block_x) + SIZE - 1];
    end
  end

endmodule
