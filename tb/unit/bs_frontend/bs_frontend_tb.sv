// Byte-stream front end unit bench

`timescale 1ns / 1ps

module bs_frontend_tb;

  // run options
  int unsigned seed = 1;
  int unsigned random_state;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n;
  always #6.25 clk = ~clk;

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // lane control, with a clear for one cycle after a disable as in the lane
  logic lane_enable = 1'b0;
  logic enabled_q = 1'b0;
  logic lane_clear;
  logic gate_enable;
  logic gate_latch = 1'b0;
  logic unit_clk;
  logic mpeg2 = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
    end else begin
      enabled_q <= lane_enable;
    end
  end

  assign lane_clear = enabled_q && !lane_enable;
  assign gate_enable = lane_enable || enabled_q;

  // behavioural clock gate
  always @(clk or gate_enable) begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign unit_clk = clk & gate_latch;

  // stream port and the pin registers in front of the lane
  logic        port_valid = 1'b0;
  logic [31:0] port_data = '0;
  logic [1:0]  port_bytes = '0;
  logic        port_dts_valid = 1'b0;
  logic [32:0] port_dts = '0;
  logic        pin_valid = 1'b0;
  logic [31:0] pin_data = '0;
  logic [1:0]  pin_bytes = '0;
  logic        pin_dts_valid = 1'b0;
  logic [32:0] pin_dts = '0;
  logic        pin_ready = 1'b0;
  logic        es_ready;

  always @(posedge clk) begin
    pin_valid <= port_valid;
    pin_data <= port_data;
    pin_bytes <= port_bytes;
    pin_dts_valid <= port_dts_valid;
    pin_dts <= port_dts;
    pin_ready <= es_ready;
  end

  // device under test
  logic        bm_valid;
  logic [5:0]  bm_bits;
  logic        bm_au_start;
  logic [32:0] bm_au_dts;
  logic [63:0] win_data;
  logic [6:0]  win_bits;
  logic        win_end;
  logic        win_first;
  logic [5:0]  take_len = '0;
  logic        skip_segment = 1'b0;

  // Let the window show held zeros, as the H.264 parser does in slice data
  logic        show_tail = 1'b1;

  bs_frontend dut (
    .clk          (unit_clk),
    .free_clk     (clk),
    .rst_n        (rst_n),
    .lane_clear   (lane_clear),
    .lane_enable  (lane_enable),
    .mpeg2        (mpeg2),
    .es_valid     (pin_valid),
    .es_ready     (es_ready),
    .es_data      (pin_data),
    .es_bytes     (pin_bytes),
    .es_dts_valid (pin_dts_valid),
    .es_dts       (pin_dts),
    .bm_valid     (bm_valid),
    .bm_bits      (bm_bits),
    .bm_au_start  (bm_au_start),
    .bm_au_dts    (bm_au_dts),
    .win_data     (win_data),
    .win_bits     (win_bits),
    .win_end      (win_end),
    .win_first    (win_first),
    .win_show_tail (show_tail),
    .take_len     (take_len),
    .skip_segment (skip_segment)
  );

  // error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
    if (errors == 200) begin
      $display("FAIL bs_frontend seed %0d: stopped after %0d errors", seed, errors);
      $finish;
    end
  endtask

  // stream generation

  // raw byte stream of the current phase
  byte unsigned raw[$];
  // segments as generated
  byte unsigned gen_bytes[$];
  int           gen_start[$];
  int           gen_length[$];
  // H.264 zero bytes after each segment, outside it
  int           gen_gap[$];

  // coverage
  int cover_emulation = 0;
  int cover_four_byte = 0;
  int cover_trailing = 0;
  int cover_short_word = 0;
  int cover_window_full = 0;
  int cover_window_empty = 0;
  int cover_skip = 0;
  int cover_not_ready = 0;
  int cover_skid_full = 0;
  int cover_fifo_full = 0;
  int cover_value_zero = 0;
  int cover_zero_end = 0;
  int cover_stuffing = 0;
  int cover_zero_run = 0;
  int cover_tail_shown = 0;
  int cover_tail_taken = 0;
  int cover_tail_withdrawn = 0;
  int cover_tail_released = 0;
  int cover_tail_clamped = 0;
  int cover_tail_emulation = 0;
  int cover_tail_second_zero = 0;

  function automatic byte unsigned random_payload_byte(input int zero_percent);
    if ($urandom_range(99) < zero_percent) begin
      return 8'h00;
    end
    if ($urandom_range(9) == 0) begin
      return byte'($urandom_range(3));
    end
    return byte'($urandom_range(255));
  endfunction

  // Keep this queue at module level, because Icarus 13 crashes on the size
  // of an automatic local queue.
  byte unsigned body[$];

  // append one segment's bytes as the window should deliver them
  task automatic generate_segment(input bit is_mpeg2, input int length, input int zero_percent);
    byte unsigned value;
    int zeros;
    int tail;
    body = {};
    if (is_mpeg2) begin
      value = byte'($urandom_range(255));
      if ($urandom_range(7) == 0) begin
        value = 8'h00;
      end
    end else begin
      value = byte'($urandom_range(1, 255));
    end
    body.push_back(value);
    zeros = (value == 8'h00) ? 1 : 0;
    for (int i = 1; i < length; i++) begin
      byte unsigned b;
      b = random_payload_byte(zero_percent);
      // Put in a run of three or more zeros ended by a byte other than 01,
      // which an MPEG-2 segment keeps whole.
      if (is_mpeg2 && i < length - 1 && $urandom_range(199) == 0) begin
        repeat ($urandom_range(3, 40)) begin
          body.push_back(8'h00);
        end
        zeros = 3;
        cover_zero_run++;
      end
      // no start code prefix inside MPEG-2 data
      if (is_mpeg2 && zeros >= 2 && b < 8'h02) begin
        b = byte'($urandom_range(2, 255));
      end
      // the last byte is nonzero, except for H.264 cabac_zero_words below
      if (i == length - 1 && b == 8'h00) begin
        b = byte'($urandom_range(2, 255));
      end
      body.push_back(b);
      zeros = (b == 8'h00) ? zeros + 1 : 0;
    end
    if (!is_mpeg2 && $urandom_range(5) == 0) begin
      repeat ($urandom_range(1, 2)) begin
        body.push_back(8'h00);
        body.push_back(8'h00);
      end
    end
    if (value == 8'h00) begin
      cover_value_zero++;
    end

    // Choose the zero bytes ahead of the next start code prefix: the zero_byte
    // of a four-byte start code, trailing zeros or stuffing. MPEG-2 keeps them
    // in the segment, H.264 leaves them outside.
    tail = 0;
    if ($urandom_range(2) == 0) begin
      tail++;
      cover_four_byte++;
    end
    if ($urandom_range(3) == 0) begin
      tail += $urandom_range(1, 5);
    end
    if (is_mpeg2 && $urandom_range(11) == 0) begin
      tail += $urandom_range(6, 120);
    end
    if (is_mpeg2) begin
      repeat (tail) begin
        body.push_back(8'h00);
      end
      gen_gap.push_back(0);
      if (tail > 0) begin
        cover_zero_end++;
      end
      if (tail >= 6) begin
        cover_stuffing++;
      end
    end else begin
      gen_gap.push_back(tail);
      if (tail >= 2) begin
        cover_trailing++;
      end
    end

    length = body.size();
    gen_start.push_back(gen_bytes.size());
    gen_length.push_back(length);
    foreach (body[i]) begin
      gen_bytes.push_back(body[i]);
    end
  endtask

  // write the raw stream as garbage, then start code, coded segment and zero bytes
  task automatic encode_stream(input bit is_mpeg2);
    raw = {};
    repeat ($urandom_range(0, 9)) begin
      raw.push_back(byte'($urandom_range(1, 255)));
    end
    if ($urandom_range(1) == 0) begin
      raw.push_back(8'h00);
    end
    for (int s = 0; s < gen_start.size(); s++) begin
      int zeros;
      raw.push_back(8'h00);
      raw.push_back(8'h00);
      raw.push_back(8'h01);
      zeros = 0;
      for (int i = 0; i < gen_length[s]; i++) begin
        byte unsigned b;
        b = gen_bytes[gen_start[s] + i];
        if (!is_mpeg2 && i > 0 && zeros == 2 && b <= 8'h03) begin
          raw.push_back(8'h03);
          cover_emulation++;
          zeros = 0;
        end
        raw.push_back(b);
        zeros = (b == 8'h00) ? zeros + 1 : 0;
      end
      if (!is_mpeg2 && gen_bytes[gen_start[s] + gen_length[s] - 1] == 8'h00) begin
        raw.push_back(8'h03);
        cover_emulation++;
      end
      repeat (gen_gap[s]) begin
        raw.push_back(8'h00);
      end
    end
    // a last start code closes the last segment
    raw.push_back(8'h00);
    raw.push_back(8'h00);
    raw.push_back(8'h01);
    raw.push_back(8'hB7);
  endtask

  // Reference model of start codes and emulation prevention
  // Each window byte is released by the raw byte that shows it belongs to
  // its segment.

  byte unsigned model_bytes[$];
  int           model_start[$];
  int           model_length[$];
  bit           model_closed[$];
  int           model_release[$];
  // raw index of the byte itself, for the latency from the word that carries it
  int           model_carry[$];
  // places of the MPEG-2 zeros that a start code may still take
  int           held_zeros[$];
  // H.264: raw place of the first zero behind the NAL unit, and of the byte
  // that drops the run (its third zero or the 01 of the start code), or -1
  int           model_tail[$];
  int           model_drop[$];

  function automatic bit prefix_at(input int p);
    return p + 2 < raw.size() && raw[p] == 8'h00 && raw[p + 1] == 8'h00 && raw[p + 2] == 8'h01;
  endfunction

  bit           model_mpeg2;

  task automatic run_model(input bit is_mpeg2);
    int p;
    int q;
    int value_index;
    int run;
    model_bytes = {};
    model_start = {};
    model_length = {};
    model_closed = {};
    model_release = {};
    model_carry = {};
    model_tail = {};
    model_drop = {};
    model_mpeg2 = is_mpeg2;
    p = 0;
    while (p < raw.size() && !prefix_at(p)) begin
      p++;
    end
    // Avoid break and continue here, because Icarus 13 mishandles them in a
    // loop whose body declares variables.
    while (p + 3 < raw.size()) begin
      int zeros;
      int pending;
      int start;
      value_index = p + 3;
      if (is_mpeg2) begin
        bit slice;
        // In MPEG-2 the first n - 2 zeros of a run of n >= 2 zeros followed by
        // 01 belong to the segment. A run followed by any other byte belongs to
        // it whole. A zero with two zeros behind it is therefore known to stay.
        // A slice keeps every zero of the run, each released by its own arrival.
        slice = raw[value_index] >= 8'h01 && raw[value_index] <= 8'hAF;
        start = model_bytes.size();
        model_start.push_back(start);
        model_bytes.push_back(raw[value_index]);
        model_release.push_back(value_index);
        model_carry.push_back(value_index);
        run = (raw[value_index] == 8'h00) ? 1 : 0;
        held_zeros = {};
        q = value_index + 1;
        while (q < raw.size() && !(raw[q] == 8'h01 && run >= 2)) begin
          if (raw[q] == 8'h00 && slice) begin
            run++;
            model_bytes.push_back(8'h00);
            model_release.push_back(q);
            model_carry.push_back(q);
          end else if (raw[q] == 8'h00) begin
            run++;
            held_zeros.push_back(q);
            if (held_zeros.size() > 2) begin
              model_carry.push_back(held_zeros.pop_front());
              model_bytes.push_back(8'h00);
              model_release.push_back(q);
            end
          end else begin
            foreach (held_zeros[z]) begin
              model_bytes.push_back(8'h00);
              model_release.push_back(q);
              model_carry.push_back(held_zeros[z]);
            end
            held_zeros = {};
            model_bytes.push_back(raw[q]);
            model_release.push_back(q);
            model_carry.push_back(q);
            run = 0;
          end
          q++;
        end
        model_length.push_back(model_bytes.size() - start);
        model_closed.push_back(q < raw.size());
        model_tail.push_back(-1);
        model_drop.push_back(-1);
        // the prefix is the last two zeros of the run
        p = (q < raw.size()) ? q - 2 : q;
      end else begin
        // the next prefix may begin with the value byte itself
        q = value_index;
        while (q < raw.size() && !prefix_at(q)) begin
          q++;
        end
        start = model_bytes.size();
        model_start.push_back(start);
        model_bytes.push_back(raw[value_index]);
        model_release.push_back(value_index);
        model_carry.push_back(value_index);
        zeros = (raw[value_index] == 8'h00) ? 1 : 0;
        pending = 0;
        for (int r = value_index + 1; r < q; r++) begin
          byte unsigned b;
          b = raw[r];
          if (b == 8'h00) begin
            zeros++;
            // three zeros in a row can only be trailing zeros
            pending = (zeros >= 3) ? 0 : pending + 1;
          end else begin
            if (zeros <= 2) begin
              for (int z = pending; z > 0; z--) begin
                model_bytes.push_back(8'h00);
                model_release.push_back(r);
                model_carry.push_back(r - z);
              end
            end
            if (!(b == 8'h03 && zeros == 2)) begin
              model_bytes.push_back(b);
              model_release.push_back(r);
              model_carry.push_back(r);
            end
            zeros = 0;
            pending = 0;
          end
        end
        model_length.push_back(model_bytes.size() - start);
        model_closed.push_back(q < raw.size());
        // The zeros from the last nonzero byte to the start code's 01 are dropped
        // by their third zero or by the 01. The first two of them may show
        // early as the last bytes of the NAL unit.
        if (q < raw.size()) begin
          int tail;
          tail = q;
          while (tail > value_index + 1 && raw[tail - 1] == 8'h00) begin
            tail--;
          end
          model_tail.push_back(tail);
          model_drop.push_back((tail + 2 < q + 2) ? tail + 2 : q + 2);
        end else begin
          model_tail.push_back(-1);
          model_drop.push_back(-1);
        end
        p = q;
      end
    end
  endtask

  // the model must give back what was generated
  task automatic check_model();
    if (model_start.size() != gen_start.size() + 1) begin
      fail($sformatf("model finds %0d segments, %0d generated", model_start.size(), gen_start.size() + 1));
      return;
    end
    foreach (gen_start[s]) begin
      int prefix;
      // a slice also holds the two zeros of the next start code prefix
      prefix = (model_mpeg2 && gen_bytes[gen_start[s]] >= 8'h01 && gen_bytes[gen_start[s]] <= 8'hAF) ? 2 : 0;
      if (model_length[s] != gen_length[s] + prefix) begin
        fail($sformatf("model segment %0d has %0d bytes, %0d generated", s, model_length[s], gen_length[s] + prefix));
      end else begin
        for (int i = 0; i < gen_length[s]; i++) begin
          if (model_bytes[model_start[s] + i] != gen_bytes[gen_start[s] + i]) begin
            fail($sformatf("model segment %0d byte %0d differs", s, i));
            break;
          end
        end
      end
    end
  endtask

  // sender

  typedef enum int {PACE_FULL, PACE_RANDOM, PACE_51} pace_t;

  pace_t pace = PACE_FULL;
  bit    short_words = 1'b0;
  bit    sending = 1'b0;
  int    raw_next = 0;
  int    word_first_raw = 0;
  int    raw_edge[$];
  int    gap = 0;
  int    words_sent = 0;
  int    send_last_edge = 0;
  bit    sending_garbage = 1'b0;
  bit    offered_garbage = 1'b0;

  // expected buffer-model feed
  int          bm_expect_bits[$];
  bit          bm_expect_start[$];
  logic [32:0] bm_expect_dts[$];

  task automatic offer_word();
    int count;
    logic [31:0] data;
    count = short_words ? $urandom_range(1, 4) : 4;
    if (raw.size() - raw_next < count) begin
      count = raw.size() - raw_next;
    end
    data = $urandom;
    for (int i = 0; i < count; i++) begin
      data[31 - 8 * i -: 8] = raw[raw_next + i];
    end
    port_data <= data;
    port_bytes <= 2'(count - 1);
    port_dts_valid <= ($urandom_range(7) == 0);
    port_dts <= {$urandom_range(1), $urandom};
    port_valid <= 1'b1;
    offered_garbage = 1'b0;
    word_first_raw = raw_next;
    raw_next += count;
    if (count < 4) begin
      cover_short_word++;
    end
  endtask

  always @(posedge clk) begin
    // log the transfer at this edge
    if (port_valid && pin_ready) begin
      if (!offered_garbage) begin
        for (int r = word_first_raw; r <= word_first_raw + int'(port_bytes); r++) begin
          raw_edge.push_back(edge_count);
        end
        bm_expect_bits.push_back(8 * (int'(port_bytes) + 1));
        bm_expect_start.push_back(port_dts_valid);
        bm_expect_dts.push_back(port_dts);
        words_sent++;
        send_last_edge = edge_count;
      end
      port_valid <= 1'b0;
    end

    // offer the next word
    if (!(port_valid && !pin_ready)) begin
      if (sending_garbage) begin
        port_valid <= ($urandom_range(1) == 0);
        port_data <= 32'hFFFF_FFFF;
        port_bytes <= 2'(3);
        port_dts_valid <= 1'b0;
        offered_garbage = 1'b1;
      end else if (sending && raw_next < raw.size()) begin
        if (gap > 0) begin
          gap--;
        end else begin
          offer_word();
          case (pace)
            PACE_FULL:   gap = 0;
            PACE_RANDOM: gap = ($urandom_range(3) == 0) ? $urandom_range(1, 12) : 0;
            PACE_51:     gap = 50;
          endcase
        end
      end
    end
  end

  // check the buffer-model feed
  always @(posedge clk) begin
    if (rst_n && bm_valid) begin
      if (!lane_enable && !enabled_q) begin
        fail("bm_valid from a disabled lane");
      end else if (bm_expect_bits.size() == 0) begin
        fail("bm_valid without a transfer");
      end else begin
        if (int'(bm_bits) != bm_expect_bits[0]) begin
          fail($sformatf("bm_bits %0d, expected %0d", bm_bits, bm_expect_bits[0]));
        end
        if (bm_au_start != bm_expect_start[0]) begin
          fail("bm_au_start differs");
        end
        if (bm_expect_start[0] && bm_au_dts != bm_expect_dts[0]) begin
          fail("bm_au_dts differs");
        end
        void'(bm_expect_bits.pop_front());
        void'(bm_expect_start.pop_front());
        void'(bm_expect_dts.pop_front());
      end
    end
  end

  // skid buffer and FIFO limits
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.skid_count_q > 3'd4) begin
        fail("skid buffer above four words");
      end
      if (dut.skid_write && !dut.skid_read && dut.skid_count_q == 3'd4) begin
        fail("skid buffer overflow");
      end
      if (dut.skid_count_q == 3'd4) begin
        cover_skid_full++;
      end
      if (dut.u_window.fifo_count_q == 4'd8) begin
        cover_fifo_full++;
      end
      if (!es_ready && lane_enable) begin
        cover_not_ready++;
      end
      if (dut.u_window.withdraw) begin
        cover_tail_withdrawn++;
      end
      if (dut.u_window.taken_beyond) begin
        cover_tail_clamped++;
      end
      if (dut.u_start_code.word_take && dut.u_start_code.shown_q != 2'd0 && !dut.u_start_code.run_open &&
          !dut.u_start_code.run_dropped) begin
        cover_tail_released++;
        if (dut.u_start_code.emulation != 4'd0) begin
          cover_tail_emulation++;
        end
      end
      // one shown zero, then a word that starts with a second zero and keeps the run
      if (dut.u_start_code.word_take && dut.u_start_code.shown_q != 2'd0 && dut.u_start_code.zero_run_q == 2'd1 &&
          dut.u_start_code.word_zero[0] && (dut.u_start_code.run_open || !dut.u_start_code.run_dropped)) begin
        cover_tail_second_zero++;
      end
    end
  end

  // consumer

  typedef enum int {TAKE_GREEDY, TAKE_RANDOM} take_mode_t;

  take_mode_t take_mode = TAKE_GREEDY;
  bit         skips_allowed = 1'b0;
  bit         consuming = 1'b0;
  bit         in_segment = 1'b0;
  int         segment = 0;
  int         next_segment = 0;
  int         bit_pos = 0;
  int         next_byte = 0;
  int         stall = 0;
  int         visible_edge[$];
  int         segments_done = 0;
  int         segments_skipped = 0;
  int         bits_taken = 0;

  // Zeros shown beyond a segment's end are the NAL unit's trailing zeros, taken as bits of value zero
  function automatic bit expected_bit(input int s, input int position);
    byte unsigned b;
    if (position >= 8 * model_length[s]) begin
      return 1'b0;
    end
    b = model_bytes[model_start[s] + position / 8];
    return b[7 - position % 8];
  endfunction

  // Count the zeros behind an H.264 NAL unit that the window may show early
  // Each of the first two ended a word that the port took before the word with
  // the byte that drops them.
  function automatic int early_zeros(input int s);
    int count;
    int drop;
    count = 0;
    drop = model_drop[s];
    if (model_tail[s] >= 0) begin
      for (int k = 0; k < 2; k++) begin
        int r;
        r = model_tail[s] + k;
        if (r < drop && r < raw_edge.size() && (drop >= raw_edge.size() || raw_edge[r] != raw_edge[drop])) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Edges from the port's transfer of the dropping word to the window without the zeros
  localparam int WITHDRAW_EDGES = 2;
  int withdraw_lag_max = 0;

  always @(negedge clk) begin
    int take;
    int segment_bits;
    take = 0;
    skip_segment <= 1'b0;
    if (rst_n && consuming) begin
      if (win_bits > 7'd64) begin
        fail($sformatf("win_bits %0d", win_bits));
      end
      for (int i = int'(win_bits); i < 64; i++) begin
        if (win_data[63 - i] !== 1'b0) begin
          fail($sformatf("window bit %0d beyond win_bits %0d is not zero", i, win_bits));
          break;
        end
      end
      if (win_bits == 7'd64) begin
        cover_window_full++;
      end

      if (!in_segment) begin
        // wait for the next segment
        if (win_first) begin
          if (next_segment >= model_start.size()) begin
            fail("segment beyond the stream");
          end else begin
            in_segment = 1'b1;
            segment = next_segment;
            bit_pos = 0;
            next_byte = 0;
          end
        end else if (win_bits != 7'd0) begin
          fail("window holds bits between segments");
        end
      end else if (win_first) begin
        if (bit_pos != 0) begin
          fail($sformatf("win_first inside segment %0d at bit %0d", segment, bit_pos));
        end
      end else if (bit_pos == 0 && win_bits != 7'd0) begin
        fail("win_first missing");
      end

      if (in_segment) begin
        int beyond;
        int shown;
        int drop;
        segment_bits = 8 * model_length[segment];
        // bits beyond the segment's end, taken or shown, and those shown now
        beyond = bit_pos + int'(win_bits) - segment_bits;
        shown = (bit_pos > segment_bits) ? int'(win_bits) : beyond;
        drop = model_drop[segment];
        if (shown > 0 && drop >= 0 && drop < raw_edge.size() && edge_count - raw_edge[drop] > withdraw_lag_max) begin
          withdraw_lag_max = edge_count - raw_edge[drop];
        end
        if (beyond > 8 * early_zeros(segment)) begin
          fail($sformatf("segment %0d shows %0d bits at bit %0d of %0d", segment, win_bits, bit_pos, segment_bits));
        end else if (shown > 0 && drop < raw_edge.size() && edge_count > raw_edge[drop] + WITHDRAW_EDGES) begin
          fail($sformatf("segment %0d still shows %0d trailing zero bits %0d edges after the port took the word that drops them",
                         segment, shown, edge_count - raw_edge[drop]));
        end else begin
          for (int i = 0; i < int'(win_bits); i++) begin
            if (win_data[63 - i] !== expected_bit(segment, bit_pos + i)) begin
              fail($sformatf("segment %0d bit %0d differs", segment, bit_pos + i));
              break;
            end
          end
        end
        if (shown > 0) begin
          cover_tail_shown++;
        end
        // A consumer that took early zeros sees the segment end where it stands
        if (win_end && bit_pos + int'(win_bits) != ((bit_pos > segment_bits) ? bit_pos : segment_bits)) begin
          fail($sformatf("win_end with %0d of %0d bits", bit_pos + int'(win_bits), segment_bits));
        end
        if (win_end && bit_pos > segment_bits) begin
          cover_tail_taken++;
        end
        if (win_end && !model_closed[segment]) begin
          fail("win_end on an open segment");
        end

        // note the cycle in which each byte becomes decodable
        while (next_byte < model_length[segment] && 8 * (next_byte + 1) <= bit_pos + int'(win_bits)) begin
          visible_edge[model_start[segment] + next_byte] = edge_count - 1;
          next_byte++;
        end

        if (win_bits == 7'd0 && !win_end && bit_pos > 0) begin
          cover_window_empty++;
        end

        if (win_end && win_bits == 7'd0) begin
          // segment consumed to its end
          in_segment = 1'b0;
          next_segment = segment + 1;
          segments_done++;
        end else if (skips_allowed && bit_pos > 0 && model_closed[segment] && $urandom_range(199) == 0) begin
          skip_segment <= 1'b1;
          in_segment = 1'b0;
          next_segment = segment + 1;
          segments_skipped++;
          cover_skip++;
        end else begin
          // choose a length, at most 32 and never more than the window holds
          if (take_mode == TAKE_GREEDY) begin
            take = (win_bits > 7'd32) ? 32 : int'(win_bits);
          end else if (stall > 0) begin
            stall--;
          end else if ($urandom_range(29) == 0) begin
            stall = $urandom_range(1, 40);
          end else begin
            take = $urandom_range(0, 32);
            if (take > int'(win_bits)) begin
              take = int'(win_bits);
            end
          end
          bit_pos += take;
          bits_taken += take;
        end
      end
    end
    take_len <= 6'(take);
  end

  // phases

  task automatic clear_bench();
    gen_bytes = {};
    gen_start = {};
    gen_length = {};
    gen_gap = {};
    raw_edge = {};
    visible_edge = {};
    raw_next = 0;
    in_segment = 1'b0;
    segment = 0;
    next_segment = 0;
    bit_pos = 0;
    next_byte = 0;
    segments_done = 0;
    segments_skipped = 0;
    bits_taken = 0;
    words_sent = 0;
  endtask

  // disable the lane, send words that must be dropped, enable it again
  task automatic disable_lane(input int cycles);
    @(posedge clk);
    consuming <= 1'b0;
    sending <= 1'b0;
    lane_enable <= 1'b0;
    sending_garbage <= 1'b1;
    repeat (3) @(posedge clk);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (!es_ready) begin
        fail("es_ready low in a disabled lane");
      end
      if (win_bits != 7'd0 || win_end || win_first || bm_valid) begin
        fail("disabled lane is not in its reset state");
      end
    end
    @(posedge clk);
    sending_garbage <= 1'b0;
    repeat (4) @(posedge clk);
    if (port_valid) begin
      fail("garbage word still waiting in a disabled lane");
    end
    bm_expect_bits = {};
    bm_expect_start = {};
    bm_expect_dts = {};
    lane_enable <= 1'b1;
    @(posedge clk);
  endtask

  task automatic prepare_phase(input string name, input bit is_mpeg2, input int segments,
                               input int max_length, input int zero_percent);
    clear_bench();
    mpeg2 <= is_mpeg2;
    for (int s = 0; s < segments; s++) begin
      int length;
      length = ($urandom_range(9) == 0) ? $urandom_range(1, 6) : $urandom_range(1, max_length);
      generate_segment(is_mpeg2, length, zero_percent);
    end
    encode_stream(is_mpeg2);
    run_model(is_mpeg2);
    check_model();
    foreach (model_bytes[i]) begin
      visible_edge.push_back(-1);
    end
    $display("phase %s: %0d segments, %0d raw bytes, %0d window bytes", name, segments, raw.size(), model_bytes.size());
  endtask

  task automatic run_phase(input string name, input bit is_mpeg2, input int segments,
                           input int max_length, input int zero_percent, input pace_t pace_mode,
                           input bit short, input take_mode_t mode, input bit skips,
                           input bit check_latency);
    int start_edge;
    int timeout;
    int words;
    int late_max;
    int late_min;
    int late_new_max;
    int late_after_end_max;
    int last_closed;
    int missing;
    int carry_max;
    int carry_late;
    int ahead;
    prepare_phase(name, is_mpeg2, segments, max_length, zero_percent);
    pace = pace_mode;
    short_words = short;
    take_mode = mode;
    skips_allowed = skips;
    gap = 0;
    @(posedge clk);
    consuming <= 1'b1;
    sending <= 1'b1;
    start_edge = edge_count;

    // run until the stream is sent and every closed segment is consumed
    timeout = 200 * raw.size() + 60 * raw.size() * (pace_mode == PACE_51) + 2000;
    last_closed = model_start.size() - 2;
    while (edge_count - start_edge < timeout) begin
      @(posedge clk);
      if (raw_next >= raw.size() && !port_valid && in_segment && segment == last_closed + 1 &&
          next_byte >= model_length[segment]) begin
        break;
      end
    end
    sending <= 1'b0;
    repeat (8) @(posedge clk);
    if (!(in_segment && segment == last_closed + 1)) begin
      fail($sformatf("phase %s stopped at segment %0d bit %0d of %0d segments", name, segment, bit_pos, model_start.size()));
    end
    if (bm_expect_bits.size() != 0) begin
      fail($sformatf("%0d words missing on the buffer-model feed", bm_expect_bits.size()));
    end

    // words a cycle while the stream was offered at full rate
    words = words_sent;
    if (pace_mode == PACE_FULL) begin
      $display("  %0d words in %0d cycles, %0.3f words a cycle", words, send_last_edge - start_edge,
               real'(words) / real'(send_last_edge - start_edge));
    end

    // latency from the port transfer to the cycle in which a byte is decodable
    late_max = 0;
    late_min = 1000000;
    late_new_max = 0;
    late_after_end_max = 0;
    missing = 0;
    carry_max = 0;
    carry_late = 0;
    ahead = 0;
    for (int s = 0; s < model_start.size(); s++) begin
      bit after_end;
      bit carries_macroblocks;
      // An MPEG-2 segment can end in a zero that only the next start code
      // releases, and that segment must be consumed before the next loads.
      after_end = s > 0 && model_length[s - 1] > 0 &&
               raw_edge[model_release[model_start[s] - 1]] == raw_edge[model_release[model_start[s]]];
      for (int i = 0; i < model_length[s]; i++) begin
        int index;
        int late;
        bit new_segment;
        index = model_start[s] + i;
        if (visible_edge[index] < 0) begin
          missing++;
          continue;
        end
        late = visible_edge[index] - raw_edge[model_release[index]];
        // A macroblock's last bit can lie in any byte of an H.264 NAL unit
        // or an MPEG-2 slice, so time such a byte from the word that carries it.
        carries_macroblocks = !model_mpeg2 ||
                              (model_bytes[model_start[s]] >= 8'h01 && model_bytes[model_start[s]] <= 8'hAF);
        if (i > 0 && carries_macroblocks &&
            raw_edge[model_carry[index]] != raw_edge[model_release[model_start[s]]]) begin
          int carry;
          carry = visible_edge[index] - raw_edge[model_carry[index]];
          if (carry > carry_max) carry_max = carry;
          if (carry > 3) carry_late++;
        end
        // the first bytes of a segment wait one cycle for the end of the last
        new_segment = raw_edge[model_release[index]] == raw_edge[model_release[model_start[s]]];
        if (raw_edge[model_carry[index]] != raw_edge[model_release[index]] && late < 3) begin
          // a held zero that the window showed before the word that releases it
          ahead++;
        end else if (new_segment && after_end) begin
          if (late > late_after_end_max) late_after_end_max = late;
        end else if (new_segment) begin
          if (late > late_new_max) late_new_max = late;
        end else begin
          if (late > late_max) late_max = late;
          if (late < late_min) late_min = late;
        end
      end
    end
    if (check_latency) begin
      $display("  latency from acceptance to decodable: %0d to %0d cycles, %0d at a segment start, %0d behind a segment end in the same word",
               late_min, late_max, late_new_max, late_after_end_max);
      if (late_max != 3 || late_min != 3) begin
        fail($sformatf("latency %0d to %0d cycles, expected 3", late_min, late_max));
      end
      if (late_new_max > 4) begin
        fail($sformatf("segment start latency %0d cycles, expected at most 4", late_new_max));
      end
      if (late_after_end_max > 5) begin
        fail($sformatf("segment start latency behind a segment end %0d cycles, expected at most 5", late_after_end_max));
      end
      $display("  latency from the carrying word to decodable: at most %0d cycles, %0d bytes above 3, %0d held zeros shown ahead of their release",
               carry_max, carry_late, ahead);
      // A macroblock may end in any such byte, so it must not wait for the next word
      if (carry_late != 0) begin
        fail($sformatf("phase %s: %0d bytes that can end a macroblock decodable up to %0d cycles after their own word, expected 3",
                       name, carry_late, carry_max));
      end
    end
    $display("  segments consumed %0d, skipped %0d, bits taken %0d, errors so far %0d", segments_done, segments_skipped, bits_taken, errors);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    void'($urandom(random_state));
    $display("bs_frontend bench, seed %0d", seed);

    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    // a disabled lane after reset accepts and drops words
    disable_lane(30);

    run_phase("h264 full rate", 1'b0, 40, 120, 20, PACE_FULL, 1'b0, TAKE_GREEDY, 1'b0, 1'b0);
    disable_lane(20);
    run_phase("h264 random", 1'b0, 60, 300, 30, PACE_RANDOM, 1'b1, TAKE_RANDOM, 1'b1, 1'b0);
    disable_lane(20);
    run_phase("h264 paced 51", 1'b0, 12, 40, 25, PACE_51, 1'b1, TAKE_GREEDY, 1'b0, 1'b1);
    disable_lane(20);
    run_phase("mpeg2 random", 1'b1, 60, 300, 30, PACE_RANDOM, 1'b1, TAKE_RANDOM, 1'b1, 1'b0);
    disable_lane(20);
    run_phase("mpeg2 full rate", 1'b1, 40, 200, 15, PACE_FULL, 1'b1, TAKE_GREEDY, 1'b0, 1'b0);
    disable_lane(20);
    run_phase("mpeg2 paced 51", 1'b1, 12, 40, 25, PACE_51, 1'b1, TAKE_GREEDY, 1'b0, 1'b1);

    disable_lane(20);
    run_phase("mpeg2 stuffing", 1'b1, 40, 60, 40, PACE_RANDOM, 1'b1, TAKE_RANDOM, 1'b1, 1'b0);
    disable_lane(20);
    run_phase("h264 slow consumer", 1'b0, 30, 600, 35, PACE_RANDOM, 1'b0, TAKE_RANDOM, 1'b0, 1'b0);

    // clear in mid-traffic, then a new stream from reset
    disable_lane(10);
    prepare_phase("h264 cut by a clear", 1'b0, 20, 200, 20);
    pace = PACE_RANDOM;
    short_words = 1'b1;
    take_mode = TAKE_RANDOM;
    skips_allowed = 1'b0;
    @(posedge clk);
    consuming <= 1'b1;
    sending <= 1'b1;
    repeat (300) @(posedge clk);
    disable_lane(10);
    run_phase("h264 after clear", 1'b0, 20, 100, 20, PACE_RANDOM, 1'b1, TAKE_RANDOM, 1'b1, 1'b0);

    $display("coverage: emulation %0d, four-byte start codes %0d, trailing zeros %0d, short words %0d",
             cover_emulation, cover_four_byte, cover_trailing, cover_short_word);
    $display("coverage: window full %0d, window empty %0d, skips %0d, es_ready low %0d, skid full %0d, FIFO full %0d, zero value bytes %0d",
             cover_window_full, cover_window_empty, cover_skip, cover_not_ready, cover_skid_full, cover_fifo_full, cover_value_zero);
    $display("coverage: MPEG-2 segments ending in zeros %0d, with stuffing %0d, zero runs inside %0d",
             cover_zero_end, cover_stuffing, cover_zero_run);
    $display("coverage: trailing zeros shown %0d, shown zeros released %0d (by an emulation byte %0d), withdrawn %0d, taken in the cycle of the withdrawal %0d, taken behind the NAL unit %0d",
             cover_tail_shown, cover_tail_released, cover_tail_emulation, cover_tail_withdrawn, cover_tail_clamped,
             cover_tail_taken);
    $display("coverage: one shown zero followed by a second zero that keeps the run %0d", cover_tail_second_zero);
    $display("  trailing zeros seen up to %0d edges after the port took the word that drops them", withdraw_lag_max);
    if (cover_emulation == 0 || cover_four_byte == 0 || cover_trailing == 0 || cover_short_word == 0 ||
        cover_window_full == 0 || cover_window_empty == 0 || cover_skip == 0 || cover_not_ready == 0 ||
        cover_skid_full == 0 || cover_fifo_full == 0 || cover_zero_end == 0 || cover_stuffing == 0 ||
        cover_zero_run == 0 || cover_tail_shown == 0 || cover_tail_released == 0 || cover_tail_withdrawn == 0 ||
        cover_tail_taken == 0 || cover_tail_emulation == 0 || cover_tail_second_zero == 0) begin
      fail("a coverage point was not reached");
    end

    if (errors == 0) begin
      $display("PASS bs_frontend seed %0d", seed);
    end else begin
      $display("FAIL bs_frontend seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
