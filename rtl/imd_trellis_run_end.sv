module imd_trellis_run_end (
  input  logic [6:0] state,
  input  logic [3:0] count,
  output logic [6:0] next
);

  logic [77:0] chain;
  logic [3:0]  depth;
  logic [5:0]  mps_end;
  logic [5:0]  lps_end;
  logic [3:0]  after_flip;
  logic [6:0]  run_state;
  logic [6:0]  zero_state;

  // states reached by 1..13 LPS transitions, and the number of them down to state 0
  always_comb begin
    case (state[5:0])
      6'd0: begin
        chain = 78'h00000000000000000000;
        depth = 4'd0;
      end
      6'd1: begin
        chain = 78'h00000000000000000000;
        depth = 4'd1;
      end
      6'd2: begin
        chain = 78'h00000000000000000001;
        depth = 4'd2;
      end
      6'd3: begin
        chain = 78'h00000000000000000042;
        depth = 4'd3;
      end
      6'd4: begin
        chain = 78'h00000000000000000042;
        depth = 4'd3;
      end
      6'd5: begin
        chain = 78'h00000000000000001084;
        depth = 4'd4;
      end
      6'd6: begin
        chain = 78'h00000000000000001084;
        depth = 4'd4;
      end
      6'd7: begin
        chain = 78'h00000000000000042105;
        depth = 4'd5;
      end
      6'd8: begin
        chain = 78'h00000000000000042106;
        depth = 4'd5;
      end
      6'd9: begin
        chain = 78'h00000000000001084147;
        depth = 4'd6;
      end
      6'd10: begin
        chain = 78'h00000000000001084188;
        depth = 4'd6;
      end
      6'd11: begin
        chain = 78'h000000000000421051c9;
        depth = 4'd7;
      end
      6'd12: begin
        chain = 78'h000000000000421051c9;
        depth = 4'd7;
      end
      6'd13: begin
        chain = 78'h0000000000108414724b;
        depth = 4'd8;
      end
      6'd14: begin
        chain = 78'h0000000000108414724b;
        depth = 4'd8;
      end
      6'd15: begin
        chain = 78'h0000000000108414724c;
        depth = 4'd8;
      end
      6'd16: begin
        chain = 78'h000000000421051c92cd;
        depth = 4'd9;
      end
      6'd17: begin
        chain = 78'h000000000421051c92cd;
        depth = 4'd9;
      end
      6'd18: begin
        chain = 78'h000000000421051c930f;
        depth = 4'd9;
      end
      6'd19: begin
        chain = 78'h000000000421051c930f;
        depth = 4'd9;
      end
      6'd20: begin
        chain = 78'h0000000108414724b350;
        depth = 4'd10;
      end
      6'd21: begin
        chain = 78'h0000000108414724b350;
        depth = 4'd10;
      end
      6'd22: begin
        chain = 78'h0000000108414724c3d2;
        depth = 4'd10;
      end
      6'd23: begin
        chain = 78'h0000000108414724c3d2;
        depth = 4'd10;
      end
      6'd24: begin
        chain = 78'h0000000108414724c3d3;
        depth = 4'd10;
      end
      6'd25: begin
        chain = 78'h0000000108414724c3d3;
        depth = 4'd10;
      end
      6'd26: begin
        chain = 78'h000000421051c92cd415;
        depth = 4'd11;
      end
      6'd27: begin
        chain = 78'h000000421051c92cd415;
        depth = 4'd11;
      end
      6'd28: begin
        chain = 78'h000000421051c930f496;
        depth = 4'd11;
      end
      6'd29: begin
        chain = 78'h000000421051c930f496;
        depth = 4'd11;
      end
      6'd30: begin
        chain = 78'h000000421051c930f497;
        depth = 4'd11;
      end
      6'd31: begin
        chain = 78'h000000421051c930f4d8;
        depth = 4'd11;
      end
      6'd32: begin
        chain = 78'h000000421051c930f4d8;
        depth = 4'd11;
      end
      6'd33: begin
        chain = 78'h000000421051c930f4d9;
        depth = 4'd11;
      end
      6'd34: begin
        chain = 78'h0000108414724b35055a;
        depth = 4'd12;
      end
      6'd35: begin
        chain = 78'h0000108414724b35055a;
        depth = 4'd12;
      end
      6'd36: begin
        chain = 78'h0000108414724b35055b;
        depth = 4'd12;
      end
      6'd37: begin
        chain = 78'h0000108414724b35055b;
        depth = 4'd12;
      end
      6'd38: begin
        chain = 78'h0000108414724c3d259c;
        depth = 4'd12;
      end
      6'd39: begin
        chain = 78'h0000108414724c3d259d;
        depth = 4'd12;
      end
      6'd40: begin
        chain = 78'h0000108414724c3d259d;
        depth = 4'd12;
      end
      6'd41: begin
        chain = 78'h0000108414724c3d25de;
        depth = 4'd12;
      end
      6'd42: begin
        chain = 78'h0000108414724c3d25de;
        depth = 4'd12;
      end
      6'd43: begin
        chain = 78'h0000108414724c3d25de;
        depth = 4'd12;
      end
      6'd44: begin
        chain = 78'h0000108414724c3d361f;
        depth = 4'd12;
      end
      6'd45: begin
        chain = 78'h0000108414724c3d3620;
        depth = 4'd12;
      end
      6'd46: begin
        chain = 78'h0000108414724c3d3620;
        depth = 4'd12;
      end
      6'd47: begin
        chain = 78'h0000108414724c3d3661;
        depth = 4'd12;
      end
      6'd48: begin
        chain = 78'h0000108414724c3d3661;
        depth = 4'd12;
      end
      6'd49: begin
        chain = 78'h0000108414724c3d3661;
        depth = 4'd12;
      end
      6'd50: begin
        chain = 78'h000421051c92cd4156a2;
        depth = 4'd13;
      end
      6'd51: begin
        chain = 78'h000421051c92cd4156a2;
        depth = 4'd13;
      end
      6'd52: begin
        chain = 78'h000421051c92cd4156a3;
        depth = 4'd13;
      end
      6'd53: begin
        chain = 78'h000421051c92cd4156a3;
        depth = 4'd13;
      end
      6'd54: begin
        chain = 78'h000421051c92cd4156a3;
        depth = 4'd13;
      end
      6'd55: begin
        chain = 78'h000421051c92cd4156e4;
        depth = 4'd13;
      end
      6'd56: begin
        chain = 78'h000421051c92cd4156e4;
        depth = 4'd13;
      end
      6'd57: begin
        chain = 78'h000421051c92cd4156e4;
        depth = 4'd13;
      end
      6'd58: begin
        chain = 78'h000421051c92cd4156e5;
        depth = 4'd13;
      end
      6'd59: begin
        chain = 78'h000421051c92cd4156e5;
        depth = 4'd13;
      end
      6'd60: begin
        chain = 78'h000421051c92cd4156e5;
        depth = 4'd13;
      end
      6'd61: begin
        chain = 78'h000421051c930f496726;
        depth = 4'd13;
      end
      6'd62: begin
        chain = 78'h000421051c930f496726;
        depth = 4'd13;
      end
      default: begin
        chain = 78'd0;
        depth = 4'd0;
      end
    endcase
  end

  always_comb begin
    mps_end = ({2'd0, state[5:0]} + {4'd0, count} > 8'd62) ? 6'd62 : state[5:0] + {2'd0, count};
    lps_end = (count == 4'd0) ? state[5:0] : chain[6 * count - 6 +: 6];
    after_flip = count - depth - 4'd1;
    if (state[6]) begin
      run_state = {1'b1, mps_end};
    end else if (count <= depth) begin
      run_state = {1'b0, lps_end};
    end else begin
      run_state = {1'b1, 2'd0, after_flip};
    end
  end

  imd_ctx_next u_zero (
    .state (run_state),
    .bin   (1'b0),
    .next  (zero_state)
  );

  // a level of 15 or more ends its prefix without a zero bin
  assign next = (count == 4'd13) ? run_state : zero_state;

endmodule
