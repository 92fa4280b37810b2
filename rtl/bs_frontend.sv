// Byte-stream front end

module bs_frontend (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        lane_clear,
  input  logic        lane_enable,
  input  logic        mpeg2,
  // stream slice, from and to the pin registers
  input  logic        es_valid,
  output logic        es_ready,
  input  logic [31:0] es_data,
  input  logic [1:0]  es_bytes,
  input  logic        es_dts_valid,
  input  logic [32:0] es_dts,
  // buffer-model feed
  output logic        bm_valid,
  output logic [5:0]  bm_bits,
  output logic        bm_au_start,
  output logic [32:0] bm_au_dts,
  // bit window
  output logic [63:0] win_data,
  output logic [6:0]  win_bits,
  output logic [6:0]  win_block_bits,
  output logic [63:0] win_next_data,
  output logic [6:0]  win_next_bits,
  output logic        win_next_empty,
  output logic        win_next_first,
  output logic        win_end,
  output logic        win_first,
  output logic        win_tail_taken,
  output logic        win_tail_dropped,
  input  logic        win_show_tail,
  input  logic [5:0]  take_len,
  input  logic        skip_segment
);

  // pin-side handshake, on the free-running clock
  logic       port_ready_q;
  logic       port_ready_d_q;
  logic       accept;
  logic [2:0] occupancy;
  logic       ready_next;

  // skid buffer
  logic [31:0] skid_data_q [4];
  logic [1:0]  skid_bytes_q [4];
  logic [1:0]  skid_head_q;
  logic [1:0]  skid_tail_q;
  logic [2:0]  skid_count_q;
  logic        skid_empty;
  logic        skid_write;
  logic        skid_read;

  // input register, the start-code stage's word
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic [1:0]  in_bytes_q;
  logic [11:0] in_classes_q;
  logic        in_free;

  // buffer-model feed register
  logic        bm_valid_q;
  logic [1:0]  bm_bytes_q;
  logic        bm_dts_valid_q;
  logic [32:0] bm_dts_q;

  // start-code stage
  logic        word_take;
  logic [3:0]  fifo_room;
  logic [5:0]  push_keep;
  logic [47:0] push_slots;
  logic [5:0]  push_first;
  logic [2:0]  push_count;
  logic        segment_closed;
  logic [1:0]  tail_zeros;
  logic        tail_shown;
  logic [1:0]  tail_withdraw;
  logic [1:0]  tail_count;

  // A word reaches this input one edge after the port transfer, and the pin
  // register delays es_ready by one edge. Mirror that register so that a word
  // counts only when the port really took it.
  assign accept = es_valid && port_ready_d_q;

  // report each accepted word to the buffer model
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid_q <= 1'b0;
    end else if (lane_clear) begin
      bm_valid_q <= 1'b0;
    end else begin
      bm_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bm_bytes_q <= es_bytes;
      bm_dts_valid_q <= es_dts_valid;
      bm_dts_q <= es_dts;
    end
  end

  assign bm_valid = bm_valid_q;
  assign bm_bits = {1'b0, bm_bytes_q, 3'b000} + 6'd8;
  assign bm_au_start = bm_valid_q && bm_dts_valid_q;
  assign bm_au_dts = bm_dts_q;

  // Load the input register from the skid buffer, or straight from the pin
  // when the skid buffer is empty, whenever its word leaves.
  assign in_free = !in_valid_q || word_take;
  assign skid_empty = skid_count_q == 3'd0;
  assign skid_read = in_free && !skid_empty;
  assign skid_write = accept && !(in_free && skid_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else if (lane_clear) begin
      in_valid_q <= 1'b0;
    end else if (in_free) begin
      in_valid_q <= !skid_empty || accept;
    end
  end

  // Classify the bytes on the way in, so that the start-code stage starts
  // from registered zero, one and three flags.
  function automatic logic [11:0] byte_classes(input logic [31:0] data);
    logic [11:0] classes;
    for (int i = 0; i < 4; i++) begin
      classes[i] = data[31 - 8 * i -: 8] == 8'h00;
      classes[4 + i] = data[31 - 8 * i -: 8] == 8'h01;
      classes[8 + i] = data[31 - 8 * i -: 8] == 8'h03;
    end
    return classes;
  endfunction

  always_ff @(posedge clk) begin
    if (skid_read) begin
      in_data_q <= skid_data_q[skid_head_q];
      in_bytes_q <= skid_bytes_q[skid_head_q];
      in_classes_q <= byte_classes(skid_data_q[skid_head_q]);
    end else if (in_free && accept) begin
      in_data_q <= es_data;
      in_bytes_q <= es_bytes;
      in_classes_q <= byte_classes(es_data);
    end
  end

  // park words that find the input register busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head_q <= '0;
      skid_tail_q <= '0;
      skid_count_q <= '0;
    end else if (lane_clear) begin
      skid_head_q <= '0;
      skid_tail_q <= '0;
      skid_count_q <= '0;
    end else begin
      if (skid_write) begin
        skid_tail_q <= skid_tail_q + 2'd1;
      end
      if (skid_read) begin
        skid_head_q <= skid_head_q + 2'd1;
      end
      skid_count_q <= skid_count_q + {2'b00, skid_write} - {2'b00, skid_read};
    end
  end

  // Write every accepted word at the tail, even one that goes straight to the
  // input register. The tail then does not move, so that entry is never read,
  // and the start-code stage's take reaches only the pointers and the count.
  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data_q[skid_tail_q] <= es_data;
      skid_bytes_q[skid_tail_q] <= es_bytes;
    end
  end

  // Offer a new transfer only if the input register and the skid buffer can
  // absorb every word already granted (the one in the pin register, the one
  // in flight and the one behind it) and the one this grant allows, even if
  // nothing leaves. The count leaves out this edge's departure to keep the
  // start-code stage off this path.
  assign occupancy = {2'b00, in_valid_q} + skid_count_q + {2'b00, accept};
  assign ready_next = !lane_enable ||
                      ({1'b0, occupancy} + {3'b000, port_ready_q} + {3'b000, es_ready} <= 4'd4);

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      es_ready <= 1'b0;
      port_ready_q <= 1'b0;
      port_ready_d_q <= 1'b0;
    end else begin
      es_ready <= ready_next;
      port_ready_q <= es_ready;
      port_ready_d_q <= port_ready_q;
    end
  end

  bs_start_code u_start_code (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_clear     (lane_clear),
    .mpeg2          (mpeg2),
    .word_valid     (in_valid_q),
    .word_data      (in_data_q),
    .word_bytes     (in_bytes_q),
    .word_zero      (in_classes_q[3:0]),
    .word_one       (in_classes_q[7:4]),
    .word_three     (in_classes_q[11:8]),
    .word_take      (word_take),
    .fifo_room      (fifo_room),
    .push_keep      (push_keep),
    .push_slots     (push_slots),
    .push_first     (push_first),
    .push_count     (push_count),
    .segment_closed (segment_closed),
    .input_idle     (skid_empty && !accept && win_show_tail),
    .tail_zeros     (tail_zeros),
    .tail_shown     (tail_shown),
    .tail_withdraw  (tail_withdraw),
    .tail_count     (tail_count)
  );

  bs_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_clear     (lane_clear),
    .push_valid     (word_take),
    .push_keep      (push_keep),
    .push_slots     (push_slots),
    .push_first     (push_first),
    .push_count     (push_count),
    .segment_closed (segment_closed),
    .fifo_room      (fifo_room),
    .tail_zeros     (tail_zeros),
    .tail_shown     (tail_shown),
    .tail_withdraw  (tail_withdraw),
    .tail_count     (tail_count),
    .tail_taken     (win_tail_taken),
    .tail_dropped   (win_tail_dropped),
    .win_data       (win_data),
    .win_bits       (win_bits),
    .win_block_bits (win_block_bits),
    .win_next_data  (win_next_data),
    .win_next_bits  (win_next_bits),
    .win_next_empty (win_next_empty),
    .win_next_first (win_next_first),
    .win_end        (win_end),
    .win_first      (win_first),
    .take_len       (take_len),
    .skip_segment   (skip_segment)
  );

endmodule
