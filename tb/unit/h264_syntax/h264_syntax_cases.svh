// H.264 syntax parser test cases

  // intra prediction modes of one macroblock
  task automatic intra_modes(input int count);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(1, 0)) begin
        put_bits(1, 1);
      end else begin
        put_bits($urandom_range(7, 0), 4);
      end
    end
  endtask

  // slice that ends with its stop bit
  task automatic slice_end();
    nal_end();
  endtask

  // one slice header fault
  task automatic header_fault(input string name, input logic [7:0] code, input int element);
    headers();
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    expect_fault(code, element, MB_ADDR_NONE);
    run_test(name);
  endtask

  // one parameter-set fault
  task automatic ps_fault(input string name, input logic [7:0] code, input int element);
    expect_fault(code, element, MB_ADDR_NONE);
    run_test(name);
  endtask

  // Exp-Golomb codeword length of a value
  function automatic int ue_length(input int value);
    int length;
    length = 1;
    while ((value + 1) >> ((length + 1) / 2) != 0) begin
      length += 2;
    end
    return length;
  endfunction

  // coded block that makes the slice data end at bit 3 of a byte once the
  // given number of bits has followed, so that the trailing bits are 10000
  task automatic closing_block(input logic [3:0] kind, input int index, input int after);
    block_t b;
    b.kind = kind;
    b.index = 4'(index);
    b.cr = 1'b0;
    b.coded = 1'b1;
    b.length = 8 + (((3 - (wr_pos - nal_base) - after) % 8) + 8) % 8;
    b.level = 7;
    b.run_fault = 1'b0;
    b.fault = 1'b0;
    blocks.push_back(b);
    put_random(b.length);
    if (b.level > mb_level) begin
      mb_level = b.level;
    end
  endtask

  // parameter sets whose ends arrive late
  task automatic held_headers();
    sps(0);
    hold_end(NAL_END_HOLD);
    pps(0);
    hold_end(NAL_END_HOLD);
    frame_mbs = (c_width_m1 + 1) * (c_height_m1 + 1) * (2 - c_frame_mbs_only);
  endtask

  // inter 16x16 macroblock whose last coded block closes the slice data
  task automatic closing_inter_mb(input int addr, input int after, input bit b_slice);
    mb_begin();
    put_ue(b_slice ? 1 : 0);
    put_se(3);
    put_se(-1);
    put_cbp(6'h01, 1'b0);
    put_se(0);
    for (int i = 0; i < 3; i++) begin
      block(BLK_H264_LUMA4X4, i, 1'b0, 1'b1);
    end
    closing_block(BLK_H264_LUMA4X4, 3, after);
    for (int i = 4; i < 16; i++) begin
      block(BLK_H264_LUMA4X4, i, 1'b0, 1'b0);
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 4; i++) begin
        block(BLK_H264_CHROMA_AC, i, c[0], 1'b0);
      end
    end
    expect_mb(addr);
  endtask

  // intra 16x16 macroblock with only its DC block, which closes the slice data
  task automatic closing_intra_mb(input int addr);
    mb_begin();
    put_ue(1);
    put_ue(0);
    put_se(0);
    closing_block(BLK_H264_I16_DC, 0, 0);
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 4; i++) begin
        block(BLK_H264_CHROMA_AC, i, c[0], 1'b0);
      end
    end
    expect_mb(addr);
  endtask

  // Slices and PPS whose last word arrives alone and whose end follows
  // NAL_END_HOLD cycles later, as at 50 Mbit/s before the next start code
  task automatic trailing_bit_cases();
    string name;

    for (int variant = 0; variant < 8; variant++) begin
      bit final_skip;
      start_test();
      check_context = 1'b1;
      final_skip = variant % 2 == 1;
      if (variant >= 6) begin
        c_frame_mbs_only = 0;
        c_mbaff = 1;
        c_height_m1 = 4;
      end
      if (variant == 1) begin
        c_profile = 100;
        c_more = 1;
        c_second_qp = -2;
      end
      held_headers();
      case (variant)
        0, 1: begin
          c_slice_type = 7;
          name = variant == 0 ? "I slice end, PPS without options" : "I slice end, PPS with options";
          final_skip = 1'b0;
        end
        2, 3: begin
          c_slice_type = 5;
          name = final_skip ? "P slice end after a skip run" : "P slice end after a macroblock";
        end
        4, 5: begin
          c_slice_type = 6;
          c_ref_idc = 0;
          name = final_skip ? "B slice end after a skip run" : "B slice end after a macroblock";
        end
        default: begin
          c_slice_type = 5;
          name = final_skip ? "MBAFF slice end after a skip run" : "MBAFF slice end after a pair";
        end
      endcase
      if (variant >= 2) begin
        c_nal_type = 1;
        c_ref_idc = variant >= 4 && variant < 6 ? 0 : 2;
      end
      slice_header(frame_mbs);
      expect_slice(0, 1'b1);

      // Write the slice data, whose last codeword ends at bit 3 of a byte
      if (variant < 2) begin
        mb_begin();
        put_ue(2);
        put_ue(1);
        put_se(1);
        residual(1'b1, 6'h00);
        expect_mb(0);
        closing_intra_mb(1);
      end else if (variant < 6) begin
        skip_run(2, 0);
        closing_inter_mb(2, final_skip ? ue_length(5) : 0, variant >= 4);
        if (final_skip) begin
          skip_run(5, 3);
        end
      end else begin
        skip_run(0, 0);
        put_bits(0, 1);
        expect_field(0, 1'b0);
        mb_begin();
        put_ue(0);
        put_se(1);
        put_se(1);
        put_cbp(0, 1'b0);
        expect_mb(0);
        residual(1'b0, 6'h00);
        skip_run(0, 1);
        expect_field(1, 1'b0);
        closing_inter_mb(1, final_skip ? ue_length(2) : 0, 1'b0);
        if (final_skip) begin
          skip_run(2, 2);
        end
      end
      if ((wr_pos - nal_base) % 8 != 3) begin
        $fatal(1, "%s: slice data ends at bit %0d of a byte", name, (wr_pos - nal_base) % 8);
      end
      if (bad_tail) begin
        put_bits(1, 1);
      end
      slice_end();
      hold_end(NAL_END_HOLD);
      run_test(name);
    end
  endtask

  // offset of the stop bit in the last closed NAL unit
  function automatic int stop_bit_offset();
    int last;
    last = seg_start[seg_count - 1] + seg_len[seg_count - 1] - 1;
    while (!stream[last]) begin
      last--;
    end
    return last - seg_start[seg_count - 1];
  endfunction

  // Slices and a PPS whose last element ends a word, so that the window is
  // empty when more_rbsp_data() is decided, with one word every 50 cycles
  task automatic word_gap_cases();
    string name;
    int qp_values[6] = '{0, 1, -1, 2, 5, -12};
    bit found;

    for (int variant = 0; variant < 3; variant++) begin
      // Find a slice header whose I_PCM samples start and end on a word
      found = 1'b0;
      for (int frame_bits = 0; frame_bits < 13 && !found; frame_bits++) begin
        foreach (qp_values[q]) begin
          start_test();
          gap_low = 50;
          gap_high = 50;
          check_context = 1'b1;
          if (variant == 0) begin
            c_width_m1 = 0;
            c_height_m1 = 0;
          end
          if (variant == 2) begin
            c_slice_type = 5;
            c_nal_type = 1;
            c_ref_idc = 2;
          end
          c_log2_frame_num = frame_bits;
          c_qp_delta = qp_values[q];
          headers();
          slice_header(frame_mbs);
          if (variant == 2) begin
            skip_run(0, 0);
          end
          mb_begin();
          put_ue(variant == 2 ? 30 : 25);
          if ((wr_pos - nal_base + 7) / 8 % 4 == 0) begin
            found = 1'b1;
            break;
          end
        end
      end
      if (!found) begin
        $fatal(1, "no slice header puts the PCM samples on a word");
      end

      expect_slice(0, 1'b1);
      while ((wr_pos - nal_base) % 8 != 0) begin
        put_bits(0, 1);
      end
      put_random(384 * 8);
      expect_mb(0);
      slice_end();
      case (variant)
        0:       name = "word gaps, I_PCM ends the picture";
        1:       name = "word gaps, I_PCM ends an I slice";
        default: name = "word gaps, I_PCM ends a P slice";
      endcase
      run_test(name);
    end

    // Find a PPS with options whose second_chroma_qp_index_offset ends a word
    // A scaling list of five deltas gives the PPS an even length before its stop bit.
    found = 1'b0;
    for (int ref_l0 = 0; ref_l0 < 32 && !found; ref_l0++) begin
      for (int second_qp = -12; second_qp <= 12; second_qp++) begin
        start_test();
        gap_low = 50;
        gap_high = 50;
        c_profile = 100;
        c_more = 1;
        c_pic_scaling = 1;
        c_list_end = 4;
        c_ref_l0 = ref_l0;
        c_second_qp = second_qp;
        headers();
        if (stop_bit_offset() % 32 == 0) begin
          found = 1'b1;
          break;
        end
      end
    end
    if (!found) begin
      $fatal(1, "no PPS puts its stop bit at the start of a word");
    end

    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    mb_begin();
    put_ue(1);
    put_ue(0);
    put_se(0);
    residual(1'b1, 6'h00);
    expect_mb(0);
    slice_end();
    run_test("word gaps, PPS options end a word");
  endtask

  // PPS with slice groups, read through the slice group map to the end
  task automatic slice_group_cases();
    string name;

    for (int map = 0; map <= 6; map++) begin
      start_test();
      c_slice_groups = 3;
      c_map_type = map;
      c_more = 1;
      headers();
      slice_header(frame_mbs);
      put_ue(0);
      slice_end();
      expect_fault(EV_UNSUPPORTED, UNS_SLICE_GROUPS, MB_ADDR_NONE);
      $sformat(name, "slice group map type %0d, legal PPS", map);
      run_test(name);

      start_test();
      c_slice_groups = 3;
      c_map_type = map;
      c_more = 1;
      c_bad_trailing = 1;
      sps(0);
      pps(0);
      expect_fault(EV_SYNTAX_MARKER, EL_RBSP_TRAILING_BITS, MB_ADDR_NONE);
      slice_header(frame_mbs);
      put_ue(0);
      slice_end();
      expect_fault(EV_MISSING_PS, 0, MB_ADDR_NONE);
      $sformat(name, "slice group map type %0d, rbsp_trailing_bits", map);
      run_test(name);
    end

    start_test();
    c_slice_groups = 7;
    c_map_type = 6;
    c_map_units = 300;
    c_bipred = 3;
    sps(0);
    pps(0);
    ps_fault("300 slice group ids, weighted_bipred_idc", EV_SYNTAX_RANGE, EL_WEIGHTED_BIPRED_IDC);

    start_test();
    c_slice_groups = 1;
    c_map_type = 2;
    c_ref_l0 = 32;
    sps(0);
    pps(0);
    ps_fault("slice group map type 2, num_ref_idx_l0", EV_SYNTAX_RANGE, EL_NUM_REF_IDX_DEFAULT);

    start_test();
    c_cabac = 1;
    c_slice_groups = 1;
    c_map_type = 1;
    header_fault("CABAC ranked ahead of slice groups", EV_UNSUPPORTED, UNS_CABAC);

    start_test();
    c_slice_groups = 2;
    c_map_type = 0;
    c_map_cut = 1;
    sps(0);
    pps(0);
    ps_fault("truncated run_length_minus1", EV_SYNTAX_TRUNCATED, 0);
  endtask

  // first_mb_in_slice of an MBAFF frame, whose address is twice the value
  task automatic mbaff_first_mb_cases();
    string name;
    int values[4] = '{4096, 4097, 6000, 8191};

    foreach (values[i]) begin
      start_test();
      c_frame_mbs_only = 0;
      c_mbaff = 1;
      c_first_mb = values[i];
      $sformat(name, "MBAFF first_mb_in_slice %0d", values[i]);
      header_fault(name, EV_SYNTAX_RANGE, EL_FIRST_MB_IN_SLICE);
    end
  endtask

  // PPS scaling lists after a 4:4:4 SPS
  task automatic chroma_444_cases();
    start_test();
    c_profile = 244;
    c_chroma = 3;
    c_more = 1;
    c_t8x8 = 1;
    c_pic_scaling = 1;
    header_fault("12 PPS scaling lists after a 4:4:4 SPS", EV_UNSUPPORTED, UNS_CHROMA_FORMAT);

    start_test();
    c_profile = 244;
    c_chroma = 3;
    c_more = 1;
    c_t8x8 = 0;
    c_pic_scaling = 1;
    header_fault("6 PPS scaling lists after a 4:4:4 SPS", EV_UNSUPPORTED, UNS_CHROMA_FORMAT);

    // A 4:2:0 SPS on the same id makes the next PPS read eight lists
    start_test();
    c_profile = 244;
    c_chroma = 3;
    sps(0);
    c_profile = 100;
    c_chroma = 1;
    c_more = 1;
    c_t8x8 = 1;
    c_pic_scaling = 1;
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(26);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_MB_TYPE, 0);
    run_test("8 PPS scaling lists after a 4:2:0 SPS replaced a 4:4:4 one");

    // The SPS stays in the store across a switch of the standard and back,
    // so the PPS after it still reads twelve lists
    start_test();
    switch_after_sps = 1'b1;
    c_profile = 244;
    c_chroma = 3;
    c_more = 1;
    c_t8x8 = 1;
    c_pic_scaling = 1;
    c_pps_sps_id = 1;
    sps(1);
    pps(0);
    frame_mbs = (c_width_m1 + 1) * (c_height_m1 + 1) * (2 - c_frame_mbs_only);
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    expect_fault(EV_UNSUPPORTED, UNS_CHROMA_FORMAT, MB_ADDR_NONE);
    run_test("12 PPS scaling lists after a switch of the standard");

    // The MPEG-2 parser's write during the switch goes to address 2 of the
    // slice, which belongs to no SPS, so SPS 0 keeps its chroma format and
    // the PPS after it still reads twelve lists
    start_test();
    switch_after_sps = 1'b1;
    switch_writes_sequence = 1'b1;
    c_profile = 244;
    c_chroma = 3;
    c_more = 1;
    c_t8x8 = 1;
    c_pic_scaling = 1;
    sps(0);
    pps(0);
    frame_mbs = (c_width_m1 + 1) * (c_height_m1 + 1) * (2 - c_frame_mbs_only);
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    expect_fault(EV_UNSUPPORTED, UNS_CHROMA_FORMAT, MB_ADDR_NONE);
    run_test("12 PPS scaling lists after a switch with an MPEG-2 write");
  endtask


  task automatic run_cases();
    int first;

    // I slice with every intra family
    start_test();
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    mb_begin();
    put_ue(18);
    put_ue(2);
    put_se(-3);
    residual(1'b1, 6'h1F);
    expect_mb(0);
    mb_begin();
    put_ue(0);
    intra_modes(16);
    put_ue(0);
    put_cbp(6'h23, 1'b1);
    put_se(2);
    residual(1'b0, 6'h23);
    expect_mb(1);
    mb_begin();
    put_ue(25);
    while ((wr_pos - nal_base) % 8 != 0) begin
      put_bits(0, 1);
    end
    put_random(384 * 8);
    expect_mb(2);
    mb_begin();
    put_ue(1);
    put_ue(0);
    put_se(0);
    residual(1'b1, 6'h00);
    expect_mb(3);
    mb_begin();
    put_ue(0);
    intra_modes(16);
    put_ue(3);
    put_cbp(0, 1'b1);
    expect_mb(4);
    residual(1'b0, 6'h00);
    slice_end();
    run_test("I slice, parameter sets, I_PCM");

    // P slice with skip runs
    start_test();
    check_context = 1'b1;
    headers();
    c_slice_type = 5;
    c_nal_type = 1;
    c_ref_idc = 2;
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    skip_run(3, 0);
    mb_begin();
    put_ue(0);
    put_se(1);
    put_se(-2);
    put_cbp(6'h01, 1'b0);
    put_se(0);
    residual(1'b0, 6'h01);
    expect_mb(3);
    skip_run(0, 4);
    mb_begin();
    put_ue(3);
    put_ue(0);
    put_ue(1);
    put_ue(2);
    put_ue(3);
    for (int i = 0; i < 18; i++) begin
      put_se(i - 9);
    end
    put_cbp(0, 1'b0);
    expect_mb(4);
    residual(1'b0, 6'h00);
    skip_run(2, 5);
    mb_begin();
    put_ue(6);
    put_ue(1);
    put_se(-1);
    residual(1'b1, 6'h00);
    expect_mb(7);
    skip_run(0, 8);
    mb_begin();
    put_ue(1);
    for (int i = 0; i < 4; i++) begin
      put_se(i);
    end
    put_cbp(6'h2F, 1'b0);
    put_se(5);
    residual(1'b0, 6'h2F);
    expect_mb(8);
    skip_run(90, 9);
    slice_end();
    run_test("P slice with skip runs");

    // B slice with references, weights and sub-macroblocks
    start_test();
    c_ref_l0 = 1;
    c_bipred = 1;
    headers();
    c_slice_type = 1;
    c_nal_type = 1;
    c_ref_idc = 0;
    c_override = 1;
    c_active_l0 = 2;
    c_active_l1 = 1;
    c_first_mb = 20;
    slice_header(frame_mbs);
    expect_slice(20, 1'b0);
    put_ue(0);
    mb_begin();
    put_ue(0);
    put_cbp(0, 1'b0);
    expect_mb(20);
    residual(1'b0, 6'h00);
    put_ue(1);
    mb_begin();
    put_ue(12);
    put_ue(2);
    put_ue(1);
    put_bits(0, 1);
    for (int i = 0; i < 6; i++) begin
      put_se(3 - i);
    end
    put_cbp(6'h10, 1'b0);
    put_se(-4);
    residual(1'b0, 6'h10);
    expect_mb(22);
    put_ue(0);
    mb_begin();
    put_ue(22);
    put_ue(0);
    put_ue(3);
    put_ue(10);
    put_ue(6);
    put_ue(1);
    put_ue(0);
    put_bits(1, 1);
    put_bits(0, 1);
    for (int i = 0; i < 2 + 8 + 2 + 4; i++) begin
      put_se(i);
    end
    put_cbp(6'h0A, 1'b0);
    put_se(1);
    residual(1'b0, 6'h0A);
    expect_mb(23);
    put_ue(2);
    mb_begin();
    put_ue(23 + 2);
    put_ue(3);
    put_se(0);
    residual(1'b1, 6'h00);
    expect_mb(26);
    slice_end();
    run_test("B slice");

    // MBAFF P slice
    start_test();
    check_context = 1'b1;
    c_frame_mbs_only = 0;
    c_mbaff = 1;
    c_height_m1 = 4;
    headers();
    c_slice_type = 0;
    c_nal_type = 1;
    c_ref_idc = 1;
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    skip_run(0, 0);
    put_bits(1, 1);
    expect_field(0, 1'b1);
    mb_begin();
    put_ue(0);
    put_bits(1, 1);
    put_se(2);
    put_se(2);
    put_cbp(0, 1'b0);
    expect_mb(0);
    residual(1'b0, 6'h00);
    skip_run(0, 1);
    expect_field(1, 1'b1);
    mb_begin();
    put_ue(0);
    put_bits(0, 1);
    put_se(-2);
    put_se(0);
    put_cbp(6'h04, 1'b0);
    put_se(0);
    residual(1'b0, 6'h04);
    expect_mb(1);
    skip_run(1, 2);
    put_bits(0, 1);
    expect_field(3, 1'b0);
    mb_begin();
    put_ue(0);
    put_se(1);
    put_se(1);
    put_cbp(0, 1'b0);
    expect_mb(3);
    residual(1'b0, 6'h00);
    skip_run(2, 4);
    put_bits(1, 1);
    expect_field(6, 1'b1);
    mb_begin();
    put_ue(6);
    put_ue(0);
    put_se(0);
    residual(1'b1, 6'h00);
    expect_mb(6);
    skip_run(0, 7);
    expect_field(7, 1'b1);
    mb_begin();
    put_ue(5 + 13);
    put_ue(0);
    put_se(0);
    residual(1'b1, 6'h0F);
    expect_mb(7);
    skip_run(102, 8);
    slice_end();
    run_test("MBAFF P slice");

    // High profile with scaling lists and 8x8 transforms
    start_test();
    c_profile = 100;
    c_seq_scaling = 1;
    c_more = 1;
    c_t8x8 = 1;
    c_pic_scaling = 1;
    c_second_qp = -2;
    c_poc_type = 1;
    c_crop = 1;
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    mb_begin();
    put_ue(0);
    put_bits(1, 1);
    intra_modes(4);
    put_ue(1);
    put_cbp(6'h2C, 1'b1);
    put_se(-1);
    residual(1'b0, 6'h2C);
    expect_mb(0);
    mb_begin();
    put_ue(0);
    put_bits(0, 1);
    intra_modes(16);
    put_ue(1);
    put_cbp(6'h01, 1'b1);
    put_se(0);
    residual(1'b0, 6'h01);
    expect_mb(1);
    slice_end();
    c_slice_type = 0;
    c_nal_type = 1;
    c_ref_idc = 0;
    c_first_mb = 2;
    slice_header(frame_mbs);
    expect_slice(2, 1'b0);
    put_ue(0);
    mb_begin();
    put_ue(0);
    put_se(4);
    put_se(4);
    put_cbp(6'h03, 1'b0);
    put_bits(1, 1);
    put_se(3);
    residual(1'b0, 6'h03);
    expect_mb(2);
    put_ue(0);
    mb_begin();
    put_ue(3);
    put_ue(0);
    put_ue(1);
    put_ue(0);
    put_ue(0);
    for (int i = 0; i < 10; i++) begin
      put_se(i);
    end
    put_cbp(6'h08, 1'b0);
    put_se(0);
    residual(1'b0, 6'h08);
    expect_mb(3);
    slice_end();
    run_test("High profile, 8x8 transform");

    // picture count, missing and unsupported parameter sets
    start_test();
    c_cabac = 1;
    headers();
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    expect_fault(EV_UNSUPPORTED, UNS_CABAC, MB_ADDR_NONE);
    c_first_mb = 5;
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    c_first_mb = 0;
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    expect_fault(EV_UNSUPPORTED, UNS_CABAC, MB_ADDR_NONE);
    run_test("CABAC reported once a picture");

    start_test();
    c_slice_groups = 1;
    header_fault("slice groups", EV_UNSUPPORTED, UNS_SLICE_GROUPS);

    start_test();
    headers();
    for (int t = 2; t <= 4; t++) begin
      nal_begin(2, t);
      put_ue(0);
      put_ue(7);
      nal_end();
    end
    pic_counter = 1;
    expect_fault(EV_UNSUPPORTED, UNS_PARTITIONING, MB_ADDR_NONE);
    run_test("data partitioning");

    // Skip the picture's later slices after partition A at macroblock 0
    start_test();
    headers();
    nal_begin(2, 2);
    put_ue(0);
    put_ue(7);
    nal_end();
    pic_counter = 1;
    expect_fault(EV_UNSUPPORTED, UNS_PARTITIONING, MB_ADDR_NONE);
    c_nal_type = 1;
    c_ref_idc = 2;
    for (int first = 3; first <= 6; first += 3) begin
      c_first_mb = first;
      slice_header(frame_mbs);
      for (int mb = 0; mb < 3; mb++) begin
        put_ue(25);
        while ((wr_pos - nal_base) % 8 != 0) begin
          put_bits(0, 1);
        end
        put_random(384 * 8);
      end
      slice_end();
    end
    c_first_mb = 0;
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    mb_begin();
    put_ue(1);
    put_ue(0);
    put_se(0);
    residual(1'b1, 6'h00);
    expect_mb(0);
    slice_end();
    run_test("data partition A at macroblock 0 skips its picture");

    start_test();
    c_profile = 100;
    c_chroma = 2;
    header_fault("chroma format 4:2:2", EV_UNSUPPORTED, UNS_CHROMA_FORMAT);

    start_test();
    c_profile = 100;
    c_depth = 2;
    header_fault("bit depth 10", EV_UNSUPPORTED, UNS_BIT_DEPTH);

    start_test();
    c_profile = 88;
    header_fault("extended profile", EV_UNSUPPORTED, UNS_PROFILE);

    start_test();
    c_slice_type = 8;
    header_fault("SP slice", EV_UNSUPPORTED, UNS_PROFILE);

    start_test();
    c_width_m1 = 120;
    header_fault("picture width 121", EV_UNSUPPORTED, UNS_PICTURE_SIZE);

    start_test();
    headers();
    pps(200);
    expect_fault(EV_UNSUPPORTED, UNS_ID_BEYOND, MB_ADDR_NONE);
    c_pps_id = 200;
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    run_test("PPS id beyond the store");

    start_test();
    headers();
    c_pps_id = 3;
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    expect_fault(EV_MISSING_PS, 3, MB_ADDR_NONE);
    c_pps_sps_id = 5;
    pps(1);
    c_pps_id = 1;
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    expect_fault(EV_MISSING_PS, 131072 + 5, MB_ADDR_NONE);
    run_test("missing PPS and SPS");

    start_test();
    headers();
    c_log2_frame_num = 13;
    sps(0);
    expect_fault(EV_SYNTAX_RANGE, EL_LOG2_MAX_FRAME_NUM, MB_ADDR_NONE);
    c_log2_frame_num = 0;
    slice_header(frame_mbs);
    put_ue(0);
    slice_end();
    expect_fault(EV_MISSING_PS, 131072, MB_ADDR_NONE);
    run_test("SPS fault makes it missing");

    // NAL header and Exp-Golomb faults
    start_test();
    nal_begin(3, 7);
    stream[nal_base] = 1'b1;
    put_bits(66, 8);
    nal_end();
    ps_fault("forbidden_zero_bit", EV_SYNTAX_MARKER, EL_FORBIDDEN_ZERO_BIT);

    start_test();
    headers();
    nal_begin(3, 5);
    put_bits(0, 40);
    put_bits(1, 1);
    put_bits(0, 40);
    nal_end();
    ps_fault("Exp-Golomb above 31 zeros", EV_SYNTAX_VLC, EL_FIRST_MB_IN_SLICE);

    start_test();
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    nal_end_truncated_ue();
    expect_fault(EV_SYNTAX_TRUNCATED, EL_MB_TYPE, 0);
    run_test("truncated mb_type");

    // sequence parameter set checks
    start_test();
    sps(32);
    ps_fault("seq_parameter_set_id", EV_SYNTAX_RANGE, EL_SPS_ID);
    start_test();
    c_profile = 100;
    c_chroma = 4;
    sps(0);
    ps_fault("chroma_format_idc", EV_SYNTAX_RANGE, EL_CHROMA_FORMAT_IDC);
    start_test();
    c_profile = 100;
    c_depth = 7;
    sps(0);
    ps_fault("bit_depth_minus8", EV_SYNTAX_RANGE, EL_BIT_DEPTH_MINUS8);
    start_test();
    c_log2_frame_num = 13;
    sps(0);
    ps_fault("log2_max_frame_num_minus4", EV_SYNTAX_RANGE, EL_LOG2_MAX_FRAME_NUM);
    start_test();
    c_poc_type = 3;
    sps(0);
    ps_fault("pic_order_cnt_type", EV_SYNTAX_RANGE, EL_POC_TYPE);
    start_test();
    c_log2_poc = 13;
    sps(0);
    ps_fault("log2_max_pic_order_cnt_lsb_minus4", EV_SYNTAX_RANGE, EL_LOG2_MAX_POC_LSB);
    start_test();
    c_poc_type = 1;
    c_cycle = 256;
    sps(0);
    ps_fault("num_ref_frames_in_pic_order_cnt_cycle", EV_SYNTAX_RANGE, EL_NUM_REF_FRAMES_IN_CYCLE);
    start_test();
    c_max_ref = 17;
    sps(0);
    ps_fault("max_num_ref_frames", EV_SYNTAX_RANGE, EL_MAX_NUM_REF_FRAMES);
    start_test();
    c_profile = 100;
    c_seq_scaling = 1;
    c_delta_scale_bad = -129;
    sps(0);
    ps_fault("delta_scale", EV_SYNTAX_RANGE, EL_DELTA_SCALE);

    // picture parameter set checks
    start_test();
    sps(0);
    pps(256);
    ps_fault("pic_parameter_set_id", EV_SYNTAX_RANGE, EL_PPS_ID);
    start_test();
    c_pps_sps_id = 32;
    pps(0);
    ps_fault("seq_parameter_set_id in PPS", EV_SYNTAX_RANGE, EL_PPS_SPS_ID);

    // Replace a valid PPS 4 with one whose seq_parameter_set_id is faulty
    for (int variant = 0; variant < 3; variant++) begin
      string name;
      start_test();
      c_pps_sps_id = 2;
      c_pps_id = 4;
      sps(2);
      pps(4);
      frame_mbs = (c_width_m1 + 1) * (c_height_m1 + 1);
      slice_header(frame_mbs);
      expect_slice(0, 1'b1);
      mb_begin();
      put_ue(1);
      put_ue(0);
      put_se(0);
      residual(1'b1, 6'h00);
      expect_mb(0);
      slice_end();
      case (variant)
        0: begin
          c_pps_sps_id = 40;
          pps(4);
          expect_fault(EV_SYNTAX_RANGE, EL_PPS_SPS_ID, MB_ADDR_NONE);
          name = "PPS replaced with seq_parameter_set_id 40";
        end
        1: begin
          nal_begin(3, 8);
          put_ue(4);
          put_bits(0, 40);
          put_bits(1, 1);
          put_bits(0, 40);
          nal_end();
          expect_fault(EV_SYNTAX_VLC, EL_PPS_SPS_ID, MB_ADDR_NONE);
          name = "PPS replaced with a 40-zero seq_parameter_set_id";
        end
        default: begin
          nal_begin(3, 8);
          put_ue(4);
          nal_end_truncated_ue();
          expect_fault(EV_SYNTAX_TRUNCATED, EL_PPS_SPS_ID, MB_ADDR_NONE);
          name = "PPS replaced, cut in seq_parameter_set_id";
        end
      endcase
      slice_header(frame_mbs);
      put_ue(0);
      slice_end();
      expect_fault(EV_MISSING_PS, 4, MB_ADDR_NONE);
      run_test(name);
    end
    start_test();
    c_slice_groups = 8;
    pps(0);
    ps_fault("num_slice_groups_minus1", EV_SYNTAX_RANGE, EL_NUM_SLICE_GROUPS);
    start_test();
    c_ref_l1 = 32;
    pps(0);
    ps_fault("num_ref_idx_default_active_minus1", EV_SYNTAX_RANGE, EL_NUM_REF_IDX_DEFAULT);
    start_test();
    c_bipred = 3;
    pps(0);
    ps_fault("weighted_bipred_idc", EV_SYNTAX_RANGE, EL_WEIGHTED_BIPRED_IDC);
    start_test();
    c_init_qp = -27;
    pps(0);
    ps_fault("pic_init_qp_minus26", EV_SYNTAX_RANGE, EL_PIC_INIT_QP);
    start_test();
    c_init_qs = 26;
    pps(0);
    ps_fault("pic_init_qs_minus26", EV_SYNTAX_RANGE, EL_PIC_INIT_QS);
    start_test();
    c_chroma_qp = 13;
    pps(0);
    ps_fault("chroma_qp_index_offset", EV_SYNTAX_RANGE, EL_CHROMA_QP_OFFSET);
    start_test();
    c_more = 1;
    c_second_qp = -13;
    pps(0);
    ps_fault("second_chroma_qp_index_offset", EV_SYNTAX_RANGE, EL_SECOND_CHROMA_QP_OFFSET);
    start_test();
    c_more = 1;
    c_bad_trailing = 1;
    pps(0);
    ps_fault("rbsp_trailing_bits", EV_SYNTAX_MARKER, EL_RBSP_TRAILING_BITS);

    // slice header checks
    start_test();
    c_first_mb = 99;
    header_fault("first_mb_in_slice", EV_SYNTAX_RANGE, EL_FIRST_MB_IN_SLICE);
    start_test();
    c_slice_type = 10;
    header_fault("slice_type", EV_SYNTAX_RANGE, EL_SLICE_TYPE);
    start_test();
    c_pps_id = 256;
    header_fault("pic_parameter_set_id in slice", EV_SYNTAX_RANGE, EL_SLICE_PPS_ID);
    start_test();
    c_idr_id = 65536;
    header_fault("idr_pic_id", EV_SYNTAX_RANGE, EL_IDR_PIC_ID);
    start_test();
    c_slice_type = 0;
    c_override = 1;
    c_active_l0 = 16;
    header_fault("num_ref_idx_active_minus1", EV_SYNTAX_RANGE, EL_NUM_REF_IDX_ACTIVE);
    start_test();
    c_slice_type = 0;
    c_modification = 1;
    c_mod_idc = 4;
    header_fault("modification_of_pic_nums_idc", EV_SYNTAX_RANGE, EL_MOD_PIC_NUMS_IDC);
    start_test();
    c_slice_type = 0;
    c_weighted = 1;
    c_luma_denom = 8;
    header_fault("luma_log2_weight_denom", EV_SYNTAX_RANGE, EL_LUMA_LOG2_WEIGHT_DENOM);
    start_test();
    c_slice_type = 0;
    c_weighted = 1;
    c_chroma_denom = 8;
    header_fault("chroma_log2_weight_denom", EV_SYNTAX_RANGE, EL_CHROMA_LOG2_WEIGHT_DENOM);
    start_test();
    c_slice_type = 0;
    c_weighted = 1;
    c_weight = 128;
    header_fault("luma and chroma weights", EV_SYNTAX_RANGE, EL_WEIGHT_OFFSET);
    start_test();
    c_slice_type = 0;
    c_nal_type = 1;
    c_adaptive = 1;
    c_mmco = 7;
    header_fault("memory_management_control_operation", EV_SYNTAX_RANGE, EL_MMCO);
    start_test();
    c_init_qp = 10;
    c_qp_delta = -37;
    header_fault("slice_qp_delta", EV_SYNTAX_RANGE, EL_SLICE_QP_DELTA);
    start_test();
    c_deblock_idc = 3;
    header_fault("disable_deblocking_filter_idc", EV_SYNTAX_RANGE, EL_DISABLE_DEBLOCKING_IDC);
    start_test();
    c_alpha = 7;
    header_fault("slice_alpha_c0_offset_div2", EV_SYNTAX_RANGE, EL_SLICE_ALPHA_OFFSET);
    start_test();
    c_beta = -7;
    header_fault("slice_beta_offset_div2", EV_SYNTAX_RANGE, EL_SLICE_BETA_OFFSET);

    // slice data checks
    start_test();
    headers();
    c_slice_type = 0;
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(100);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_MB_SKIP_RUN, 0);
    run_test("mb_skip_run");

    start_test();
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(26);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_MB_TYPE, 0);
    run_test("mb_type");

    start_test();
    headers();
    c_slice_type = 0;
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(1);
    put_ue(3);
    put_ue(0);
    put_ue(4);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_SUB_MB_TYPE, 1);
    run_test("sub_mb_type");

    start_test();
    headers();
    c_slice_type = 0;
    c_override = 1;
    c_active_l0 = 2;
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(0);
    put_ue(0);
    put_ue(3);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_REF_IDX, 0);
    run_test("ref_idx_l0");

    start_test();
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(0);
    intra_modes(16);
    put_ue(0);
    put_ue(48);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_CODED_BLOCK_PATTERN, 0);
    run_test("coded_block_pattern");

    start_test();
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(1);
    put_ue(0);
    put_se(26);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_MB_QP_DELTA, 0);
    run_test("mb_qp_delta");

    start_test();
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(1);
    put_ue(4);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_INTRA_CHROMA_PRED_MODE, 0);
    run_test("intra_chroma_pred_mode");

    for (int q = 0; q < 3; q++) begin
      start_test();
      c_qp_delta = q;
      headers();
      slice_header(frame_mbs);
      put_ue(25);
      if ((wr_pos - nal_base) % 8 != 0) begin
        break;
      end
    end
    expect_slice(0, 1'b1);
    put_bits(1, 1);
    slice_end();
    expect_fault(EV_SYNTAX_MARKER, EL_PCM_ALIGNMENT_ZERO_BIT, 0);
    run_test("pcm_alignment_zero_bit");

    start_test();
    headers();
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(1);
    put_ue(0);
    put_se(0);
    faulty_block(BLK_H264_I16_DC, 0);
    slice_end();
    expect_fault(EV_SYNTAX_VLC, EL_COEFF_TOKEN, 0);
    run_test("coeff_token from the block decoder");

    start_test();
    c_width_m1 = 1;
    c_height_m1 = 0;
    headers();
    c_slice_type = 0;
    slice_header(frame_mbs);
    expect_slice(0, 1'b1);
    put_ue(2);
    put_ue(0);
    slice_end();
    expect_fault(EV_SYNTAX_RANGE, EL_SLICE_DATA_END, MB_ADDR_NONE);
    run_test("slice data after the last macroblock");

    trailing_bit_cases();
    word_gap_cases();
    slice_group_cases();
    mbaff_first_mb_cases();
    chroma_444_cases();
  endtask
