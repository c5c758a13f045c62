module imd_pred_pixel #(
  parameter int COLUMN = 0,
  parameter int ROW = 0
) (
  input  logic [3:0]        mode,
  input  logic [37:0][7:0]  samples,
  input  logic [7:0]        dc,
  output logic [7:0]        pixel
);

  // samples holds the edges (0 to 12, from the bottom left sample through the corner at 4 to the last top sample),
  // their averages of two (13 to 24) and their averages of three (25 to 37)
  localparam int EDGE = 0;
  localparam int AVERAGE2 = 1;
  localparam int AVERAGE3 = 2;

  // source of a mode at this position, as kind * 16 + index
  function automatic int source(int mode_number);
    int z;
    case (mode_number)
      0: return EDGE * 16 + 5 + COLUMN;
      1: return EDGE * 16 + 3 - ROW;
      3: return AVERAGE3 * 16 + 6 + COLUMN + ROW;
      4: return AVERAGE3 * 16 + 4 + COLUMN - ROW;
      5: begin
        z = 2 * COLUMN - ROW;
        if (z >= 0 && z % 2 == 0) return AVERAGE2 * 16 + 4 + COLUMN - ROW / 2;
        if (z >= -1) return AVERAGE3 * 16 + 4 + COLUMN - ROW / 2;
        return AVERAGE3 * 16 + 5 + 2 * COLUMN - ROW;
      end
      6: begin
        z = 2 * ROW - COLUMN;
        if (z < 0) return AVERAGE3 * 16 + 3 - z;
        if (z % 2 == 0) return AVERAGE2 * 16 + 3 - z / 2;
        return AVERAGE3 * 16 + 3 - (z - 1) / 2;
      end
      7: begin
        if (ROW % 2 == 0) return AVERAGE2 * 16 + 5 + COLUMN + ROW / 2;
        return AVERAGE3 * 16 + 6 + COLUMN + ROW / 2;
      end
      default: begin
        z = COLUMN + 2 * ROW;
        if (z > 5) return EDGE * 16;
        if (z == 5) return AVERAGE3 * 16;
        if (z % 2 == 0) return AVERAGE2 * 16 + 2 - z / 2;
        return AVERAGE3 * 16 + 2 - (z - 1) / 2;
      end
    endcase
  endfunction

  logic [15:0][7:0] candidate;

  for (genvar m = 9; m < 16; m++) begin : g_unused
    assign candidate[m] = dc;
  end

  for (genvar m = 0; m < 9; m++) begin : g_mode
    localparam int KIND = source(m) / 16;
    localparam int INDEX = source(m) % 16;

    if (m == 2) begin : g_dc
      assign candidate[m] = dc;
    end else begin : g_sample
      assign candidate[m] = samples[(KIND == AVERAGE3 ? 25 : 13 * KIND) + INDEX];
    end
  end

  assign pixel = candidate[mode];

endmodule
