// Start-code and emulation stage

module bs_start_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_clear,
  input  logic        mpeg2,
  // stream word
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [1:0]  word_bytes,
  input  logic [3:0]  word_zero,
  input  logic [3:0]  word_one,
  input  logic [3:0]  word_three,
  output logic        word_take,
  // compacted bytes into the byte FIFO
  input  logic [3:0]  fifo_room,
  output logic [5:0]  push_keep,
  output logic [47:0] push_slots,
  output logic [5:0]  push_first,
  output logic [2:0]  push_count,
  output logic        segment_closed,
  // H.264 zeros held at the end of the words taken so far
  input  logic        input_idle,
  output logic [1:0]  tail_zeros,
  input  logic        tail_shown,
  output logic [1:0]  tail_withdraw,
  output logic [1:0]  tail_count
);

  // scan state between words
  logic [1:0] zero_run_q;
  logic [1:0] held_q;
  logic       after_prefix_q;
  logic       in_segment_q;
  logic       slice_q;
  logic [1:0] shown_q;

  // bytes present in the word
  logic [3:0] present;

  // per-byte decisions
  logic [1:0] zero_run [5];
  logic [1:0] held [5];
  logic [4:0] value_byte;
  logic [3:0] in_segment;
  logic       entered;
  logic [3:0] start_code;
  logic [3:0] emulation;
  logic [3:0] releases;
  logic [3:0] releases_past_zero;
  logic [4:0] slice;
  logic [3:0] slice_zero;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      present[i] = 2'(i) <= word_bytes;
    end
  end

  // Count the zeros ahead of each byte, saturating at three. In H.264 a third
  // zero in a row can only be a trailing zero, so no zero of such a run is
  // ever kept. In MPEG-2 only the two newest zeros of a run can still be a
  // prefix, so those two stay held and the older ones are kept. An MPEG-2
  // slice (value byte 01 to AF) keeps every zero at once, those of the next
  // start code prefix included, so that a macroblock that ends in a stuffing
  // byte is decoded before the next word, which can be a picture period later.
  always_comb begin
    zero_run[0] = zero_run_q;
    held[0] = held_q;
    value_byte[0] = after_prefix_q;
    slice[0] = slice_q;
    for (int i = 0; i < 4; i++) begin
      start_code[i] = word_one[i] && zero_run[i] >= 2'd2;
      emulation[i] = !mpeg2 && word_three[i] && zero_run[i] == 2'd2;
      value_byte[i + 1] = present[i] && start_code[i];
      if (value_byte[i]) begin
        slice[i + 1] = mpeg2 && !word_zero[i] && word_data[31 - 8 * i -: 8] <= 8'hAF;
      end else begin
        slice[i + 1] = slice[i];
      end
      slice_zero[i] = slice[i + 1] && word_zero[i];
      if (!word_zero[i]) begin
        zero_run[i + 1] = 2'd0;
        held[i + 1] = 2'd0;
      end else if (slice_zero[i]) begin
        zero_run[i + 1] = zero_run[i] >= 2'd2 ? 2'd3 : zero_run[i] + 2'd1;
        held[i + 1] = 2'd0;
      end else if (zero_run[i] >= 2'd2) begin
        zero_run[i + 1] = 2'd3;
        held[i + 1] = mpeg2 ? 2'd2 : 2'd0;
      end else begin
        zero_run[i + 1] = zero_run[i] + 2'd1;
        held[i + 1] = value_byte[i] ? 2'd0 : held[i] + 2'd1;
      end
      releases[i] = present[i] && !word_zero[i] && !start_code[i] && (mpeg2 || zero_run[i] <= 2'd2);
      releases_past_zero[i] = releases[i] || (mpeg2 && present[i] && word_zero[i]);
    end
  end

  // a segment begins at its value byte
  always_comb begin
    entered = in_segment_q;
    for (int i = 0; i < 4; i++) begin
      entered = entered || value_byte[i];
      in_segment[i] = entered;
    end
  end

  // Find what the word makes of the zeros held before it
  // The run stays open while the word adds zeros short of a third. A
  // nonzero byte ends it, and drops the zeros only if it completes a start
  // code. A third zero drops them as trailing zeros.
  logic run_open;
  logic run_dropped;

  always_comb begin
    run_open = 1'b1;
    run_dropped = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (run_open && present[i]) begin
        if (!word_zero[i]) begin
          run_open = 1'b0;
          run_dropped = start_code[i];
        end else if (zero_run[i] >= 2'd2) begin
          run_open = 1'b0;
          run_dropped = 1'b1;
        end
      end
    end
  end

  // Offer the held H.264 zeros to the window while no further word is in the lane
  // A macroblock can end in such a zero, and the next word can come much
  // later. The window shows them as the next bytes of the NAL unit and
  // takes them back if the next word drops them. The oldest held zeros are
  // the ones shown.
  assign tail_zeros = (!mpeg2 && in_segment_q && !word_valid && input_idle) ? held_q - shown_q : 2'd0;
  assign tail_withdraw = (!mpeg2 && word_valid && !run_open && run_dropped) ? shown_q : 2'd0;

  // Keep a byte unless it ends a start code or is an emulation byte. Keep a
  // zero once the next byte, or the byte after a second zero, releases it.
  // In MPEG-2 any byte but 01 two places on releases the first zero. That
  // term uses registered flags only, to keep it off the keep path. A held
  // zero that the window already shows is not pushed again.
  always_comb begin
    push_keep[5] = in_segment_q && held_q == 2'd2 && shown_q == 2'd0 && releases_past_zero[0];
    push_keep[4] = in_segment_q && held_q != 2'd0 && shown_q != held_q &&
                   (releases[0] || (present[0] && word_zero[0] && releases_past_zero[1]));
    for (int i = 0; i < 4; i++) begin
      if (!word_zero[i]) begin
        push_keep[3 - i] = present[i] && in_segment[i] && !start_code[i] && !emulation[i];
      end else if (value_byte[i] || slice_zero[i]) begin
        push_keep[3 - i] = present[i];
      end else if (i < 2) begin
        push_keep[3 - i] = present[i] && in_segment[i] &&
                           (releases[i + 1] || (present[i + 1] && word_zero[i + 1] && releases_past_zero[i + 2]));
      end else if (i == 2) begin
        push_keep[3 - i] = present[i] && in_segment[i] && releases[i + 1];
      end else begin
        push_keep[3 - i] = 1'b0;
      end
      push_first[3 - i] = present[i] && value_byte[i];
    end
    push_first[5] = 1'b0;
    push_first[4] = 1'b0;
  end

  assign push_slots = {16'h0000, word_data};

  // count the kept bytes
  always_comb begin
    push_count = '0;
    for (int k = 0; k < 6; k++) begin
      push_count = push_count + {2'b00, push_keep[k]};
    end
  end

  assign word_take = word_valid && ({1'b0, push_count} <= fifo_room);
  assign segment_closed = after_prefix_q;

  // Count the held zeros that the window shows
  // A withdrawal clears the count at once, while its word may still wait
  // for room. A word that leaves the run open keeps the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_q <= '0;
    end else if (lane_clear || tail_withdraw != 2'd0) begin
      shown_q <= '0;
    end else if (word_take) begin
      shown_q <= run_open ? shown_q : 2'd0;
    end else if (tail_shown) begin
      shown_q <= held_q;
    end
  end

  assign tail_count = shown_q;

  // advance the scan state with each word taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_run_q <= '0;
      held_q <= '0;
      after_prefix_q <= 1'b0;
      in_segment_q <= 1'b0;
      slice_q <= 1'b0;
    end else if (lane_clear) begin
      zero_run_q <= '0;
      held_q <= '0;
      after_prefix_q <= 1'b0;
      in_segment_q <= 1'b0;
      slice_q <= 1'b0;
    end else if (word_take) begin
      zero_run_q <= zero_run[int'(word_bytes) + 1];
      held_q <= held[int'(word_bytes) + 1];
      after_prefix_q <= value_byte[int'(word_bytes) + 1];
      in_segment_q <= in_segment[word_bytes];
      slice_q <= slice[int'(word_bytes) + 1];
    end
  end

endmodule
