module imd_quant_scale (
  input  logic        block8,
  input  logic [2:0]  m,
  input  logic [2:0]  position_class,
  output logic [14:0] mf,
  output logic [14:0] level_ssd,
  output logic [5:0]  dequant
);

  // quantiser multiplier, level-step SSD and dequantisation scale by QP mod 6 and position class
  always_comb begin
    case ({block8, m, position_class})
      {1'b0, 3'd0, 3'd0}: begin
        mf = 15'd13107;
        level_ssd = 15'd6400;
        dequant = 6'd10;
      end
      {1'b0, 3'd0, 3'd1}: begin
        mf = 15'd5243;
        level_ssd = 15'd6400;
        dequant = 6'd16;
      end
      {1'b0, 3'd0, 3'd2}: begin
        mf = 15'd8066;
        level_ssd = 15'd6760;
        dequant = 6'd13;
      end
      {1'b1, 3'd0, 3'd0}: begin
        mf = 15'd13107;
        level_ssd = 15'd6400;
        dequant = 6'd20;
      end
      {1'b1, 3'd0, 3'd1}: begin
        mf = 15'd11428;
        level_ssd = 15'd6607;
        dequant = 6'd18;
      end
      {1'b1, 3'd0, 3'd2}: begin
        mf = 15'd20972;
        level_ssd = 15'd6400;
        dequant = 6'd32;
      end
      {1'b1, 3'd0, 3'd3}: begin
        mf = 15'd12222;
        level_ssd = 15'd6521;
        dequant = 6'd19;
      end
      {1'b1, 3'd0, 3'd4}: begin
        mf = 15'd16777;
        level_ssd = 15'd6250;
        dequant = 6'd25;
      end
      {1'b1, 3'd0, 3'd5}: begin
        mf = 15'd15481;
        level_ssd = 15'd6503;
        dequant = 6'd24;
      end
      {1'b0, 3'd1, 3'd0}: begin
        mf = 15'd11916;
        level_ssd = 15'd7744;
        dequant = 6'd11;
      end
      {1'b0, 3'd1, 3'd1}: begin
        mf = 15'd4660;
        level_ssd = 15'd8100;
        dequant = 6'd18;
      end
      {1'b0, 3'd1, 3'd2}: begin
        mf = 15'd7490;
        level_ssd = 15'd7840;
        dequant = 6'd14;
      end
      {1'b1, 3'd1, 3'd0}: begin
        mf = 15'd11916;
        level_ssd = 15'd7744;
        dequant = 6'd22;
      end
      {1'b1, 3'd1, 3'd1}: begin
        mf = 15'd10826;
        level_ssd = 15'd7361;
        dequant = 6'd19;
      end
      {1'b1, 3'd1, 3'd2}: begin
        mf = 15'd19174;
        level_ssd = 15'd7656;
        dequant = 6'd35;
      end
      {1'b1, 3'd1, 3'd3}: begin
        mf = 15'd11058;
        level_ssd = 15'd7966;
        dequant = 6'd21;
      end
      {1'b1, 3'd1, 3'd4}: begin
        mf = 15'd14980;
        level_ssd = 15'd7840;
        dequant = 6'd28;
      end
      {1'b1, 3'd1, 3'd5}: begin
        mf = 15'd14290;
        level_ssd = 15'd7631;
        dequant = 6'd26;
      end
      {1'b0, 3'd2, 3'd0}: begin
        mf = 15'd10082;
        level_ssd = 15'd10816;
        dequant = 6'd13;
      end
      {1'b0, 3'd2, 3'd1}: begin
        mf = 15'd4194;
        level_ssd = 15'd10000;
        dequant = 6'd20;
      end
      {1'b0, 3'd2, 3'd2}: begin
        mf = 15'd6554;
        level_ssd = 15'd10240;
        dequant = 6'd16;
      end
      {1'b1, 3'd2, 3'd0}: begin
        mf = 15'd10082;
        level_ssd = 15'd10816;
        dequant = 6'd26;
      end
      {1'b1, 3'd2, 3'd1}: begin
        mf = 15'd8943;
        level_ssd = 15'd10787;
        dequant = 6'd23;
      end
      {1'b1, 3'd2, 3'd2}: begin
        mf = 15'd15978;
        level_ssd = 15'd11025;
        dequant = 6'd42;
      end
      {1'b1, 3'd2, 3'd3}: begin
        mf = 15'd9675;
        level_ssd = 15'd10404;
        dequant = 6'd24;
      end
      {1'b1, 3'd2, 3'd4}: begin
        mf = 15'd12710;
        level_ssd = 15'd10890;
        dequant = 6'd33;
      end
      {1'b1, 3'd2, 3'd5}: begin
        mf = 15'd11985;
        level_ssd = 15'd10849;
        dequant = 6'd31;
      end
      {1'b0, 3'd3, 3'd0}: begin
        mf = 15'd9362;
        level_ssd = 15'd12544;
        dequant = 6'd14;
      end
      {1'b0, 3'd3, 3'd1}: begin
        mf = 15'd3647;
        level_ssd = 15'd13225;
        dequant = 6'd23;
      end
      {1'b0, 3'd3, 3'd2}: begin
        mf = 15'd5825;
        level_ssd = 15'd12960;
        dequant = 6'd18;
      end
      {1'b1, 3'd3, 3'd0}: begin
        mf = 15'd9362;
        level_ssd = 15'd12544;
        dequant = 6'd28;
      end
      {1'b1, 3'd3, 3'd1}: begin
        mf = 15'd8228;
        level_ssd = 15'd12744;
        dequant = 6'd25;
      end
      {1'b1, 3'd3, 3'd2}: begin
        mf = 15'd14913;
        level_ssd = 15'd12656;
        dequant = 6'd45;
      end
      {1'b1, 3'd3, 3'd3}: begin
        mf = 15'd8931;
        level_ssd = 15'd12210;
        dequant = 6'd26;
      end
      {1'b1, 3'd3, 3'd4}: begin
        mf = 15'd11984;
        level_ssd = 15'd12250;
        dequant = 6'd35;
      end
      {1'b1, 3'd3, 3'd5}: begin
        mf = 15'd11259;
        level_ssd = 15'd12294;
        dequant = 6'd33;
      end
      {1'b0, 3'd4, 3'd0}: begin
        mf = 15'd8192;
        level_ssd = 15'd16384;
        dequant = 6'd16;
      end
      {1'b0, 3'd4, 3'd1}: begin
        mf = 15'd3355;
        level_ssd = 15'd15625;
        dequant = 6'd25;
      end
      {1'b0, 3'd4, 3'd2}: begin
        mf = 15'd5243;
        level_ssd = 15'd16000;
        dequant = 6'd20;
      end
      {1'b1, 3'd4, 3'd0}: begin
        mf = 15'd8192;
        level_ssd = 15'd16384;
        dequant = 6'd32;
      end
      {1'b1, 3'd4, 3'd1}: begin
        mf = 15'd7346;
        level_ssd = 15'd15986;
        dequant = 6'd28;
      end
      {1'b1, 3'd4, 3'd2}: begin
        mf = 15'd13159;
        level_ssd = 15'd16256;
        dequant = 6'd51;
      end
      {1'b1, 3'd4, 3'd3}: begin
        mf = 15'd7740;
        level_ssd = 15'd16256;
        dequant = 6'd30;
      end
      {1'b1, 3'd4, 3'd4}: begin
        mf = 15'd10486;
        level_ssd = 15'd16000;
        dequant = 6'd40;
      end
      {1'b1, 3'd4, 3'd5}: begin
        mf = 15'd9777;
        level_ssd = 15'd16301;
        dequant = 6'd38;
      end
      {1'b0, 3'd5, 3'd0}: begin
        mf = 15'd7282;
        level_ssd = 15'd20736;
        dequant = 6'd18;
      end
      {1'b0, 3'd5, 3'd1}: begin
        mf = 15'd2893;
        level_ssd = 15'd21025;
        dequant = 6'd29;
      end
      {1'b0, 3'd5, 3'd2}: begin
        mf = 15'd4559;
        level_ssd = 15'd21160;
        dequant = 6'd23;
      end
      {1'b1, 3'd5, 3'd0}: begin
        mf = 15'd7282;
        level_ssd = 15'd20736;
        dequant = 6'd36;
      end
      {1'b1, 3'd5, 3'd1}: begin
        mf = 15'd6428;
        level_ssd = 15'd20880;
        dequant = 6'd32;
      end
      {1'b1, 3'd5, 3'd2}: begin
        mf = 15'd11570;
        level_ssd = 15'd21025;
        dequant = 6'd58;
      end
      {1'b1, 3'd5, 3'd3}: begin
        mf = 15'd6830;
        level_ssd = 15'd20880;
        dequant = 6'd34;
      end
      {1'b1, 3'd5, 3'd4}: begin
        mf = 15'd9118;
        level_ssd = 15'd21160;
        dequant = 6'd46;
      end
      {1'b1, 3'd5, 3'd5}: begin
        mf = 15'd8640;
        level_ssd = 15'd20873;
        dequant = 6'd43;
      end
      default: begin
        mf = 15'd0;
        level_ssd = 15'd0;
        dequant = 6'd0;
      end
    endcase
  end

endmodule
