// MPEG-2 syntax parser unit bench

`timescale 1ns / 1ps

module mpeg2_syntax_tb;
  import vld_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        lane_clear;
  logic        active;
  logic [63:0] win_data;
  logic [6:0]  win_bits;
  logic        win_end;
  logic        win_first;
  logic [5:0]  take_len;
  logic        skip_segment;
  logic        blk_start;
  logic [3:0]  blk_kind;
  logic [3:0]  blk_index;
  logic        blk_cr;
  logic        blk_coded;
  logic        m2_intra_vlc_format;
  logic        blk_busy;
  logic        blk_done;
  logic [4:0]  blk_total_coeff;
  logic        blk_fault;
  logic [7:0]  blk_fault_code;
  logic [7:0]  blk_fault_element;
  logic [5:0]  coef_take_len;
  logic        pic_start;
  logic [6:0]  pic_width_mbs;
  logic        pic_mbaff;
  logic        pic_high_profile;
  logic [12:0] slice_first_mb;
  logic        mb_start;
  logic [12:0] mb_addr;
  logic        mb_field;
  logic        mb_field_valid;
  logic        mb_intra;
  logic        mb_pcm;
  logic        mb_i16_no_ac;
  logic        mb_end;
  logic        skip_start;
  logic [12:0] skip_first;
  logic [12:0] skip_count;
  logic [16:0] mb_max_level;
  logic        mb_run_fault;
  logic        ps_wr_req;
  logic        ps_wr_pic;
  logic [6:0]  ps_wr_addr;
  logic [31:0] ps_wr_data;
  logic        ps_wr_gnt;
  logic        ps_rd_req;
  logic        ps_rd_pic;
  logic [6:0]  ps_rd_addr;
  logic        ps_rd_gnt;
  logic        ps_rd_valid;
  logic [31:0] ps_rd_data;
  logic        rec_valid;
  lane_rec_t   rec;
  logic [5:0]  rec_take;
  logic        rec_ready;

  mpeg2_syntax dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_clear          (lane_clear),
    .active              (active),
    .win_data            (win_data),
    .win_bits            (win_bits),
    .win_end             (win_end),
    .win_first           (win_first),
    .take_len            (take_len),
    .skip_segment        (skip_segment),
    .blk_start           (blk_start),
    .blk_kind            (blk_kind),
    .blk_index           (blk_index),
    .blk_cr              (blk_cr),
    .blk_coded           (blk_coded),
    .m2_intra_vlc_format (m2_intra_vlc_format),
    .blk_busy            (blk_busy),
    .blk_done            (blk_done),
    .blk_total_coeff     (blk_total_coeff),
    .blk_fault           (blk_fault),
    .blk_fault_code      (blk_fault_code),
    .blk_fault_element   (blk_fault_element),
    .coef_take_len       (coef_take_len),
    .pic_start           (pic_start),
    .pic_width_mbs       (pic_width_mbs),
    .pic_mbaff           (pic_mbaff),
    .pic_high_profile    (pic_high_profile),
    .slice_first_mb      (slice_first_mb),
    .mb_start            (mb_start),
    .mb_addr             (mb_addr),
    .mb_field            (mb_field),
    .mb_field_valid      (mb_field_valid),
    .mb_intra            (mb_intra),
    .mb_pcm              (mb_pcm),
    .mb_i16_no_ac        (mb_i16_no_ac),
    .mb_end              (mb_end),
    .skip_start          (skip_start),
    .skip_first          (skip_first),
    .skip_count          (skip_count),
    .nbr_ready           (1'b1),
    .above_pair_field    (120'd0),
    .mb_max_level        (mb_max_level),
    .mb_run_fault        (mb_run_fault),
    .ps_wr_req           (ps_wr_req),
    .ps_wr_pic           (ps_wr_pic),
    .ps_wr_addr          (ps_wr_addr),
    .ps_wr_data          (ps_wr_data),
    .ps_wr_gnt           (ps_wr_gnt),
    .ps_rd_req           (ps_rd_req),
    .ps_rd_pic           (ps_rd_pic),
    .ps_rd_addr          (ps_rd_addr),
    .ps_rd_gnt           (ps_rd_gnt),
    .ps_rd_valid         (ps_rd_valid),
    .ps_rd_data          (ps_rd_data),
    .rec_valid           (rec_valid),
    .rec                 (rec),
    .rec_take            (rec_take),
    .rec_ready           (rec_ready)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Stream under construction
  bit stream [$];
  int seg_begin [$];
  int seg_finish [$];
  int seg_hold [$];
  // records that must have arrived before a held segment's last word shows, or -1
  int seg_records [$];
  int exp_total;
  int seg_tail [$];
  bit hold_ends;
  bit bad_hold;

  // cycles for which a held segment's last word, and then its end, wait
  localparam int SEGMENT_END_HOLD = 60;

  // expected block calls
  int          blk_len_q [$];
  int          blk_index_exp_q [$];
  int          blk_intra_q [$];
  int          blk_level_q [$];
  int          blk_run_q [$];
  int          blk_fault_q [$];
  int          blk_code_q [$];
  int          blk_element_q [$];

  // expected records
  int          exp_kind_q [$];
  int          exp_pic_q [$];
  int          exp_addr_q [$];
  int          exp_bits_q [$];
  int          exp_level_q [$];
  int          exp_run_q [$];
  int          exp_code_q [$];
  int          exp_detail_q [$];
  int          exp_newpic_q [$];

  // expected sequence words written to ps_seq
  logic [31:0] exp_word_q [$];

  int    pic_count;
  int    mb_begin_pos;
  int    mb_level;
  int    mb_run;
  bit    slice_pending;
  bit    slice_newpic;
  bit    new_picture;
  int    current_mb;
  int    seed;
  int    failures;
  int    test_failures;
  string test_name;

  function automatic int random_below(input int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  task automatic put(input longint value, input int width);
    for (int i = width - 1; i >= 0; i--) begin
      stream.push_back(value[i]);
    end
  endtask

  task automatic put_code(input string code);
    for (int i = 0; i < code.len(); i++) begin
      stream.push_back(code[i] == "1");
    end
  endtask

  task automatic open_segment(input int value);
    if (seg_begin.size() > seg_finish.size()) begin
      close_segment();
    end
    seg_begin.push_back(stream.size());
    put(value, 8);
  endtask

  // Pad with zero bits to the byte boundary and end the segment
  task automatic close_segment();
    while (stream.size() % 8 != 0) begin
      stream.push_back(1'b0);
    end
    seg_finish.push_back(stream.size());
    seg_hold.push_back(0);
    seg_records.push_back(-1);
    seg_tail.push_back(0);
  endtask

  // Deliver the last segment's final word late and its end later still
  // The word holds tail_bytes bytes of the segment, as the front end's last word can hold one to four.
  task automatic hold_end(input int cycles = SEGMENT_END_HOLD, input int tail_bytes = 4);
    if (seg_begin.size() > seg_finish.size()) begin
      close_segment();
    end
    seg_hold[seg_hold.size() - 1] = cycles;
    seg_tail[seg_tail.size() - 1] = 8 * tail_bytes;
    if (seg_tail[$] > seg_finish[$] - seg_begin[$]) begin
      seg_tail[seg_tail.size() - 1] = seg_finish[$] - seg_begin[$];
    end
    if (bad_hold) begin
      cut_held(seg_hold.size() - 1);
    end
  endtask

  // Hold the end as above and require every record so far before the held word shows
  task automatic hold_end_records_first(input int cycles, input int tail_bytes);
    hold_end(cycles, tail_bytes);
    seg_records[seg_records.size() - 1] = exp_kind_q.size();
  endtask

  // End a held segment before its last word, which the expected records still count
  task automatic cut_held(input int index);
    seg_finish[index] = seg_finish[index] - seg_tail[index];
    seg_hold[index] = 0;
    seg_tail[index] = 0;
  endtask

  task automatic expect_record(input int kind, input int addr, input int bits, input int level, input int run,
                               input int code, input int detail, input int newpic);
    exp_kind_q.push_back(kind);
    exp_pic_q.push_back(pic_count);
    exp_addr_q.push_back(addr);
    exp_bits_q.push_back(bits);
    exp_level_q.push_back(level);
    exp_run_q.push_back(run);
    exp_code_q.push_back(code);
    exp_detail_q.push_back(detail);
    exp_newpic_q.push_back(newpic);
  endtask

  task automatic expect_fault(input int code, input int detail, input int addr);
    expect_record(REC_FAULT, addr, 0, 0, 0, code, detail, 0);
  endtask

  // Syntax writers, ISO/IEC 13818-2, 6.2
  task automatic sequence_header(input int horizontal, input int vertical, input int aspect = 1, input int rate = 3,
                                 input bit marker = 1'b1, input bit intra_matrix = 1'b0, input bit non_intra_matrix = 1'b0);
    open_segment(8'hB3);
    put(horizontal, 12);
    put(vertical, 12);
    put(aspect, 4);
    put(rate, 4);
    put(18'h2EE00, 18);
    put(marker, 1);
    put(10'd112, 10);
    put(0, 1);
    put(intra_matrix, 1);
    for (int i = 0; intra_matrix && i < 64; i++) begin
      put(8 + i, 8);
    end
    put(non_intra_matrix, 1);
    for (int i = 0; non_intra_matrix && i < 64; i++) begin
      put(16, 8);
    end
    close_segment();
  endtask

  task automatic sequence_extension(input int profile_level = 8'h48, input bit progressive = 1'b1, input int chroma = 1,
                                    input int size_ext = 0, input bit marker = 1'b1);
    open_segment(8'hB5);
    put(1, 4);
    put(profile_level, 8);
    put(progressive, 1);
    put(chroma, 2);
    put(size_ext, 4);
    put(12'd0, 12);
    put(marker, 1);
    put(8'd0, 8);
    put(0, 1);
    put(0, 2);
    put(0, 5);
    close_segment();
  endtask

  function automatic logic [31:0] sequence_word(input int width_mbs, input int height_mbs, input bit progressive,
                                                input int reason);
    return {12'd0, 4'(reason), 1'b1, progressive, 7'(height_mbs), 7'(width_mbs)};
  endfunction

  task automatic group_of_pictures();
    open_segment(8'hB8);
    put(25'h1000000, 25);
    put(2'b10, 2);
    close_segment();
  endtask

  task automatic user_data();
    open_segment(8'hB2);
    put(32'h4D504547, 32);
    close_segment();
  endtask

  task automatic picture_header(input int coding_type, input int extra = 0);
    pic_count = pic_count + 1;
    new_picture = 1'b1;
    open_segment(8'h00);
    put(10'd5, 10);
    put(coding_type, 3);
    put(16'hFFFF, 16);
    if (coding_type == 2 || coding_type == 3) begin
      put(0, 1);
      put(7, 3);
    end
    if (coding_type == 3) begin
      put(0, 1);
      put(7, 3);
    end
    for (int i = 0; i < extra; i++) begin
      put(1, 1);
      put(8'hA5, 8);
    end
    put(0, 1);
    close_segment();
  endtask

  task automatic picture_coding_extension(input int f00, input int f01, input int f10, input int f11,
                                          input int structure = 3, input bit frame_pred = 1'b1,
                                          input bit concealment = 1'b0, input bit vlc_format = 1'b0,
                                          input bit composite = 1'b0);
    open_segment(8'hB5);
    put(8, 4);
    put(f00, 4);
    put(f01, 4);
    put(f10, 4);
    put(f11, 4);
    put(0, 2);
    put(structure, 2);
    put(1, 1);
    put(frame_pred, 1);
    put(concealment, 1);
    put(0, 1);
    put(vlc_format, 1);
    put(0, 1);
    put(0, 1);
    put(1, 1);
    put(frame_pred, 1);
    put(composite, 1);
    if (composite) begin
      put(20'h5A5A5, 20);
    end
    close_segment();
  endtask

  task automatic slice_header(input int position, input int quant = 8, input bit intra_slice = 1'b0, input int extra = 0);
    open_segment(position);
    put(quant, 5);
    if (intra_slice) begin
      put(1, 1);
      put(1, 1);
      put(7'd0, 7);
      for (int i = 0; i < extra; i++) begin
        put(1, 1);
        put(8'h3C, 8);
      end
    end
    put(0, 1);
    slice_pending = 1'b1;
  endtask

  // Begin a macroblock at its address increment
  task automatic mb_begin(input int addr);
    mb_begin_pos = stream.size();
    mb_level = 0;
    mb_run = 0;
    current_mb = addr;
    if (slice_pending) begin
      expect_record(REC_SLICE, addr, 0, 0, 0, 0, 0, new_picture);
      new_picture = 1'b0;
      slice_pending = 1'b0;
    end
  endtask

  task automatic mb_finish();
    expect_record(REC_MB, current_mb, stream.size() - mb_begin_pos, mb_level, mb_run, 0, 0, 0);
  endtask

  // ISO/IEC 13818-2, Table B.1
  function automatic string increment_code(input int increment);
    case (increment)
      1:  return "1";
      2:  return "011";
      3:  return "010";
      4:  return "0011";
      5:  return "0010";
      6:  return "00011";
      7:  return "00010";
      8:  return "0000111";
      9:  return "0000110";
      10: return "00001011";
      11: return "00001010";
      12: return "00001001";
      13: return "00001000";
      14: return "00000111";
      15: return "00000110";
      16: return "0000010111";
      17: return "0000010110";
      18: return "0000010101";
      19: return "0000010100";
      20: return "0000010011";
      21: return "0000010010";
      22: return "00000100011";
      23: return "00000100010";
      24: return "00000100001";
      25: return "00000100000";
      26: return "00000011111";
      27: return "00000011110";
      28: return "00000011101";
      29: return "00000011100";
      30: return "00000011011";
      31: return "00000011010";
      32: return "00000011001";
      33: return "00000011000";
      default: return "";
    endcase
  endfunction

  task automatic address_increment(input int increment);
    int rest;
    rest = increment;
    while (rest > 33) begin
      put_code("00000001000");
      rest = rest - 33;
    end
    put_code(increment_code(rest));
  endtask

  // ISO/IEC 13818-2, Table B.10, followed by the sign and motion_residual
  function automatic string motion_magnitude_code(input int magnitude);
    case (magnitude)
      0:  return "1";
      1:  return "01";
      2:  return "001";
      3:  return "0001";
      4:  return "000011";
      5:  return "0000101";
      6:  return "0000100";
      7:  return "0000011";
      8:  return "000001011";
      9:  return "000001010";
      10: return "000001001";
      11: return "0000010001";
      12: return "0000010000";
      13: return "0000001111";
      14: return "0000001110";
      15: return "0000001101";
      16: return "0000001100";
      default: return "";
    endcase
  endfunction

  task automatic motion_code(input int value, input int r_size);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    put_code(motion_magnitude_code(magnitude));
    if (value != 0) begin
      put(value < 0, 1);
      put(32'h2B5 + magnitude, r_size);
    end
  endtask

  // ISO/IEC 13818-2, Table B.11
  task automatic dmvector(input int value);
    case (value)
      0:       put_code("0");
      1:       put_code("10");
      default: put_code("11");
    endcase
  endtask

  // ISO/IEC 13818-2, Table B.9, listed by pattern value 0 to 63
  function automatic string cbp_code(input int pattern);
    string codes [64];
    codes = '{"000000001", "01011", "01001", "001101", "1101", "0010111", "0010011", "00011111",
              "1100", "0010110", "0010010", "00011110", "10011", "00011011", "00010111", "00010011",
              "1011", "0010101", "0010001", "00011101", "10001", "00011001", "00010101", "00010001",
              "001111", "00001111", "00001101", "000000011", "01111", "00001011", "00000111", "000000111",
              "1010", "0010100", "0010000", "00011100", "001110", "00001110", "00001100", "000000010",
              "10000", "00011000", "00010100", "00010000", "01110", "00001010", "00000110", "000000110",
              "10010", "00011010", "00010110", "00010010", "01101", "00001001", "00000101", "000000101",
              "01100", "00001000", "00000100", "000000100", "111", "01010", "01000", "001100"};
    return codes[pattern];
  endfunction

  // Append a block that the coef_vld stand-in consumes
  task automatic block(input int index, input bit intra, input int length, input int level = 0, input bit run_fault = 1'b0);
    blk_len_q.push_back(length);
    blk_index_exp_q.push_back(index);
    blk_intra_q.push_back(intra);
    blk_level_q.push_back(level);
    blk_run_q.push_back(run_fault);
    blk_fault_q.push_back(0);
    blk_code_q.push_back(0);
    blk_element_q.push_back(0);
    for (int i = 0; i < length - 1; i++) begin
      put(random_below(2), 1);
    end
    put(1, 1);
    if (level > mb_level) begin
      mb_level = level;
    end
    if (run_fault) begin
      mb_run = 1;
    end
  endtask

  task automatic faulty_block(input int index, input bit intra, input int length, input int code, input int element);
    blk_len_q.push_back(length);
    blk_index_exp_q.push_back(index);
    blk_intra_q.push_back(intra);
    blk_level_q.push_back(0);
    blk_run_q.push_back(0);
    blk_fault_q.push_back(1);
    blk_code_q.push_back(code);
    blk_element_q.push_back(element);
    for (int i = 0; i < length; i++) begin
      put(1, 1);
    end
    expect_fault(code, element, current_mb);
  endtask

  // Append the six blocks of an intra macroblock
  task automatic intra_blocks();
    for (int i = 0; i < 6; i++) begin
      block(i, 1'b1, 3 + random_below(40), random_below(300));
    end
  endtask

  // Append coded_block_pattern and the blocks it names
  task automatic coded_blocks(input int pattern);
    put_code(cbp_code(pattern));
    for (int i = 0; i < 6; i++) begin
      if (pattern[5 - i]) begin
        block(i, 1'b0, 2 + random_below(30), random_below(500));
      end
    end
  endtask

  // Window model
  int  win_seg;
  int  win_pos;
  int  win_arrived;
  bit  win_shown_empty;
  int  win_held;
  bit  win_skipped;
  bit  throttle;
  int  lane_take;

  function automatic int segment_end_visible();
    int limit;
    limit = seg_begin[win_seg] + win_arrived;
    if (!throttle || limit > seg_finish[win_seg]) begin
      limit = seg_finish[win_seg];
    end

    // Keep back the held segment's last word
    if (win_held < seg_hold[win_seg] && limit > seg_finish[win_seg] - seg_tail[win_seg]) begin
      limit = seg_finish[win_seg] - seg_tail[win_seg];
    end
    return limit;
  endfunction

  // Tell whether the segment's end may be shown yet
  function automatic bit segment_closed();
    return win_held >= 2 * seg_hold[win_seg];
  endfunction

  task automatic next_segment();
    win_seg = win_seg + 1;
    win_arrived = 0;
    win_shown_empty = 1'b0;
    win_held = 0;
    win_skipped = 1'b0;
    if (win_seg < seg_begin.size()) begin
      win_pos = seg_begin[win_seg];
    end
  endtask

  task automatic present_window();
    int visible;
    int count;
    logic [63:0] data;
    data = '0;
    if (win_seg >= seg_begin.size() || win_skipped) begin
      win_data = '0;
      win_bits = '0;
      win_end = 1'b0;
      win_first = 1'b0;
    end else begin
      visible = segment_end_visible();
      count = visible - win_pos;
      if (count > 64) begin
        count = 64;
      end
      for (int i = 0; i < count; i++) begin
        data[63 - i] = stream[win_pos + i];
      end
      win_data = data;
      win_bits = 7'(count);
      win_end = visible == seg_finish[win_seg] && seg_finish[win_seg] - win_pos <= 64 && segment_closed();
      win_first = win_pos == seg_begin[win_seg];
    end
  endtask

  // coef_vld stand-in, which consumes each block's listed length
  bit cv_active;
  int cv_remaining;
  int cv_step;
  int cv_level;
  bit cv_run;
  int cv_rem_now;
  int cv_chunk;
  int next_len;
  int next_level;
  bit next_run;
  bit next_fault;
  int next_code;
  int next_element;

  // Copy the head of the block list away from the clock edge
  always @(negedge clk) begin
    next_len = (blk_len_q.size() > 0) ? blk_len_q[0] : 1;
    next_level = (blk_len_q.size() > 0) ? blk_level_q[0] : 0;
    next_run = blk_len_q.size() > 0 && blk_run_q[0] != 0;
    next_fault = blk_len_q.size() > 0 && blk_fault_q[0] != 0;
    next_code = (blk_len_q.size() > 0) ? blk_code_q[0] : 0;
    next_element = (blk_len_q.size() > 0) ? blk_element_q[0] : 0;
    present_window();
  end

  always @* begin
    cv_rem_now = blk_start ? next_len : cv_remaining;
    cv_chunk = cv_rem_now;
    if (cv_chunk > cv_step) begin
      cv_chunk = cv_step;
    end
    if (cv_chunk > win_bits) begin
      cv_chunk = win_bits;
    end
    if (blk_start || cv_active) begin
      coef_take_len = 6'(cv_chunk);
      blk_done = cv_chunk == cv_rem_now;
    end else begin
      coef_take_len = '0;
      blk_done = 1'b0;
    end
    blk_busy = cv_active;
    blk_fault = blk_done && next_fault;
    blk_fault_code = 8'(next_code);
    blk_fault_element = 8'(next_element);
    blk_total_coeff = '0;
    mb_max_level = 17'(cv_level);
    mb_run_fault = cv_run;
    if (blk_done) begin
      if (next_level > cv_level) begin
        mb_max_level = 17'(next_level);
      end
      mb_run_fault = cv_run || next_run;
    end
  end

  // ps_store model of one word, with random grants and data two cycles after a grant
  logic [31:0] ps_word;
  logic        wr_free;
  logic        rd_free;
  logic        rd_stage1;
  logic        rd_stage2;
  logic [31:0] rd_data1;
  logic [31:0] rd_data2;
  int          word_index;
  bit          backpressure;

  assign ps_wr_gnt = ps_wr_req && wr_free;
  assign ps_rd_gnt = ps_rd_req && rd_free;
  assign ps_rd_valid = rd_stage2;
  assign ps_rd_data = rd_data2;

  // Cycle model
  bit trace;
  int held_records;
  bit check_words;
  string vectors;

  always @(posedge clk) begin
    // Print every cycle when asked
    if (trace && rst_n && !lane_clear) begin
      $display("  trace %s: state %0d bits %0d end %0d first %0d head %b take %0d skip %0d blk %0d/%0d/%0d rec %0d",
               test_name, dut.state_q, win_bits, win_end, win_first, win_data[63:48], take_len, skip_segment,
               blk_start, blk_busy, blk_done, rec_valid);
    end

    // Check the hand-off rules
    if (rst_n && !lane_clear) begin
      if (rec_valid && !rec_ready && dut.hold_valid_q == 1'b0 && blk_done) begin
        held_records++;
      end
      if ((blk_start || blk_busy) && take_len != 0) begin
        $display("ERROR %s: parser consumed %0d bits while coef_vld owns the window", test_name, take_len);
        test_failures++;
      end
      lane_take = (blk_start || blk_busy) ? coef_take_len : take_len;
      if (lane_take > win_bits) begin
        $display("ERROR %s: take %0d above window bits %0d", test_name, lane_take, win_bits);
        test_failures++;
      end
      if (skip_segment && lane_take != 0) begin
        $display("ERROR %s: skip and take in one cycle", test_name);
        test_failures++;
      end
      if (ps_rd_req && ps_wr_req) begin
        $display("ERROR %s: read requested while the own write is pending", test_name);
        test_failures++;
      end
      if (rec_valid && !rec_ready && take_len != 0) begin
        $display("ERROR %s: parser consumed bits while its record waits", test_name);
        test_failures++;
      end
      if (blk_start && blk_coded !== 1'b1) begin
        $display("ERROR %s: block called as not coded", test_name);
        test_failures++;
      end

      // Move the window
      if (win_seg < seg_begin.size()) begin
        // Count the cycles that a held segment's last word and end wait
        // Only cycles with rec_ready count, because the parser decodes nothing while it is low.
        if (seg_hold[win_seg] != 0 && segment_end_visible() >= seg_finish[win_seg] - seg_tail[win_seg] && rec_ready) begin
          win_held = win_held + 1;
          if (win_held == seg_hold[win_seg] && seg_records[win_seg] >= 0
              && exp_total - exp_kind_q.size() < seg_records[win_seg]) begin
            $display("ERROR %s: %0d of %0d records arrived before the held word of segment %0d", test_name,
                     exp_total - exp_kind_q.size(), seg_records[win_seg], win_seg);
            test_failures++;
          end
        end

        // A skipped segment leaves the window empty until the next start code arrives
        if (win_skipped) begin
          if (segment_closed()) begin
            next_segment();
          end
        end else if (skip_segment) begin
          if (segment_closed()) begin
            next_segment();
          end else begin
            win_skipped = 1'b1;
          end
        end else begin
          win_pos = win_pos + lane_take;
          // Show the spent window at least one cycle, as the front end does
          if (win_pos == seg_finish[win_seg] && segment_closed()) begin
            if (win_shown_empty && random_below(2) == 0) begin
              next_segment();
            end else begin
              win_shown_empty = 1'b1;
            end
          end
        end
        win_arrived = win_arrived + random_below(41);
      end

      // Run the coef_vld stand-in
      if (blk_start) begin
        if (blk_len_q.size() == 0) begin
          $display("ERROR %s: unexpected block call %0d", test_name, blk_index);
          test_failures++;
        end else if (blk_index != 4'(blk_index_exp_q[0]) || blk_kind != (blk_intra_q[0] ? BLK_M2_INTRA : BLK_M2_NON_INTRA)) begin
          $display("ERROR %s: block call index %0d kind %0d, expected index %0d intra %0d", test_name, blk_index, blk_kind,
                   blk_index_exp_q[0], blk_intra_q[0]);
          test_failures++;
        end
      end
      if (blk_start || cv_active) begin
        if (blk_done) begin
          cv_active <= 1'b0;
          if (blk_level_q.size() > 0) begin
            if (blk_level_q[0] > cv_level) begin
              cv_level <= blk_level_q[0];
            end
            cv_run <= cv_run || blk_run_q[0] != 0;
            void'(blk_len_q.pop_front());
            void'(blk_index_exp_q.pop_front());
            void'(blk_intra_q.pop_front());
            void'(blk_level_q.pop_front());
            void'(blk_run_q.pop_front());
            void'(blk_fault_q.pop_front());
            void'(blk_code_q.pop_front());
            void'(blk_element_q.pop_front());
          end
        end else begin
          cv_active <= 1'b1;
          cv_remaining <= cv_rem_now - cv_chunk;
        end
      end
      if (mb_start) begin
        cv_level <= 0;
        cv_run <= 1'b0;
      end
      cv_step <= 1 + random_below(24);

      // Check the records
      if (rec_valid && rec_ready) begin
        check_record();
      end
      rec_ready <= !backpressure || random_below(3) == 0;

      // Serve the parameter-set store
      if (ps_wr_req && ps_wr_gnt) begin
        ps_word <= ps_wr_data;
        if (ps_wr_pic || ps_wr_addr != 7'd2) begin
          $display("ERROR %s: write outside the sequence word", test_name);
          test_failures++;
        end
        if (ps_wr_data[15] && check_words) begin
          check_word();
        end
      end
      if (ps_rd_req && ps_rd_gnt && (ps_rd_pic || ps_rd_addr != 7'd2)) begin
        $display("ERROR %s: read outside the sequence word", test_name);
        test_failures++;
      end
      rd_stage1 <= ps_rd_req && ps_rd_gnt;
      rd_data1 <= ps_word;
      rd_stage2 <= rd_stage1;
      rd_data2 <= rd_data1;
      wr_free <= random_below(3) != 0;
      rd_free <= random_below(3) != 0;
    end
  end

  // Match a valid sequence word with the expected list
  // A word may replace an earlier one before it is granted, so expected words may be passed over.
  task automatic check_word();
    int found;
    found = -1;
    for (int i = exp_word_q.size() - 1; i >= word_index; i--) begin
      if (exp_word_q[i] === ps_wr_data) begin
        found = i;
      end
    end
    if (found < 0) begin
      $display("ERROR %s: sequence word %h not expected here", test_name, ps_wr_data);
      test_failures++;
    end else begin
      word_index <= found + 1;
    end
  endtask

  task automatic check_record();
    string what;
    bit bad;
    logic [16:0] bits;
    // The record carries the bits before its last codeword, and the lane adds rec_take.
    bits = {1'b0, rec.mb_bits} + {11'd0, rec_take};
    if (bits[16]) begin
      bits = 17'h0FFFF;
    end
    if (exp_kind_q.size() == 0) begin
      $display("ERROR %s: unexpected record kind %0d mb %0d code %h detail %h", test_name, rec.kind, rec.mb_addr, rec.code,
               rec.detail);
      test_failures++;
      return;
    end
    bad = rec.kind != 2'(exp_kind_q[0]) || rec.pic_count != 20'(exp_pic_q[0]) || rec.mb_addr != 13'(exp_addr_q[0]) ||
          rec.mpeg2 != 1'b1;
    case (exp_kind_q[0])
      REC_MB: begin
        bad = bad || bits[15:0] != 16'(exp_bits_q[0]) || rec.max_level != 17'(exp_level_q[0]) ||
              rec.run_fault != 1'(exp_run_q[0]);
      end
      REC_SLICE: begin
        bad = bad || rec.new_picture != 1'(exp_newpic_q[0]);
      end
      default: begin
        bad = bad || rec.code != 8'(exp_code_q[0]) || rec.detail != 18'(exp_detail_q[0]);
      end
    endcase
    if (bad) begin
      $display("ERROR %s: record kind %0d pic %0d mb %0d bits %0d level %0d run %0d code %h detail %h new %0d", test_name,
               rec.kind, rec.pic_count, rec.mb_addr, bits[15:0], rec.max_level, rec.run_fault, rec.code, rec.detail,
               rec.new_picture);
      $display("      expected kind %0d pic %0d mb %0d bits %0d level %0d run %0d code %h detail %h new %0d",
               exp_kind_q[0], exp_pic_q[0], exp_addr_q[0], exp_bits_q[0], exp_level_q[0], exp_run_q[0], exp_code_q[0],
               exp_detail_q[0], exp_newpic_q[0]);
      test_failures++;
    end
    void'(exp_kind_q.pop_front());
    void'(exp_pic_q.pop_front());
    void'(exp_addr_q.pop_front());
    void'(exp_bits_q.pop_front());
    void'(exp_level_q.pop_front());
    void'(exp_run_q.pop_front());
    void'(exp_code_q.pop_front());
    void'(exp_detail_q.pop_front());
    void'(exp_newpic_q.pop_front());
  endtask

  // Test runner
  task automatic begin_test(input string name);
    test_name = name;
    test_failures = 0;
    stream.delete();
    seg_begin.delete();
    seg_finish.delete();
    seg_hold.delete();
    seg_records.delete();
    seg_tail.delete();
    exp_word_q.delete();
    pic_count = 0;
    slice_pending = 1'b0;
    new_picture = 1'b0;
    current_mb = MB_ADDR_NONE;
  endtask

  // Clear the lane, play the stream and compare everything it produced
  task automatic start_stream();
    if (seg_begin.size() > seg_finish.size()) begin
      close_segment();
    end
    @(negedge clk);
    lane_clear = 1'b1;
    @(negedge clk);
    @(negedge clk);

    // Mark the word unknown, as the store's sweep does at the next enable
    ps_word = 32'h4000_0000;
    win_seg = 0;
    exp_total = exp_kind_q.size();
    win_pos = (seg_begin.size() > 0) ? seg_begin[0] : 0;
    win_arrived = 0;
    win_shown_empty = 1'b0;
    win_held = 0;
    win_skipped = 1'b0;
    word_index = 0;
    cv_active = 1'b0;
    cv_level = 0;
    cv_run = 1'b0;
    present_window();
    lane_clear = 1'b0;
  endtask

  // Drop the expectations of a stream that a clear cuts off
  task automatic abandon_stream();
    exp_kind_q.delete();
    exp_pic_q.delete();
    exp_addr_q.delete();
    exp_bits_q.delete();
    exp_level_q.delete();
    exp_run_q.delete();
    exp_code_q.delete();
    exp_detail_q.delete();
    exp_newpic_q.delete();
    blk_len_q.delete();
    blk_index_exp_q.delete();
    blk_intra_q.delete();
    blk_level_q.delete();
    blk_run_q.delete();
    blk_fault_q.delete();
    blk_code_q.delete();
    blk_element_q.delete();
    stream.delete();
    seg_begin.delete();
    seg_finish.delete();
    seg_hold.delete();
    seg_records.delete();
    seg_tail.delete();
    exp_word_q.delete();
    pic_count = 0;
    slice_pending = 1'b0;
    new_picture = 1'b0;
  endtask

  task automatic run_test();
    int idle;
    start_stream();
    idle = 0;
    for (int i = 0; i < 200000 && idle < 60; i++) begin
      @(negedge clk);
      if (win_seg >= seg_begin.size() && !rec_valid && !cv_active && !ps_wr_req) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (idle < 60) begin
      $display("ERROR %s: stream not consumed, segment %0d of %0d", test_name, win_seg, seg_begin.size());
      test_failures++;
    end
    if (exp_kind_q.size() != 0) begin
      $display("ERROR %s: %0d expected records missing, next kind %0d mb %0d code %h detail %h", test_name,
               exp_kind_q.size(), exp_kind_q[0], exp_addr_q[0], exp_code_q[0], exp_detail_q[0]);
      test_failures++;
    end
    if (blk_len_q.size() != 0) begin
      $display("ERROR %s: %0d expected block calls missing", test_name, blk_len_q.size());
      test_failures++;
    end
    if (check_words && word_index != exp_word_q.size()) begin
      $display("ERROR %s: %0d of %0d sequence words written", test_name, word_index, exp_word_q.size());
      test_failures++;
    end
    exp_kind_q.delete();
    exp_pic_q.delete();
    exp_addr_q.delete();
    exp_bits_q.delete();
    exp_level_q.delete();
    exp_run_q.delete();
    exp_code_q.delete();
    exp_detail_q.delete();
    exp_newpic_q.delete();
    blk_len_q.delete();
    blk_index_exp_q.delete();
    blk_intra_q.delete();
    blk_level_q.delete();
    blk_run_q.delete();
    blk_fault_q.delete();
    blk_code_q.delete();
    blk_element_q.delete();
    if (test_failures == 0) begin
      $display("PASS %s (%0d bits, %0d segments)", test_name, stream.size(), seg_begin.size());
    end else begin
      $display("FAIL %s", test_name);
      failures++;
    end
  endtask

  `include "mpeg2_syntax_cases.svh"

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    throttle = $test$plusargs("throttle");
    backpressure = $test$plusargs("backpressure");
    trace = $test$plusargs("trace");
    hold_ends = $test$plusargs("hold_ends");
    bad_hold = $test$plusargs("bad_hold");
    if (bad_hold) begin
      $display("dropping the last word of every held segment");
    end
    failures = 0;
    held_records = 0;
    rst_n = 1'b0;
    lane_clear = 1'b0;
    active = 1'b1;
    rec_ready = 1'b1;
    wr_free = 1'b1;
    rd_free = 1'b1;
    rd_stage1 = 1'b0;
    rd_stage2 = 1'b0;
    rd_data1 = '0;
    rd_data2 = '0;
    ps_word = 32'h4000_0000;
    cv_active = 1'b0;
    cv_step = 8;
    cv_level = 0;
    cv_run = 1'b0;
    cv_remaining = 0;
    next_len = 1;
    next_level = 0;
    next_run = 1'b0;
    next_fault = 1'b0;
    next_code = 0;
    next_element = 0;
    win_seg = 0;
    win_pos = 0;
    win_held = 0;
    win_skipped = 1'b0;
    present_window();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("mpeg2_syntax bench: seed %0d throttle %0d backpressure %0d held ends %0d", seed, throttle, backpressure,
             hold_ends);
    check_words = 1'b1;
    if ($value$plusargs("vectors=%s", vectors)) begin
      run_model_vectors(vectors);
    end else begin
      run_cases();
    end
    $display("records held at a full FIFO: %0d", held_records);
    if (backpressure && held_records == 0) begin
      $display("ERROR hold register never used under back-pressure");
      failures++;
    end
    if (failures == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL (%0d tests)", failures);
    end
    $finish;
  end

endmodule
