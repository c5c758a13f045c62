module imd_pred_model_tb;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [3:0]        mb_avail = '0;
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

  // vector: avail 3:0, block 7:4, mode 11:8, top, left, corner, then the expected samples from bit 364
  logic [511:0]  vectors4[4096];
  logic [1023:0] vectors8[4096];
  int errors = 0;
  int count4 = 0;
  int count8 = 0;
  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/control/vectors";
    for (int i = 0; i < 4096; i++) begin
      vectors4[i] = '1;
      vectors8[i] = '1;
    end
    $readmemh({folder, "/pred4.hex"}, vectors4);
    $readmemh({folder, "/pred8.hex"}, vectors8);

    for (int i = 0; i < 4096 && vectors4[i][11:0] != 12'hfff; i++) begin
      @(negedge clk);
      mb_avail = vectors4[i][3:0];
      p4_block = vectors4[i][7:4];
      nbr_p4_top = vectors4[i][12 +: 192];
      nbr_p4_left = vectors4[i][204 +: 128];
      nbr_p4_corner = vectors4[i][332 +: 32];
      p4_load = 1'b1;
      @(negedge clk);
      p4_load = 1'b0;
      p4_generate = 1'b1;
      p4_mode = vectors4[i][11:8];
      @(negedge clk);
      p4_generate = 1'b0;
      if (p4_pred != vectors4[i][364 +: 128]) begin
        errors++;
        if (errors < 10) $display("4x4 vector %0d block %0d mode %0d avail %b: %h, want %h", i, p4_block, p4_mode, mb_avail, p4_pred, vectors4[i][364 +: 128]);
      end
      count4++;
    end

    for (int i = 0; i < 4096 && vectors8[i][11:0] != 12'hfff; i++) begin
      @(negedge clk);
      mb_avail = vectors8[i][3:0];
      p8_block = vectors8[i][5:4];
      nbr_p8_top = vectors8[i][12 +: 192];
      nbr_p8_left = vectors8[i][204 +: 128];
      nbr_p8_corner = vectors8[i][332 +: 16];
      p8_load = 1'b1;
      @(negedge clk);
      p8_load = 1'b0;
      @(negedge clk);
      p8_start = 1'b1;
      p8_mode = vectors8[i][11:8];
      @(negedge clk);
      p8_start = 1'b0;
      for (int y = 0; y < 8; y++) begin
        p8_generate = 1'b1;
        @(negedge clk);
        p8_generate = 1'b0;
        if (p8_pred != vectors8[i][364 + 64 * y +: 64]) begin
          errors++;
          if (errors < 10) $display("8x8 vector %0d block %0d mode %0d row %0d avail %b: %h, want %h", i, p8_block, p8_mode, y, mb_avail, p8_pred, vectors8[i][364 + 64 * y +: 64]);
        end
      end
      count8++;
    end

    $display("imd_pred against the model: %0d 4x4 and %0d 8x8 vectors, %0d errors", count4, count8, errors);
    if (errors == 0 && count4 > 0 && count8 > 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
