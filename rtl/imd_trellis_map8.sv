module imd_trellis_map8 (
  input  logic [5:0] position,
  output logic [3:0] sig,
  output logic [3:0] last
);

  // ctxIdxInc of significant_coeff_flag and last_significant_coeff_flag, frame 8x8 blocks
  always_comb begin
    case (position)
      6'd0: begin
        sig = 4'd0;
        last = 4'd0;
      end
      6'd1: begin
        sig = 4'd1;
        last = 4'd1;
      end
      6'd2: begin
        sig = 4'd2;
        last = 4'd1;
      end
      6'd3: begin
        sig = 4'd3;
        last = 4'd1;
      end
      6'd4: begin
        sig = 4'd4;
        last = 4'd1;
      end
      6'd5: begin
        sig = 4'd5;
        last = 4'd1;
      end
      6'd6: begin
        sig = 4'd5;
        last = 4'd1;
      end
      6'd7: begin
        sig = 4'd4;
        last = 4'd1;
      end
      6'd8: begin
        sig = 4'd4;
        last = 4'd1;
      end
      6'd9: begin
        sig = 4'd3;
        last = 4'd1;
      end
      6'd10: begin
        sig = 4'd3;
        last = 4'd1;
      end
      6'd11: begin
        sig = 4'd4;
        last = 4'd1;
      end
      6'd12: begin
        sig = 4'd4;
        last = 4'd1;
      end
      6'd13: begin
        sig = 4'd4;
        last = 4'd1;
      end
      6'd14: begin
        sig = 4'd5;
        last = 4'd1;
      end
      6'd15: begin
        sig = 4'd5;
        last = 4'd1;
      end
      6'd16: begin
        sig = 4'd4;
        last = 4'd2;
      end
      6'd17: begin
        sig = 4'd4;
        last = 4'd2;
      end
      6'd18: begin
        sig = 4'd4;
        last = 4'd2;
      end
      6'd19: begin
        sig = 4'd4;
        last = 4'd2;
      end
      6'd20: begin
        sig = 4'd3;
        last = 4'd2;
      end
      6'd21: begin
        sig = 4'd3;
        last = 4'd2;
      end
      6'd22: begin
        sig = 4'd6;
        last = 4'd2;
      end
      6'd23: begin
        sig = 4'd7;
        last = 4'd2;
      end
      6'd24: begin
        sig = 4'd7;
        last = 4'd2;
      end
      6'd25: begin
        sig = 4'd7;
        last = 4'd2;
      end
      6'd26: begin
        sig = 4'd8;
        last = 4'd2;
      end
      6'd27: begin
        sig = 4'd9;
        last = 4'd2;
      end
      6'd28: begin
        sig = 4'd10;
        last = 4'd2;
      end
      6'd29: begin
        sig = 4'd9;
        last = 4'd2;
      end
      6'd30: begin
        sig = 4'd8;
        last = 4'd2;
      end
      6'd31: begin
        sig = 4'd7;
        last = 4'd2;
      end
      6'd32: begin
        sig = 4'd7;
        last = 4'd3;
      end
      6'd33: begin
        sig = 4'd6;
        last = 4'd3;
      end
      6'd34: begin
        sig = 4'd11;
        last = 4'd3;
      end
      6'd35: begin
        sig = 4'd12;
        last = 4'd3;
      end
      6'd36: begin
        sig = 4'd13;
        last = 4'd3;
      end
      6'd37: begin
        sig = 4'd11;
        last = 4'd3;
      end
      6'd38: begin
        sig = 4'd6;
        last = 4'd3;
      end
      6'd39: begin
        sig = 4'd7;
        last = 4'd3;
      end
      6'd40: begin
        sig = 4'd8;
        last = 4'd4;
      end
      6'd41: begin
        sig = 4'd9;
        last = 4'd4;
      end
      6'd42: begin
        sig = 4'd14;
        last = 4'd4;
      end
      6'd43: begin
        sig = 4'd10;
        last = 4'd4;
      end
      6'd44: begin
        sig = 4'd9;
        last = 4'd4;
      end
      6'd45: begin
        sig = 4'd8;
        last = 4'd4;
      end
      6'd46: begin
        sig = 4'd6;
        last = 4'd4;
      end
      6'd47: begin
        sig = 4'd11;
        last = 4'd4;
      end
      6'd48: begin
        sig = 4'd12;
        last = 4'd5;
      end
      6'd49: begin
        sig = 4'd13;
        last = 4'd5;
      end
      6'd50: begin
        sig = 4'd11;
        last = 4'd5;
      end
      6'd51: begin
        sig = 4'd6;
        last = 4'd5;
      end
      6'd52: begin
        sig = 4'd9;
        last = 4'd6;
      end
      6'd53: begin
        sig = 4'd14;
        last = 4'd6;
      end
      6'd54: begin
        sig = 4'd10;
        last = 4'd6;
      end
      6'd55: begin
        sig = 4'd9;
        last = 4'd6;
      end
      6'd56: begin
        sig = 4'd11;
        last = 4'd7;
      end
      6'd57: begin
        sig = 4'd12;
        last = 4'd7;
      end
      6'd58: begin
        sig = 4'd13;
        last = 4'd7;
      end
      6'd59: begin
        sig = 4'd11;
        last = 4'd7;
      end
      6'd60: begin
        sig = 4'd14;
        last = 4'd8;
      end
      6'd61: begin
        sig = 4'd10;
        last = 4'd8;
      end
      6'd62: begin
        sig = 4'd12;
        last = 4'd8;
      end
      default: begin
        sig = 4'd0;
        last = 4'd0;
      end
    endcase
  end

endmodule
