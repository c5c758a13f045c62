0,/enc_valid <= 1'b0;/{/enc_valid <= 1'b0;/d}
