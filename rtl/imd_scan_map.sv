module imd_scan_map (
  input  logic       block8,
  input  logic [5:0] position,
  output logic [2:0] row,
  output logic [2:0] column
);

  // frame zig-zag scan
  always_comb begin
    case ({block8, position})
      {1'b0, 6'd0}: begin
        row = 3'd0;
        column = 3'd0;
      end
      {1'b0, 6'd1}: begin
        row = 3'd0;
        column = 3'd1;
      end
      {1'b0, 6'd2}: begin
        row = 3'd1;
        column = 3'd0;
      end
      {1'b0, 6'd3}: begin
        row = 3'd2;
        column = 3'd0;
      end
      {1'b0, 6'd4}: begin
        row = 3'd1;
        column = 3'd1;
      end
      {1'b0, 6'd5}: begin
        row = 3'd0;
        column = 3'd2;
      end
      {1'b0, 6'd6}: begin
        row = 3'd0;
        column = 3'd3;
      end
      {1'b0, 6'd7}: begin
        row = 3'd1;
        column = 3'd2;
      end
      {1'b0, 6'd8}: begin
        row = 3'd2;
        column = 3'd1;
      end
      {1'b0, 6'd9}: begin
        row = 3'd3;
        column = 3'd0;
      end
      {1'b0, 6'd10}: begin
        row = 3'd3;
        column = 3'd1;
      end
      {1'b0, 6'd11}: begin
        row = 3'd2;
        column = 3'd2;
      end
      {1'b0, 6'd12}: begin
        row = 3'd1;
        column = 3'd3;
      end
      {1'b0, 6'd13}: begin
        row = 3'd2;
        column = 3'd3;
      end
      {1'b0, 6'd14}: begin
        row = 3'd3;
        column = 3'd2;
      end
      {1'b0, 6'd15}: begin
        row = 3'd3;
        column = 3'd3;
      end
      {1'b1, 6'd0}: begin
        row = 3'd0;
        column = 3'd0;
      end
      {1'b1, 6'd1}: begin
        row = 3'd0;
        column = 3'd1;
      end
      {1'b1, 6'd2}: begin
        row = 3'd1;
        column = 3'd0;
      end
      {1'b1, 6'd3}: begin
        row = 3'd2;
        column = 3'd0;
      end
      {1'b1, 6'd4}: begin
        row = 3'd1;
        column = 3'd1;
      end
      {1'b1, 6'd5}: begin
        row = 3'd0;
        column = 3'd2;
      end
      {1'b1, 6'd6}: begin
        row = 3'd0;
        column = 3'd3;
      end
      {1'b1, 6'd7}: begin
        row = 3'd1;
        column = 3'd2;
      end
      {1'b1, 6'd8}: begin
        row = 3'd2;
        column = 3'd1;
      end
      {1'b1, 6'd9}: begin
        row = 3'd3;
        column = 3'd0;
      end
      {1'b1, 6'd10}: begin
        row = 3'd4;
        column = 3'd0;
      end
      {1'b1, 6'd11}: begin
        row = 3'd3;
        column = 3'd1;
      end
      {1'b1, 6'd12}: begin
        row = 3'd2;
        column = 3'd2;
      end
      {1'b1, 6'd13}: begin
        row = 3'd1;
        column = 3'd3;
      end
      {1'b1, 6'd14}: begin
        row = 3'd0;
        column = 3'd4;
      end
      {1'b1, 6'd15}: begin
        row = 3'd0;
        column = 3'd5;
      end
      {1'b1, 6'd16}: begin
        row = 3'd1;
        column = 3'd4;
      end
      {1'b1, 6'd17}: begin
        row = 3'd2;
        column = 3'd3;
      end
      {1'b1, 6'd18}: begin
        row = 3'd3;
        column = 3'd2;
      end
      {1'b1, 6'd19}: begin
        row = 3'd4;
        column = 3'd1;
      end
      {1'b1, 6'd20}: begin
        row = 3'd5;
        column = 3'd0;
      end
      {1'b1, 6'd21}: begin
        row = 3'd6;
        column = 3'd0;
      end
      {1'b1, 6'd22}: begin
        row = 3'd5;
        column = 3'd1;
      end
      {1'b1, 6'd23}: begin
        row = 3'd4;
        column = 3'd2;
      end
      {1'b1, 6'd24}: begin
        row = 3'd3;
        column = 3'd3;
      end
      {1'b1, 6'd25}: begin
        row = 3'd2;
        column = 3'd4;
      end
      {1'b1, 6'd26}: begin
        row = 3'd1;
        column = 3'd5;
      end
      {1'b1, 6'd27}: begin
        row = 3'd0;
        column = 3'd6;
      end
      {1'b1, 6'd28}: begin
        row = 3'd0;
        column = 3'd7;
      end
      {1'b1, 6'd29}: begin
        row = 3'd1;
        column = 3'd6;
      end
      {1'b1, 6'd30}: begin
        row = 3'd2;
        column = 3'd5;
      end
      {1'b1, 6'd31}: begin
        row = 3'd3;
        column = 3'd4;
      end
      {1'b1, 6'd32}: begin
        row = 3'd4;
        column = 3'd3;
      end
      {1'b1, 6'd33}: begin
        row = 3'd5;
        column = 3'd2;
      end
      {1'b1, 6'd34}: begin
        row = 3'd6;
        column = 3'd1;
      end
      {1'b1, 6'd35}: begin
        row = 3'd7;
        column = 3'd0;
      end
      {1'b1, 6'd36}: begin
        row = 3'd7;
        column = 3'd1;
      end
      {1'b1, 6'd37}: begin
        row = 3'd6;
        column = 3'd2;
      end
      {1'b1, 6'd38}: begin
        row = 3'd5;
        column = 3'd3;
      end
      {1'b1, 6'd39}: begin
        row = 3'd4;
        column = 3'd4;
      end
      {1'b1, 6'd40}: begin
        row = 3'd3;
        column = 3'd5;
      end
      {1'b1, 6'd41}: begin
        row = 3'd2;
        column = 3'd6;
      end
      {1'b1, 6'd42}: begin
        row = 3'd1;
        column = 3'd7;
      end
      {1'b1, 6'd43}: begin
        row = 3'd2;
        column = 3'd7;
      end
      {1'b1, 6'd44}: begin
        row = 3'd3;
        column = 3'd6;
      end
      {1'b1, 6'd45}: begin
        row = 3'd4;
        column = 3'd5;
      end
      {1'b1, 6'd46}: begin
        row = 3'd5;
        column = 3'd4;
      end
      {1'b1, 6'd47}: begin
        row = 3'd6;
        column = 3'd3;
      end
      {1'b1, 6'd48}: begin
        row = 3'd7;
        column = 3'd2;
      end
      {1'b1, 6'd49}: begin
        row = 3'd7;
        column = 3'd3;
      end
      {1'b1, 6'd50}: begin
        row = 3'd6;
        column = 3'd4;
      end
      {1'b1, 6'd51}: begin
        row = 3'd5;
        column = 3'd5;
      end
      {1'b1, 6'd52}: begin
        row = 3'd4;
        column = 3'd6;
      end
      {1'b1, 6'd53}: begin
        row = 3'd3;
        column = 3'd7;
      end
      {1'b1, 6'd54}: begin
        row = 3'd4;
        column = 3'd7;
      end
      {1'b1, 6'd55}: begin
        row = 3'd5;
        column = 3'd6;
      end
      {1'b1, 6'd56}: begin
        row = 3'd6;
        column = 3'd5;
      end
      {1'b1, 6'd57}: begin
        row = 3'd7;
        column = 3'd4;
      end
      {1'b1, 6'd58}: begin
        row = 3'd7;
        column = 3'd5;
      end
      {1'b1, 6'd59}: begin
        row = 3'd6;
        column = 3'd6;
      end
      {1'b1, 6'd60}: begin
        row = 3'd5;
        column = 3'd7;
      end
      {1'b1, 6'd61}: begin
        row = 3'd6;
        column = 3'd7;
      end
      {1'b1, 6'd62}: begin
        row = 3'd7;
        column = 3'd6;
      end
      {1'b1, 6'd63}: begin
        row = 3'd7;
        column = 3'd7;
      end
      default: begin
        row = 3'd0;
        column = 3'd0;
      end
    endcase
  end

endmodule
