// Byte FIFO and bit window

module bs_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_clear,
  // compacted bytes from the start-code stage
  input  logic        push_valid,
  input  logic [5:0]  push_keep,
  input  logic [47:0] push_slots,
  input  logic [5:0]  push_first,
  input  logic [2:0]  push_count,
  input  logic        segment_closed,
  output logic [3:0]  fifo_room,
  // held H.264 zeros, shown ahead of their release
  input  logic [1:0]  tail_zeros,
  output logic        tail_shown,
  input  logic [1:0]  tail_withdraw,
  input  logic [1:0]  tail_count,
  output logic        tail_taken,
  output logic        tail_dropped,
  // bit window
  output logic [63:0] win_data,
  output logic [6:0]  win_bits,
  output logic [6:0]  win_block_bits,
  output logic        win_end,
  output logic        win_first,
  output logic        win_next_first,
  output logic [63:0] win_next_data,
  output logic [6:0]  win_next_bits,
  output logic        win_next_empty,
  input  logic [5:0]  take_len,
  input  logic        skip_segment
);

  // byte FIFO, head at index 0
  logic [7:0] fifo_data_q [8];
  logic [7:0] fifo_first_q;
  logic [3:0] fifo_count_q;

  // window
  logic [63:0] window_q;
  logic [6:0]  count_q;
  logic        active_q;
  logic        end_q;
  logic        first_q;

  logic [7:0]  own_byte;
  logic [7:0]  fits;
  logic [7:0]  in_segment;
  logic [7:0]  in_next_segment;
  logic        same_segment;
  logic        same_next_segment;
  logic [7:0]  fill_mask;
  logic [3:0]  segment_length;
  logic        seek;
  logic        load;
  logic        discard;
  logic [3:0]  fill_bytes;
  logic [3:0]  pop_bytes;
  logic        boundary;
  logic        end_fill;
  logic [63:0] fill_vector;
  logic [63:0] window_filled;
  logic [6:0]  count_filled;
  logic        skip;
  logic [3:0]  kept_bytes;
  logic [2:0]  slot_rank [6];
  logic [3:0]  target [8];

  // Mark the FIFO bytes of the window's segment and those that fit behind
  // the valid bits. Both are thermometer codes from registered state, so
  // the byte mask is ready long before the consumer's length.
  always_comb begin
    seek = !active_q || (end_q && count_q == 7'd0);
    load = seek && fifo_count_q != 4'd0 && fifo_first_q[0];
    discard = seek && fifo_count_q != 4'd0 && !fifo_first_q[0];

    for (int i = 0; i < 8; i++) begin
      own_byte[i] = 4'(i) < fifo_count_q && !fifo_first_q[i];
      fits[i] = count_q <= 7'(56 - 8 * i);
    end
    same_segment = 1'b1;
    same_next_segment = fifo_count_q != 4'd0;
    for (int i = 0; i < 8; i++) begin
      same_segment = same_segment && own_byte[i];
      in_segment[i] = same_segment;
      if (i > 0) begin
        same_next_segment = same_next_segment && own_byte[i];
      end
      in_next_segment[i] = same_next_segment;
    end

    if (load) begin
      fill_mask = in_next_segment;
    end else if (!seek) begin
      fill_mask = in_segment & fits;
    end else begin
      fill_mask = '0;
    end
  end

  // Count the bytes that move
  // Both masks are thermometer codes, so each count is read from the edge of
  // its run of ones and no adder tree stands before the FIFO room.
  function automatic logic [3:0] run_length(input logic [7:0] run);
    return {run[7], run[3] && !run[7], (run[1] && !run[3]) || (run[5] && !run[7]),
            (run[0] && !run[1]) || (run[2] && !run[3]) || (run[4] && !run[5]) || (run[6] && !run[7])};
  endfunction

  always_comb begin
    fill_bytes = run_length(fill_mask);
    segment_length = run_length(in_segment);
    pop_bytes = discard ? segment_length : fill_bytes;
  end

  // The segment ends in the window once every byte of it in the FIFO moves
  // and a start code has been seen behind them.
  assign boundary = (fill_bytes < fifo_count_q) || segment_closed;
  assign end_fill = (load || (!seek && (in_segment & ~fits) == 8'h00)) && boundary;

  assign fifo_room = 4'd8 - fifo_count_q + pop_bytes;

  // Show the held zeros behind the last byte of an open segment
  // Bits at and below the count are zero, so the zeros need only the count.
  // They join when every FIFO byte moves at this edge and they fit behind.
  // The count with them comes from registers, so only the select waits for
  // the byte mask.
  logic       open_segment;
  logic [7:0] tail_end;

  assign open_segment = load || (!seek && !end_q);
  assign tail_end = {1'b0, count_q} + {1'b0, fifo_count_q, 3'b000} + {3'b000, tail_zeros, 3'b000};
  assign tail_shown = tail_zeros != 2'd0 && open_segment && fill_bytes == fifo_count_q && tail_end <= 8'd64;

  // Take back the shown zeros that the consumer has not taken
  // They are the last bits of the window, and no byte of the segment waits
  // in the FIFO behind them. The consumer may take some of them in this
  // cycle, and the count then stops at zero with the segment's end.
  logic       withdraw;
  logic [6:0] withdraw_bits;
  logic [6:0] count_kept;
  logic [6:0] count_base;
  logic       taken_beyond;
  logic       beyond_q;
  logic       withdrawn_q;

  assign withdraw = tail_withdraw != 2'd0 && !seek;
  assign withdraw_bits = (count_q < {2'b00, tail_withdraw, 3'b000}) ? count_q : {2'b00, tail_withdraw, 3'b000};
  assign count_kept = count_q - withdraw_bits;

  // Tell the consumer that it has read into shown zeros, and when they are withdrawn
  // The shown zeros are the last bits of the window, so fewer bits than
  // they hold mean that the consumer has read into them. A take into them
  // in the cycle of their withdrawal is kept for one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond_q <= 1'b0;
      withdrawn_q <= 1'b0;
    end else begin
      beyond_q <= taken_beyond && !lane_clear;
      withdrawn_q <= withdraw && !lane_clear;
    end
  end

  assign tail_taken = (tail_count != 2'd0 && count_q < {2'b00, tail_count, 3'b000}) || beyond_q;
  assign tail_dropped = withdrawn_q;

  // place the moving bytes behind the valid bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fill_vector[63 - 8 * i -: 8] = fifo_data_q[i] & {8{fill_mask[i]}};
    end
  end

  // Merge the bytes in a module of their own
  // The count is registered, so the merge's one-hot selects are ready early,
  // and the merged window reaches the advance well ahead of the length.
  bs_window_fill u_fill (
    .window        (window_q),
    .count         (count_q),
    .fill_vector   (fill_vector),
    .window_filled (window_filled)
  );

  assign count_filled = tail_shown ? tail_end[6:0] : count_q + {fill_bytes, 3'b000};
  assign count_base = withdraw ? count_kept : count_filled;

  // Advance by the consumer's length in a module of its own
  // Synthesis maps every module against its own worst path. Here the refill,
  // which starts early from registers, would let it slow the late length's path.
  logic [63:0] window_advanced;
  logic [6:0]  count_advanced;

  // A skip in the cycle that ends a consumed segment is ignored, because the
  // next segment is loaded at that edge.
  assign skip = skip_segment && !seek;

  // The advance also empties the window on a clear or a skip. Both are
  // decoded from registered state, so they reach its selects long before the
  // length does. It stops the count at zero when the consumer takes
  // withdrawn bits.
  bs_window_advance u_advance (
    .window_filled (window_filled),
    .count_filled  (count_base),
    .take_len      (take_len),
    .flush         (lane_clear || skip),
    .clamp         (withdraw),
    .window_next   (window_advanced),
    .count_next    (count_advanced),
    .count_empty   (win_next_empty),
    .clamped       (taken_beyond)
  );

  // Give the window's next value to the parser's copy
  assign win_next_data = window_advanced;
  assign win_next_bits = count_advanced;

  // advance the window by the consumer's length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
      count_q <= '0;
    end else begin
      window_q <= window_advanced;
      count_q <= count_advanced;
    end
  end

  // Register the count for coef_vld, zero while the window shows a first bit
  // A block never starts at a segment's first bit, so coef_vld reads such a
  // window as empty. The count loads here beside the first-bit flag, so the
  // block decode reads a register of its own and no select.
  logic       first_next;
  logic [6:0] block_count_q;

  always_comb begin
    if (lane_clear || skip) begin
      first_next = 1'b0;
    end else if (load) begin
      first_next = 1'b1;
    end else begin
      first_next = first_q && take_len == 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      block_count_q <= '0;
    end else begin
      first_q <= first_next;
      block_count_q <= first_next ? 7'd0 : count_advanced;
    end
  end

  // track the segment in the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      end_q <= 1'b0;
    end else if (lane_clear || skip) begin
      active_q <= 1'b0;
      end_q <= 1'b0;
    end else if (load) begin
      active_q <= 1'b1;
      end_q <= end_fill;
    end else begin
      end_q <= end_q || end_fill;
    end
  end

  // pop the moved bytes and append the kept slots, oldest first
  assign kept_bytes = fifo_count_q - pop_bytes;

  // Rank each slot among the kept ones and compare the rank with the FIFO
  // place less the bytes that stay, so that no adder sits behind the ranks.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      slot_rank[k] = '0;
      for (int m = 0; m < 6; m++) begin
        if (m > k) begin
          slot_rank[k] = slot_rank[k] + {2'b00, push_keep[m]};
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      target[i] = 4'(i) - kept_bytes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_first_q <= '0;
      fifo_count_q <= '0;
    end else if (lane_clear) begin
      fifo_first_q <= '0;
      fifo_count_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < kept_bytes) begin
          fifo_first_q[i] <= fifo_first_q[(i + int'(pop_bytes)) % 8];
        end else begin
          for (int k = 0; k < 6; k++) begin
            if (push_keep[k] && {1'b0, slot_rank[k]} == target[i]) begin
              fifo_first_q[i] <= push_first[k];
            end
          end
        end
      end
      fifo_count_q <= kept_bytes + (push_valid ? {1'b0, push_count} : 4'd0);
    end
  end

  // Data bytes carry no reset, because only bytes below the count are read.
  // For the same reason the places above the kept bytes take the word's slots
  // whether or not the word is taken, and only the count waits for the take.
  // The take follows the FIFO room, so it stays off the 64 data and 8 flag
  // registers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < kept_bytes) begin
        fifo_data_q[i] <= fifo_data_q[(i + int'(pop_bytes)) % 8];
      end else begin
        for (int k = 0; k < 6; k++) begin
          if (push_keep[k] && {1'b0, slot_rank[k]} == target[i]) begin
            fifo_data_q[i] <= push_slots[8 * k +: 8];
          end
        end
      end
    end
  end

  assign win_data = window_q;
  assign win_bits = count_q;
  assign win_end = end_q;
  assign win_first = first_q;
  assign win_next_first = first_next;
  assign win_block_bits = block_count_q;

endmodule
