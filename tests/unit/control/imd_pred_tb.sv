module imd_pred_tb;

  import imd_pred_reference::*;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [3:0]        mb_avail;
  logic              p4_load = 1'b0;
  logic [3:0]        p4_block = '0;
  logic [23:0][7:0]  nbr_p4_top;
  logic [15:0][7:0]  nbr_p4_left;
  logic [3:0][7:0]   nbr_p4_corner;
  logic              p4_generate = 1'b0;
  logic [3:0]        p4_mode = '0;
  logic [15:0][7:0]  p4_pred;
  logic              p8_load = 1'b0;
  logic [1:0]        p8_block = '0;
  logic [23:0][7:0]  nbr_p8_top;
  logic [15:0][7:0]  nbr_p8_left;
  logic [1:0][7:0]   nbr_p8_corner;
  logic              p8_start = 1'b0;
  logic [3:0]        p8_mode = '0;
  logic              p8_generate = 1'b0;
  logic [7:0][7:0]   p8_pred;

  imd_pred dut (.*);

  int errors = 0;
  int checks = 0;

  // macroblock start values, as imd_decide loads them
  task automatic start_macroblock();
    for (int x = 0; x < 24; x++) begin
      nbr_p4_top[x] = 8'(above_row[x + 1]);
      nbr_p8_top[x] = 8'(above_row[x + 1]);
    end
    for (int y = 0; y < 16; y++) begin
      nbr_p4_left[y] = 8'(left_column[y]);
      nbr_p8_left[y] = 8'(left_column[y]);
    end
    nbr_p4_corner[0] = 8'(above_row[0]);
    for (int i = 1; i < 4; i++) begin
      nbr_p4_corner[i] = 8'(left_column[4 * i - 1]);
    end
    nbr_p8_corner[0] = 8'(above_row[0]);
    nbr_p8_corner[1] = 8'(left_column[7]);
  endtask

  // winner of a block written into the neighbour registers
  task automatic commit4(int block);
    int bx;
    int by;
    bx = (block & 1) | ((block >> 1) & 2);
    by = ((block >> 1) & 1) | ((block >> 2) & 2);
    nbr_p4_corner[by] = nbr_p4_top[4 * bx + 3];
    for (int i = 0; i < 4; i++) begin
      nbr_p4_top[4 * bx + i] = 8'(winners4[4 * by + 3][4 * bx + i]);
      nbr_p4_left[4 * by + i] = 8'(winners4[4 * by + i][4 * bx + 3]);
    end
  endtask

  task automatic commit8(int block);
    int bx;
    int by;
    bx = block & 1;
    by = block >> 1;
    nbr_p8_corner[by] = nbr_p8_top[8 * bx + 7];
    for (int i = 0; i < 8; i++) begin
      nbr_p8_top[8 * bx + i] = 8'(winners8[8 * by + 7][8 * bx + i]);
      nbr_p8_left[8 * by + i] = 8'(winners8[8 * by + i][8 * bx + 7]);
    end
  endtask

  task automatic check_block4(int block);
    int want;
    gather(4, block);
    @(negedge clk);
    p4_load = 1'b1;
    p4_block = 4'(block);
    @(negedge clk);
    p4_load = 1'b0;
    for (int mode = 0; mode < 9; mode++) begin
      if (!mode_legal(mode)) continue;
      p4_generate = 1'b1;
      p4_mode = 4'(mode);
      @(negedge clk);
      p4_generate = 1'b0;
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          want = expected(4, mode, x, y);
          checks++;
          if (int'(p4_pred[4 * y + x]) != want) begin
            errors++;
            if (errors < 20) $display("4x4 block %0d mode %0d (%0d,%0d): got %0d want %0d avail %b", block, mode, x, y, p4_pred[4 * y + x], want, avail);
          end
        end
      end
    end
  endtask

  task automatic check_block8(int block);
    int want;
    gather(8, block);
    filter8();
    @(negedge clk);
    p8_load = 1'b1;
    p8_block = 2'(block);
    @(negedge clk);
    p8_load = 1'b0;
    @(negedge clk);
    for (int mode = 0; mode < 9; mode++) begin
      if (!mode_legal(mode)) continue;
      p8_start = 1'b1;
      p8_mode = 4'(mode);
      @(negedge clk);
      p8_start = 1'b0;
      p8_mode = 4'($urandom);
      for (int y = 0; y < 8; y++) begin
        while ($urandom_range(0, 3) == 0) @(negedge clk);
        p8_generate = 1'b1;
        @(negedge clk);
        p8_generate = 1'b0;
        for (int x = 0; x < 8; x++) begin
          want = expected(8, mode, x, y);
          checks++;
          if (int'(p8_pred[x]) != want) begin
            errors++;
            if (errors < 20) $display("8x8 block %0d mode %0d (%0d,%0d): got %0d want %0d avail %b", block, mode, x, y, p8_pred[x], want, mb_avail);
          end
        end
      end
    end
  endtask

  initial begin
    for (int run = 0; run < 64; run++) begin
      style = run % 4;
      mb_avail = 4'(run % 16);
      avail = mb_avail;
      for (int i = 0; i < 25; i++) above_row[i] = random_pixel();
      for (int i = 0; i < 16; i++) left_column[i] = random_pixel();
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          winners4[y][x] = random_pixel();
          winners8[y][x] = random_pixel();
        end
      end
      start_macroblock();
      for (int block = 0; block < 16; block++) begin
        check_block4(block);
        commit4(block);
      end
      for (int block = 0; block < 4; block++) begin
        check_block8(block);
        commit8(block);
      end
    end
    $display("imd_pred: %0d pixels checked, %0d errors", checks, errors);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
