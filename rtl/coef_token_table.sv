// Coefficient token tables

module coef_token_table (
  input  logic [15:0] bits,
  input  logic [1:0]  nc_class,
  input  logic        chroma_dc,
  input  logic [16:0] room,
  output logic        fits,
  output logic        match,
  output logic [4:0]  length,
  output logic [4:0]  total_coeff,
  output logic [1:0]  trailing_ones
);

  // Pack match, TotalCoeff, TrailingOnes, length and the length as a one-hot vector
  function automatic logic [29:0] token(input logic [4:0] count, input logic [1:0] ones, input logic [4:0] size);
    return {1'b1, count, ones, size, 17'(1) << size};
  endfunction

  logic [29:0] entry_nc0;
  logic [29:0] entry_nc2;
  logic [29:0] entry_nc4;
  logic [29:0] entry_nc8;
  logic [29:0] entry_chroma_dc;
  logic [16:0] length_hot;
  logic [4:0]  longest;
  logic [4:0]  flc_count;

  // ITU-T H.264 Table 9-5, 0 <= nC < 2
  always_comb begin
    casez (bits)
      16'b1???_????_????_????: entry_nc0 = token(5'd0, 2'd0, 5'd1);
      16'b01??_????_????_????: entry_nc0 = token(5'd1, 2'd1, 5'd2);
      16'b001?_????_????_????: entry_nc0 = token(5'd2, 2'd2, 5'd3);
      16'b0001_1???_????_????: entry_nc0 = token(5'd3, 2'd3, 5'd5);
      16'b0000_11??_????_????: entry_nc0 = token(5'd4, 2'd3, 5'd6);
      16'b0001_00??_????_????: entry_nc0 = token(5'd2, 2'd1, 5'd6);
      16'b0001_01??_????_????: entry_nc0 = token(5'd1, 2'd0, 5'd6);
      16'b0000_100?_????_????: entry_nc0 = token(5'd5, 2'd3, 5'd7);
      16'b0000_101?_????_????: entry_nc0 = token(5'd3, 2'd2, 5'd7);
      16'b0000_0100_????_????: entry_nc0 = token(5'd6, 2'd3, 5'd8);
      16'b0000_0101_????_????: entry_nc0 = token(5'd4, 2'd2, 5'd8);
      16'b0000_0110_????_????: entry_nc0 = token(5'd3, 2'd1, 5'd8);
      16'b0000_0111_????_????: entry_nc0 = token(5'd2, 2'd0, 5'd8);
      16'b0000_0010_0???_????: entry_nc0 = token(5'd7, 2'd3, 5'd9);
      16'b0000_0010_1???_????: entry_nc0 = token(5'd5, 2'd2, 5'd9);
      16'b0000_0011_0???_????: entry_nc0 = token(5'd4, 2'd1, 5'd9);
      16'b0000_0011_1???_????: entry_nc0 = token(5'd3, 2'd0, 5'd9);
      16'b0000_0001_00??_????: entry_nc0 = token(5'd8, 2'd3, 5'd10);
      16'b0000_0001_01??_????: entry_nc0 = token(5'd6, 2'd2, 5'd10);
      16'b0000_0001_10??_????: entry_nc0 = token(5'd5, 2'd1, 5'd10);
      16'b0000_0001_11??_????: entry_nc0 = token(5'd4, 2'd0, 5'd10);
      16'b0000_0000_100?_????: entry_nc0 = token(5'd9, 2'd3, 5'd11);
      16'b0000_0000_101?_????: entry_nc0 = token(5'd7, 2'd2, 5'd11);
      16'b0000_0000_110?_????: entry_nc0 = token(5'd6, 2'd1, 5'd11);
      16'b0000_0000_111?_????: entry_nc0 = token(5'd5, 2'd0, 5'd11);
      16'b0000_0000_0100_0???: entry_nc0 = token(5'd8, 2'd0, 5'd13);
      16'b0000_0000_0100_1???: entry_nc0 = token(5'd9, 2'd2, 5'd13);
      16'b0000_0000_0101_0???: entry_nc0 = token(5'd8, 2'd1, 5'd13);
      16'b0000_0000_0101_1???: entry_nc0 = token(5'd7, 2'd0, 5'd13);
      16'b0000_0000_0110_0???: entry_nc0 = token(5'd10, 2'd3, 5'd13);
      16'b0000_0000_0110_1???: entry_nc0 = token(5'd8, 2'd2, 5'd13);
      16'b0000_0000_0111_0???: entry_nc0 = token(5'd7, 2'd1, 5'd13);
      16'b0000_0000_0111_1???: entry_nc0 = token(5'd6, 2'd0, 5'd13);
      16'b0000_0000_0010_00??: entry_nc0 = token(5'd12, 2'd3, 5'd14);
      16'b0000_0000_0010_01??: entry_nc0 = token(5'd11, 2'd2, 5'd14);
      16'b0000_0000_0010_10??: entry_nc0 = token(5'd10, 2'd1, 5'd14);
      16'b0000_0000_0010_11??: entry_nc0 = token(5'd10, 2'd0, 5'd14);
      16'b0000_0000_0011_00??: entry_nc0 = token(5'd11, 2'd3, 5'd14);
      16'b0000_0000_0011_01??: entry_nc0 = token(5'd10, 2'd2, 5'd14);
      16'b0000_0000_0011_10??: entry_nc0 = token(5'd9, 2'd1, 5'd14);
      16'b0000_0000_0011_11??: entry_nc0 = token(5'd9, 2'd0, 5'd14);
      16'b0000_0000_0000_001?: entry_nc0 = token(5'd13, 2'd1, 5'd15);
      16'b0000_0000_0001_000?: entry_nc0 = token(5'd14, 2'd3, 5'd15);
      16'b0000_0000_0001_001?: entry_nc0 = token(5'd13, 2'd2, 5'd15);
      16'b0000_0000_0001_010?: entry_nc0 = token(5'd12, 2'd1, 5'd15);
      16'b0000_0000_0001_011?: entry_nc0 = token(5'd12, 2'd0, 5'd15);
      16'b0000_0000_0001_100?: entry_nc0 = token(5'd13, 2'd3, 5'd15);
      16'b0000_0000_0001_101?: entry_nc0 = token(5'd12, 2'd2, 5'd15);
      16'b0000_0000_0001_110?: entry_nc0 = token(5'd11, 2'd1, 5'd15);
      16'b0000_0000_0001_111?: entry_nc0 = token(5'd11, 2'd0, 5'd15);
      16'b0000_0000_0000_0100: entry_nc0 = token(5'd16, 2'd0, 5'd16);
      16'b0000_0000_0000_0101: entry_nc0 = token(5'd16, 2'd2, 5'd16);
      16'b0000_0000_0000_0110: entry_nc0 = token(5'd16, 2'd1, 5'd16);
      16'b0000_0000_0000_0111: entry_nc0 = token(5'd15, 2'd0, 5'd16);
      16'b0000_0000_0000_1000: entry_nc0 = token(5'd16, 2'd3, 5'd16);
      16'b0000_0000_0000_1001: entry_nc0 = token(5'd15, 2'd2, 5'd16);
      16'b0000_0000_0000_1010: entry_nc0 = token(5'd15, 2'd1, 5'd16);
      16'b0000_0000_0000_1011: entry_nc0 = token(5'd14, 2'd0, 5'd16);
      16'b0000_0000_0000_1100: entry_nc0 = token(5'd15, 2'd3, 5'd16);
      16'b0000_0000_0000_1101: entry_nc0 = token(5'd14, 2'd2, 5'd16);
      16'b0000_0000_0000_1110: entry_nc0 = token(5'd14, 2'd1, 5'd16);
      16'b0000_0000_0000_1111: entry_nc0 = token(5'd13, 2'd0, 5'd16);
      default: entry_nc0 = '0;
    endcase
  end

  // ITU-T H.264 Table 9-5, 2 <= nC < 4
  always_comb begin
    casez (bits)
      16'b10??_????_????_????: entry_nc2 = token(5'd1, 2'd1, 5'd2);
      16'b11??_????_????_????: entry_nc2 = token(5'd0, 2'd0, 5'd2);
      16'b011?_????_????_????: entry_nc2 = token(5'd2, 2'd2, 5'd3);
      16'b0100_????_????_????: entry_nc2 = token(5'd4, 2'd3, 5'd4);
      16'b0101_????_????_????: entry_nc2 = token(5'd3, 2'd3, 5'd4);
      16'b0011_0???_????_????: entry_nc2 = token(5'd5, 2'd3, 5'd5);
      16'b0011_1???_????_????: entry_nc2 = token(5'd2, 2'd1, 5'd5);
      16'b0001_00??_????_????: entry_nc2 = token(5'd7, 2'd3, 5'd6);
      16'b0001_01??_????_????: entry_nc2 = token(5'd4, 2'd2, 5'd6);
      16'b0001_10??_????_????: entry_nc2 = token(5'd4, 2'd1, 5'd6);
      16'b0001_11??_????_????: entry_nc2 = token(5'd2, 2'd0, 5'd6);
      16'b0010_00??_????_????: entry_nc2 = token(5'd6, 2'd3, 5'd6);
      16'b0010_01??_????_????: entry_nc2 = token(5'd3, 2'd2, 5'd6);
      16'b0010_10??_????_????: entry_nc2 = token(5'd3, 2'd1, 5'd6);
      16'b0010_11??_????_????: entry_nc2 = token(5'd1, 2'd0, 5'd6);
      16'b0000_100?_????_????: entry_nc2 = token(5'd8, 2'd3, 5'd7);
      16'b0000_101?_????_????: entry_nc2 = token(5'd5, 2'd2, 5'd7);
      16'b0000_110?_????_????: entry_nc2 = token(5'd5, 2'd1, 5'd7);
      16'b0000_111?_????_????: entry_nc2 = token(5'd3, 2'd0, 5'd7);
      16'b0000_0100_????_????: entry_nc2 = token(5'd5, 2'd0, 5'd8);
      16'b0000_0101_????_????: entry_nc2 = token(5'd6, 2'd2, 5'd8);
      16'b0000_0110_????_????: entry_nc2 = token(5'd6, 2'd1, 5'd8);
      16'b0000_0111_????_????: entry_nc2 = token(5'd4, 2'd0, 5'd8);
      16'b0000_0010_0???_????: entry_nc2 = token(5'd9, 2'd3, 5'd9);
      16'b0000_0010_1???_????: entry_nc2 = token(5'd7, 2'd2, 5'd9);
      16'b0000_0011_0???_????: entry_nc2 = token(5'd7, 2'd1, 5'd9);
      16'b0000_0011_1???_????: entry_nc2 = token(5'd6, 2'd0, 5'd9);
      16'b0000_0001_000?_????: entry_nc2 = token(5'd11, 2'd3, 5'd11);
      16'b0000_0001_001?_????: entry_nc2 = token(5'd9, 2'd2, 5'd11);
      16'b0000_0001_010?_????: entry_nc2 = token(5'd9, 2'd1, 5'd11);
      16'b0000_0001_011?_????: entry_nc2 = token(5'd8, 2'd0, 5'd11);
      16'b0000_0001_100?_????: entry_nc2 = token(5'd10, 2'd3, 5'd11);
      16'b0000_0001_101?_????: entry_nc2 = token(5'd8, 2'd2, 5'd11);
      16'b0000_0001_110?_????: entry_nc2 = token(5'd8, 2'd1, 5'd11);
      16'b0000_0001_111?_????: entry_nc2 = token(5'd7, 2'd0, 5'd11);
      16'b0000_0000_1000_????: entry_nc2 = token(5'd11, 2'd0, 5'd12);
      16'b0000_0000_1001_????: entry_nc2 = token(5'd11, 2'd2, 5'd12);
      16'b0000_0000_1010_????: entry_nc2 = token(5'd11, 2'd1, 5'd12);
      16'b0000_0000_1011_????: entry_nc2 = token(5'd10, 2'd0, 5'd12);
      16'b0000_0000_1100_????: entry_nc2 = token(5'd12, 2'd3, 5'd12);
      16'b0000_0000_1101_????: entry_nc2 = token(5'd10, 2'd2, 5'd12);
      16'b0000_0000_1110_????: entry_nc2 = token(5'd10, 2'd1, 5'd12);
      16'b0000_0000_1111_????: entry_nc2 = token(5'd9, 2'd0, 5'd12);
      16'b0000_0000_0000_1???: entry_nc2 = token(5'd15, 2'd3, 5'd13);
      16'b0000_0000_0011_0???: entry_nc2 = token(5'd14, 2'd2, 5'd13);
      16'b0000_0000_0011_1???: entry_nc2 = token(5'd14, 2'd0, 5'd13);
      16'b0000_0000_0100_0???: entry_nc2 = token(5'd14, 2'd3, 5'd13);
      16'b0000_0000_0100_1???: entry_nc2 = token(5'd13, 2'd2, 5'd13);
      16'b0000_0000_0101_0???: entry_nc2 = token(5'd13, 2'd1, 5'd13);
      16'b0000_0000_0101_1???: entry_nc2 = token(5'd13, 2'd0, 5'd13);
      16'b0000_0000_0110_0???: entry_nc2 = token(5'd13, 2'd3, 5'd13);
      16'b0000_0000_0110_1???: entry_nc2 = token(5'd12, 2'd2, 5'd13);
      16'b0000_0000_0111_0???: entry_nc2 = token(5'd12, 2'd1, 5'd13);
      16'b0000_0000_0111_1???: entry_nc2 = token(5'd12, 2'd0, 5'd13);
      16'b0000_0000_0001_00??: entry_nc2 = token(5'd16, 2'd3, 5'd14);
      16'b0000_0000_0001_01??: entry_nc2 = token(5'd16, 2'd2, 5'd14);
      16'b0000_0000_0001_10??: entry_nc2 = token(5'd16, 2'd1, 5'd14);
      16'b0000_0000_0001_11??: entry_nc2 = token(5'd16, 2'd0, 5'd14);
      16'b0000_0000_0010_00??: entry_nc2 = token(5'd15, 2'd1, 5'd14);
      16'b0000_0000_0010_01??: entry_nc2 = token(5'd15, 2'd0, 5'd14);
      16'b0000_0000_0010_10??: entry_nc2 = token(5'd15, 2'd2, 5'd14);
      16'b0000_0000_0010_11??: entry_nc2 = token(5'd14, 2'd1, 5'd14);
      default: entry_nc2 = '0;
    endcase
  end

  // ITU-T H.264 Table 9-5, 4 <= nC < 8
  always_comb begin
    casez (bits)
      16'b1000_????_????_????: entry_nc4 = token(5'd7, 2'd3, 5'd4);
      16'b1001_????_????_????: entry_nc4 = token(5'd6, 2'd3, 5'd4);
      16'b1010_????_????_????: entry_nc4 = token(5'd5, 2'd3, 5'd4);
      16'b1011_????_????_????: entry_nc4 = token(5'd4, 2'd3, 5'd4);
      16'b1100_????_????_????: entry_nc4 = token(5'd3, 2'd3, 5'd4);
      16'b1101_????_????_????: entry_nc4 = token(5'd2, 2'd2, 5'd4);
      16'b1110_????_????_????: entry_nc4 = token(5'd1, 2'd1, 5'd4);
      16'b1111_????_????_????: entry_nc4 = token(5'd0, 2'd0, 5'd4);
      16'b0100_0???_????_????: entry_nc4 = token(5'd5, 2'd1, 5'd5);
      16'b0100_1???_????_????: entry_nc4 = token(5'd5, 2'd2, 5'd5);
      16'b0101_0???_????_????: entry_nc4 = token(5'd4, 2'd1, 5'd5);
      16'b0101_1???_????_????: entry_nc4 = token(5'd4, 2'd2, 5'd5);
      16'b0110_0???_????_????: entry_nc4 = token(5'd3, 2'd1, 5'd5);
      16'b0110_1???_????_????: entry_nc4 = token(5'd8, 2'd3, 5'd5);
      16'b0111_0???_????_????: entry_nc4 = token(5'd3, 2'd2, 5'd5);
      16'b0111_1???_????_????: entry_nc4 = token(5'd2, 2'd1, 5'd5);
      16'b0010_00??_????_????: entry_nc4 = token(5'd3, 2'd0, 5'd6);
      16'b0010_01??_????_????: entry_nc4 = token(5'd7, 2'd2, 5'd6);
      16'b0010_10??_????_????: entry_nc4 = token(5'd7, 2'd1, 5'd6);
      16'b0010_11??_????_????: entry_nc4 = token(5'd2, 2'd0, 5'd6);
      16'b0011_00??_????_????: entry_nc4 = token(5'd9, 2'd3, 5'd6);
      16'b0011_01??_????_????: entry_nc4 = token(5'd6, 2'd2, 5'd6);
      16'b0011_10??_????_????: entry_nc4 = token(5'd6, 2'd1, 5'd6);
      16'b0011_11??_????_????: entry_nc4 = token(5'd1, 2'd0, 5'd6);
      16'b0001_000?_????_????: entry_nc4 = token(5'd7, 2'd0, 5'd7);
      16'b0001_001?_????_????: entry_nc4 = token(5'd6, 2'd0, 5'd7);
      16'b0001_010?_????_????: entry_nc4 = token(5'd9, 2'd2, 5'd7);
      16'b0001_011?_????_????: entry_nc4 = token(5'd5, 2'd0, 5'd7);
      16'b0001_100?_????_????: entry_nc4 = token(5'd10, 2'd3, 5'd7);
      16'b0001_101?_????_????: entry_nc4 = token(5'd8, 2'd2, 5'd7);
      16'b0001_110?_????_????: entry_nc4 = token(5'd8, 2'd1, 5'd7);
      16'b0001_111?_????_????: entry_nc4 = token(5'd4, 2'd0, 5'd7);
      16'b0000_1000_????_????: entry_nc4 = token(5'd12, 2'd3, 5'd8);
      16'b0000_1001_????_????: entry_nc4 = token(5'd11, 2'd2, 5'd8);
      16'b0000_1010_????_????: entry_nc4 = token(5'd10, 2'd1, 5'd8);
      16'b0000_1011_????_????: entry_nc4 = token(5'd9, 2'd0, 5'd8);
      16'b0000_1100_????_????: entry_nc4 = token(5'd11, 2'd3, 5'd8);
      16'b0000_1101_????_????: entry_nc4 = token(5'd10, 2'd2, 5'd8);
      16'b0000_1110_????_????: entry_nc4 = token(5'd9, 2'd1, 5'd8);
      16'b0000_1111_????_????: entry_nc4 = token(5'd8, 2'd0, 5'd8);
      16'b0000_0011_1???_????: entry_nc4 = token(5'd13, 2'd1, 5'd9);
      16'b0000_0100_0???_????: entry_nc4 = token(5'd12, 2'd0, 5'd9);
      16'b0000_0100_1???_????: entry_nc4 = token(5'd13, 2'd2, 5'd9);
      16'b0000_0101_0???_????: entry_nc4 = token(5'd12, 2'd1, 5'd9);
      16'b0000_0101_1???_????: entry_nc4 = token(5'd11, 2'd0, 5'd9);
      16'b0000_0110_0???_????: entry_nc4 = token(5'd13, 2'd3, 5'd9);
      16'b0000_0110_1???_????: entry_nc4 = token(5'd12, 2'd2, 5'd9);
      16'b0000_0111_0???_????: entry_nc4 = token(5'd11, 2'd1, 5'd9);
      16'b0000_0111_1???_????: entry_nc4 = token(5'd10, 2'd0, 5'd9);
      16'b0000_0000_01??_????: entry_nc4 = token(5'd16, 2'd0, 5'd10);
      16'b0000_0000_10??_????: entry_nc4 = token(5'd16, 2'd3, 5'd10);
      16'b0000_0000_11??_????: entry_nc4 = token(5'd16, 2'd2, 5'd10);
      16'b0000_0001_00??_????: entry_nc4 = token(5'd16, 2'd1, 5'd10);
      16'b0000_0001_01??_????: entry_nc4 = token(5'd15, 2'd0, 5'd10);
      16'b0000_0001_10??_????: entry_nc4 = token(5'd15, 2'd3, 5'd10);
      16'b0000_0001_11??_????: entry_nc4 = token(5'd15, 2'd2, 5'd10);
      16'b0000_0010_00??_????: entry_nc4 = token(5'd15, 2'd1, 5'd10);
      16'b0000_0010_01??_????: entry_nc4 = token(5'd14, 2'd0, 5'd10);
      16'b0000_0010_10??_????: entry_nc4 = token(5'd14, 2'd3, 5'd10);
      16'b0000_0010_11??_????: entry_nc4 = token(5'd14, 2'd2, 5'd10);
      16'b0000_0011_00??_????: entry_nc4 = token(5'd14, 2'd1, 5'd10);
      16'b0000_0011_01??_????: entry_nc4 = token(5'd13, 2'd0, 5'd10);
      default: entry_nc4 = '0;
    endcase
  end

  // ITU-T H.264 Table 9-5, nC = -1
  always_comb begin
    casez (bits)
      16'b1???_????_????_????: entry_chroma_dc = token(5'd1, 2'd1, 5'd1);
      16'b01??_????_????_????: entry_chroma_dc = token(5'd0, 2'd0, 5'd2);
      16'b001?_????_????_????: entry_chroma_dc = token(5'd2, 2'd2, 5'd3);
      16'b0000_10??_????_????: entry_chroma_dc = token(5'd4, 2'd0, 5'd6);
      16'b0000_11??_????_????: entry_chroma_dc = token(5'd3, 2'd0, 5'd6);
      16'b0001_00??_????_????: entry_chroma_dc = token(5'd2, 2'd0, 5'd6);
      16'b0001_01??_????_????: entry_chroma_dc = token(5'd3, 2'd3, 5'd6);
      16'b0001_10??_????_????: entry_chroma_dc = token(5'd2, 2'd1, 5'd6);
      16'b0001_11??_????_????: entry_chroma_dc = token(5'd1, 2'd0, 5'd6);
      16'b0000_000?_????_????: entry_chroma_dc = token(5'd4, 2'd3, 5'd7);
      16'b0000_010?_????_????: entry_chroma_dc = token(5'd3, 2'd2, 5'd7);
      16'b0000_011?_????_????: entry_chroma_dc = token(5'd3, 2'd1, 5'd7);
      16'b0000_0010_????_????: entry_chroma_dc = token(5'd4, 2'd2, 5'd8);
      16'b0000_0011_????_????: entry_chroma_dc = token(5'd4, 2'd1, 5'd8);
      default: entry_chroma_dc = '0;
    endcase
  end

  // Decode the 6-bit fixed-length code for 8 <= nC
  // Code 000011 stands for TotalCoeff 0. Codes whose TrailingOnes exceed TotalCoeff (000010, 000111) match nothing.
  assign flc_count = {1'b0, bits[15:12]} + 5'd1;

  always_comb begin
    if (bits[15:10] == 6'b000011)
      entry_nc8 = token(5'd0, 2'd0, 5'd6);
    else if ({3'b000, bits[11:10]} > flc_count)
      entry_nc8 = '0;
    else
      entry_nc8 = token(flc_count, bits[11:10], 5'd6);
  end

  // Select the table
  always_comb begin
    if (chroma_dc)
      {match, total_coeff, trailing_ones, length, length_hot} = entry_chroma_dc;
    else begin
      case (nc_class)
        2'd0:    {match, total_coeff, trailing_ones, length, length_hot} = entry_nc0;
        2'd1:    {match, total_coeff, trailing_ones, length, length_hot} = entry_nc2;
        2'd2:    {match, total_coeff, trailing_ones, length, length_hot} = entry_nc4;
        default: {match, total_coeff, trailing_ones, length, length_hot} = entry_nc8;
      endcase
    end
  end

  // Compare the length with win_bits through the one-hot vector
  // A pattern that matches no code is only known once the table's longest code is in the window:
  // 16 bits for 0 <= nC < 2, 14 for 2 <= nC < 4, 10 for 4 <= nC < 8, 6 for the fixed-length
  // codes of 8 <= nC and 8 for chroma DC.
  always_comb begin
    if (chroma_dc)
      longest = 5'd8;
    else begin
      case (nc_class)
        2'd0:    longest = 5'd16;
        2'd1:    longest = 5'd14;
        2'd2:    longest = 5'd10;
        default: longest = 5'd6;
      endcase
    end
  end
  assign fits = (length_hot & room) != '0 || (!match && room[longest]);

endmodule
