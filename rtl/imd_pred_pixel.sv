module imd_pred_pixel #(
  parameter int SIZE = 4,
  parameter int COLUMN = 0
) (
  input  logic [3:0]                 mode,
  input  logic [2:0]                 row,
  input  logic [3*SIZE:0][7:0]       edges,
  input  logic [3*SIZE-1:0][7:0]     average2,
  input  logic [3*SIZE:0][7:0]       average3,
  input  logic [7:0]                 dc,
  output logic [7:0]                 pixel
);

  // edges runs from the bottom left sample through the corner (index SIZE) to the last top sample
  int y;
  int z;

  always_comb begin
    y = int'(row) & (SIZE - 1);
    z = 0;
    pixel = dc;

    case (mode)
      4'd0: pixel = edges[SIZE + 1 + COLUMN];

      4'd1: pixel = edges[SIZE - 1 - y];

      4'd3: pixel = average3[SIZE + 2 + COLUMN + y];

      4'd4: pixel = average3[SIZE + COLUMN - y];

      4'd5: begin
        z = 2 * COLUMN - y;
        if (z >= 0 && z % 2 == 0) begin
          pixel = average2[SIZE + COLUMN - y / 2];
        end else if (z >= -1) begin
          pixel = average3[SIZE + COLUMN - y / 2];
        end else begin
          pixel = average3[SIZE + 1 + 2 * COLUMN - y];
        end
      end

      4'd6: begin
        z = 2 * y - COLUMN;
        if (z < 0) begin
          pixel = average3[SIZE - 1 - z];
        end else if (z % 2 == 0) begin
          pixel = average2[SIZE - 1 - z / 2];
        end else begin
          pixel = average3[SIZE - 1 - (z - 1) / 2];
        end
      end

      4'd7: begin
        if (y % 2 == 0) begin
          pixel = average2[SIZE + 1 + COLUMN + y / 2];
        end else begin
          pixel = average3[SIZE + 2 + COLUMN + y / 2];
        end
      end

      4'd8: begin
        z = COLUMN + 2 * y;
        if (z > 2 * SIZE - 3) begin
          pixel = edges[0];
        end else if (z == 2 * SIZE - 3) begin
          pixel = average3[0];
        end else if (z % 2 == 0) begin
          pixel = average2[SIZE - 2 - z / 2];
        end else begin
          pixel = average3[SIZE - 2 - (z - 1) / 2];
        end
      end

      default: pixel = dc;
    endcase
  end

endmodule
