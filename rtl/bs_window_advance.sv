// Window advance by the consumer's length

module bs_window_advance (
  input  logic [63:0] window_filled,
  input  logic [6:0]  count_filled,
  input  logic [5:0]  take_len,
  input  logic        flush,
  input  logic        clamp,
  output logic [63:0] window_next,
  output logic [6:0]  count_next,
  output logic        count_empty,
  output logic        clamped
);

  // Decode the length into two one-hot selects
  // The low three bits of take_len select a shift of 0 to 7 bits and the upper
  // three a shift in steps of 8. Each stage is an AND-OR over the selects, which
  // is shallower than six multiplexer levels on the length's late bits.
  // A flush clears every coarse select, so the window empties without a
  // multiplexer behind the shift.
  logic [7:0]  fine_select;
  logic [7:0]  coarse_select;
  logic [63:0] window_fine;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fine_select[k] = take_len[2:0] == 3'(k);
      coarse_select[k] = !flush && take_len[5:3] == 3'(k);
    end
  end

  // shift by the low bits
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window_fine[i] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (i >= k) begin
          window_fine[i] = window_fine[i] | (fine_select[k] & window_filled[i - k]);
        end
      end
    end
  end

  // shift by the upper bits
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window_next[i] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (i >= 8 * k) begin
          window_next[i] = window_next[i] | (coarse_select[k] & window_fine[i - 8 * k]);
        end
      end
    end
  end

  // Stop the count at zero under a clamp
  // A take beyond the count leaves only zero bits, so the window needs no clear.
  logic [7:0] count_left;

  assign count_left = {1'b0, count_filled} - {2'b00, take_len};
  assign clamped = clamp && count_left[7];
  assign count_next = (flush || clamped) ? 7'd0 : count_left[6:0];

  // Tell an empty next window beside the subtraction
  // The difference of two counts below 128 has no low bits set only when they
  // are equal, so the flag compares the counts and waits for no borrow chain.
  assign count_empty = flush || count_filled == {1'b0, take_len} || (clamp && count_filled < {1'b0, take_len});

endmodule
