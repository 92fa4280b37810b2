// Exp-Golomb and fixed-length codeword length

module h264_expgolomb (
  input  logic [31:0] head,
  input  logic        fmt_ue,
  input  logic [5:0]  fixed_len,
  input  logic [5:0]  fixed_if_one,
  input  logic        second,
  input  logic [4:0]  second_zeros,
  input  logic [6:0]  bits_avail,
  input  logic [6:0]  segment_bits,
  input  logic        permit,
  output logic [5:0]  zeros,
  output logic [5:0]  take,
  output logic        enough,
  output logic [5:0]  take_len
);

  logic [31:0] leading_one;
  logic [64:0] room;
  logic        ue_enough;
  logic [5:0]  ue_take;

  // Find the leading one in groups of four bits
  // The groups' zero flags give every position its prefix in two levels, so the
  // search is a tree and not a chain through 32 bits.
  logic [7:0] group_zero;
  logic [7:0] groups_before;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_zero[g] = head[31 - 4 * g -: 4] == 4'd0;
    end
    for (int g = 0; g < 8; g++) begin
      groups_before[g] = 1'b1;
      for (int h = 0; h < g; h++) begin
        groups_before[g] = groups_before[g] && group_zero[h];
      end
    end
    for (int z = 0; z < 32; z++) begin
      leading_one[z] = groups_before[z / 4] && head[31 - z];
      for (int y = 4 * (z / 4); y < z; y++) begin
        leading_one[z] = leading_one[z] && !head[31 - y];
      end
    end
  end

  // count leading zeros
  always_comb begin
    zeros = 6'd0;
    for (int z = 0; z < 32; z++) begin
      zeros = zeros | (leading_one[z] ? 6'(z) : 6'd0);
    end
    if (groups_before[7] && group_zero[7]) begin
      zeros = 6'd32;
    end
  end

  // Compare the segment's count with every length once
  // Exp-Golomb codewords never occur in the idle state, so they read the
  // count without the idle select, which only the fixed lengths need.
  always_comb begin
    for (int n = 0; n <= 64; n++) begin
      room[n] = segment_bits >= 7'(n);
    end
  end

  // Size an Exp-Golomb codeword from the one-hot count
  // Each length is checked against the window beside the count, so no adder or
  // comparator follows the leading-zero search. From 16 zeros on the first cycle
  // takes the zeros alone and the second cycle the rest.
  always_comb begin
    ue_enough = 1'b0;
    ue_take = 6'd0;
    for (int z = 0; z < 16; z++) begin
      ue_enough = ue_enough || (leading_one[z] && room[2 * z + 1]);
      ue_take = ue_take | (leading_one[z] ? 6'(2 * z + 1) : 6'd0);
    end
    for (int z = 16; z < 32; z++) begin
      ue_enough = ue_enough || (leading_one[z] && room[z + 1]);
      ue_take = ue_take | (leading_one[z] ? 6'(z) : 6'd0);
    end
  end

  // Select the length of the codeword format
  // A fixed length that depends on the first bit is sized for both values of
  // that bit from registered state, and the bit only selects one outcome.
  logic [5:0] fixed_take;
  logic       fixed_enough;

  assign fixed_take = head[31] ? fixed_if_one : fixed_len;
  assign fixed_enough = head[31] ? bits_avail >= {1'b0, fixed_if_one} : bits_avail >= {1'b0, fixed_len};

  always_comb begin
    if (!fmt_ue) begin
      take = fixed_take;
      enough = fixed_enough;
    end else if (second) begin
      take = 6'(second_zeros) + 6'd1;
      enough = segment_bits > {2'b00, second_zeros};
    end else begin
      take = ue_take;
      enough = ue_enough;
    end
  end

  // Gate the length here, apart from the parser's register enables, so that
  // the window shift does not wait for their buffer tree.
  assign take_len = (enough && permit) ? take : 6'd0;

endmodule
