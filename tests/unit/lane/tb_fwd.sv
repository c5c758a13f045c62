module tb_fwd;

  parameter bit HAS4 = 1'b1;
  parameter bit HAS8 = 1'b1;
  parameter int CASES = 40;
  localparam int RECORD = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [31:0] mem [CASES * RECORD];

  logic [5:0]         mb_qp;
  logic [16:0]        mb_lambda;
  logic               fe4_valid;
  logic [15:0][7:0]   fe4_source;
  logic [15:0][7:0]   fe4_pred;
  logic               fe8_valid;
  logic               fe8_replay;
  logic [2:0]         fe8_row;
  logic [7:0][7:0]    fe8_source;
  logic [7:0][7:0]    fe8_pred;
  logic               lane_start;
  logic               lane_path;
  logic               coef_valid;
  logic               coef_ready;
  logic               coef_last;
  logic [5:0]         coef_position;
  logic [11:0]        coef_q;
  logic               coef_sign;
  logic [15:0]        coef_dd1;
  logic [15:0]        coef_dd0;
  logic signed [15:0] coef_dq;

  imd_fwd #(.HAS4(HAS4), .HAS8(HAS8)) u_fwd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .mb_qp         (mb_qp),
    .mb_lambda     (mb_lambda),
    .fe4_valid     (fe4_valid),
    .fe4_source    (fe4_source),
    .fe4_pred      (fe4_pred),
    .fe8_valid     (fe8_valid),
    .fe8_replay    (fe8_replay),
    .fe8_row       (fe8_row),
    .fe8_source    (fe8_source),
    .fe8_pred      (fe8_pred),
    .lane_start    (lane_start),
    .lane_path     (lane_path),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_last     (coef_last),
    .coef_position (coef_position),
    .coef_q        (coef_q),
    .coef_sign     (coef_sign),
    .coef_dd1      (coef_dd1),
    .coef_dd0      (coef_dd0),
    .coef_dq       (coef_dq)
  );

  int errors = 0;
  int tested = 0;

  task automatic check(input string what, input int item, input int got, input int want);
    if (got != want) begin
      errors++;
      if (errors < 20) begin
        $display("case %0d: %s is %0d, expected %0d", item, what, got, want);
      end
    end
  endtask

  // the trellis side takes beats with random stalls
  always @(negedge clk) begin
    coef_ready <= ($urandom % 4) != 0;
  end

  initial begin
    $readmemh("fwd.hex", mem);
    fe4_valid = 1'b0;
    fe8_valid = 1'b0;
    fe8_replay = 1'b0;
    lane_start = 1'b0;
    lane_path = 1'b0;
    mb_qp = 6'd0;
    mb_lambda = 17'd0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < CASES; c++) begin
      int base;
      int size;
      int received;
      int timeout;
      base = c * RECORD;
      size = mem[base][0] ? 8 : 4;
      if ((size == 8 && !HAS8) || (size == 4 && !HAS4)) begin
        continue;
      end
      tested++;

      @(negedge clk);
      mb_qp = mem[base + 1][5:0];
      mb_lambda = mem[base + 2][16:0];
      repeat (14) @(negedge clk);
      lane_path = size == 8;
      if (size == 4) begin
        for (int i = 0; i < 16; i++) begin
          fe4_source[i] = mem[base + 3 + 8 * (i / 4) + i % 4][15:8];
          fe4_pred[i] = mem[base + 3 + 8 * (i / 4) + i % 4][7:0];
        end
        fe4_valid = 1'b1;
        lane_start = 1'b1;
        @(negedge clk);
        fe4_valid = 1'b0;
        lane_start = 1'b0;
      end else begin
        for (int y = 0; y < 8; y++) begin
          for (int x = 0; x < 8; x++) begin
            fe8_source[x] = mem[base + 3 + 8 * y + x][15:8];
            fe8_pred[x] = mem[base + 3 + 8 * y + x][7:0];
          end
          fe8_row = 3'(y);
          fe8_valid = 1'b1;
          lane_start = y == 7;
          @(negedge clk);
          fe8_valid = 1'b0;
          lane_start = 1'b0;
          if (y == 3) begin
            @(negedge clk);
          end
        end
      end

      received = 0;
      timeout = 0;
      while (received < size * size) begin
        @(posedge clk);
        timeout++;
        if (timeout > 1000) begin
          $display("case %0d: stream stopped after %0d", c, received);
          $finish;
        end
        if (coef_valid && coef_ready) begin
          int word;
          word = base + 80 + 4 * received;
          check("position", c, int'(coef_position), int'(mem[word][18:13]));
          check("sign", c, int'(coef_sign), int'(mem[word][12]));
          check("q", c, int'(coef_q), int'(mem[word][11:0]));
          if (mem[word][11:0] >= 2) begin
            check("dd1", c, int'(coef_dd1), int'(mem[word + 1]));
          end
          check("dd0", c, int'(coef_dd0), int'(mem[word + 2]));
          if (size == 4) begin
            check("dq", c, int'(coef_dq), int'(signed'(mem[word + 3][15:0])));
          end
          check("last", c, int'(coef_last), int'(received == size * size - 1));
          received++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS %0d cases", tested);
    end else begin
      $display("FAIL %0d errors in %0d cases", errors, tested);
    end
    $finish;
  end

endmodule
