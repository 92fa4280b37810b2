// MPEG-2 syntax parser unit cases

  // Words that a sequence header and its extension store
  function automatic logic [31:0] header_word(input int horizontal, input int vertical);
    return sequence_word((horizontal + 15) / 16, (vertical + 15) / 16, 1'b1, UNS_PROFILE);
  endfunction

  function automatic logic [31:0] extension_word(input int horizontal, input int vertical, input bit progressive,
                                                 input int reason);
    int height;
    height = progressive ? (vertical + 15) / 16 : 2 * ((vertical + 31) / 32);
    return sequence_word((horizontal + 15) / 16, height, progressive, reason);
  endfunction

  task automatic good_sequence(input int horizontal, input int vertical, input bit progressive = 1'b1);
    sequence_header(horizontal, vertical);
    sequence_extension(8'h48, progressive);
    exp_word_q.push_back(header_word(horizontal, vertical));
    exp_word_q.push_back(extension_word(horizontal, vertical, progressive, 0));
  endtask

  // I picture macroblock, with dct_type when frame_pred_frame_dct is 0
  task automatic intra_mb(input int increment, input int addr, input bit quant, input bit dct,
                          input bit concealment = 1'b0, input bit field = 1'b0);
    mb_begin(addr);
    address_increment(increment);
    put_code(quant ? "01" : "1");
    if (dct) begin
      put(1, 1);
    end
    if (quant) begin
      put(17, 5);
    end
    if (concealment) begin
      if (field) begin
        put(1, 1);
      end
      motion_code(2, 0);
      motion_code(-3, 0);
      put(1, 1);
    end
    intra_blocks();
    mb_finish();
  endtask

  // P picture macroblock without motion, frame_pred_frame_dct 1
  task automatic pattern_mb(input int increment, input int addr, input int pattern);
    mb_begin(addr);
    address_increment(increment);
    put_code("01");
    coded_blocks(pattern);
    mb_finish();
  endtask

  // P picture macroblock with a frame vector and no blocks, frame_pred_frame_dct 1
  task automatic vector_mb(input int increment, input int addr, input int horizontal, input int vertical,
                           input int r_horizontal, input int r_vertical);
    mb_begin(addr);
    address_increment(increment);
    put_code("001");
    motion_code(horizontal, r_horizontal);
    motion_code(vertical, r_vertical);
    mb_finish();
  endtask

  task automatic case_sequence_header();
    begin_test("sequence header and extension");
    sequence_header(1920, 1080, 3, 4, 1'b1, 1'b1, 1'b1);
    sequence_extension(8'h44, 1'b0);
    exp_word_q.push_back(header_word(1920, 1080));
    exp_word_q.push_back(extension_word(1920, 1080, 1'b0, 0));
    user_data();
    group_of_pictures();
    sequence_header(352, 288, 2, 5, 1'b1, 1'b0, 1'b1);
    sequence_extension(8'h58, 1'b1);
    exp_word_q.push_back(header_word(352, 288));
    exp_word_q.push_back(extension_word(352, 288, 1'b1, 0));
    open_segment(8'hB7);
    run_test();
  endtask

  task automatic case_i_picture();
    begin_test("I frame picture");
    good_sequence(720, 576, 1'b0);
    group_of_pictures();
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15, 3, 1'b0, 1'b0, 1'b1);
    user_data();
    slice_header(1, 8);
    intra_mb(1, 0, 1'b0, 1'b1);
    intra_mb(1, 1, 1'b1, 1'b1);
    intra_mb(1, 2, 1'b0, 1'b1);
    slice_header(2, 31, 1'b1, 2);
    intra_mb(4, 48, 1'b1, 1'b1);
    intra_mb(1, 49, 1'b0, 1'b1);
    slice_header(36, 1);
    intra_mb(45, 1619, 1'b0, 1'b1);
    run_test();
  endtask

  task automatic case_p_picture();
    begin_test("P frame picture with skips and vectors");
    good_sequence(720, 576, 1'b1);
    picture_header(2, 1);
    picture_coding_extension(3, 2, 15, 15, 3, 1'b0);
    slice_header(1, 10);

    // MC coded, frame vector
    mb_begin(0);
    address_increment(1);
    put_code("1");
    put_code("10");
    put(1, 1);
    motion_code(3, 2);
    motion_code(-1, 1);
    coded_blocks(60);
    mb_finish();

    // No MC, coded, after four skipped macroblocks
    mb_begin(5);
    address_increment(5);
    put_code("01");
    put(0, 1);
    coded_blocks(1);
    mb_finish();

    // MC not coded, field vectors with field selects
    mb_begin(6);
    address_increment(1);
    put_code("001");
    put_code("01");
    put(1, 1);
    motion_code(0, 2);
    motion_code(2, 1);
    put(0, 1);
    motion_code(-4, 2);
    motion_code(0, 1);
    mb_finish();

    // MC coded with quant
    mb_begin(7);
    address_increment(1);
    put_code("00010");
    put_code("10");
    put(0, 1);
    put(12, 5);
    motion_code(16, 2);
    motion_code(-16, 1);
    coded_blocks(63);
    mb_finish();

    // No MC, coded, quant
    mb_begin(8);
    address_increment(1);
    put_code("00001");
    put(1, 1);
    put(3, 5);
    coded_blocks(20);
    mb_finish();

    // Intra, and intra with quant
    mb_begin(9);
    address_increment(1);
    put_code("00011");
    put(0, 1);
    intra_blocks();
    mb_finish();
    mb_begin(10);
    address_increment(1);
    put_code("000001");
    put(1, 1);
    put(9, 5);
    intra_blocks();
    mb_finish();

    // MC not coded after an escape
    mb_begin(44);
    address_increment(34);
    put_code("001");
    put_code("10");
    motion_code(1, 2);
    motion_code(1, 1);
    mb_finish();

    // Second slice starts inside its row
    slice_header(3, 4);
    mb_begin(92);
    address_increment(3);
    put_code("1");
    put_code("10");
    put(0, 1);
    motion_code(-7, 2);
    motion_code(11, 1);
    coded_blocks(3);
    mb_finish();
    run_test();
  endtask

  task automatic case_b_field_picture();
    begin_test("B field picture");
    good_sequence(720, 576, 1'b0);
    picture_header(3);
    picture_coding_extension(4, 3, 2, 5, 1, 1'b0);
    slice_header(1, 6);

    // Interpolated, coded, field vectors
    mb_begin(0);
    address_increment(1);
    put_code("11");
    put_code("01");
    put(1, 1);
    motion_code(5, 3);
    motion_code(-2, 2);
    put(0, 1);
    motion_code(1, 1);
    motion_code(0, 4);
    coded_blocks(12);
    mb_finish();

    // Interpolated, not coded, 16x8 vectors
    mb_begin(1);
    address_increment(1);
    put_code("10");
    put_code("10");
    put(0, 1);
    motion_code(1, 3);
    motion_code(2, 2);
    put(1, 1);
    motion_code(-3, 3);
    motion_code(4, 2);
    put(1, 1);
    motion_code(0, 1);
    motion_code(-5, 4);
    put(0, 1);
    motion_code(6, 1);
    motion_code(7, 4);
    mb_finish();

    // Backward, not coded, after a skip
    mb_begin(3);
    address_increment(2);
    put_code("010");
    put_code("01");
    put(1, 1);
    motion_code(8, 1);
    motion_code(-9, 4);
    mb_finish();

    // Forward, coded, 16x8
    mb_begin(4);
    address_increment(1);
    put_code("0011");
    put_code("10");
    put(0, 1);
    motion_code(10, 3);
    motion_code(-10, 2);
    put(1, 1);
    motion_code(12, 3);
    motion_code(13, 2);
    coded_blocks(48);
    mb_finish();

    // Intra
    mb_begin(5);
    address_increment(1);
    put_code("00011");
    intra_blocks();
    mb_finish();

    // Backward, coded, quant
    mb_begin(6);
    address_increment(1);
    put_code("000010");
    put_code("01");
    put(20, 5);
    put(0, 1);
    motion_code(-14, 1);
    motion_code(15, 4);
    coded_blocks(2);
    mb_finish();

    // Forward, coded, quant
    mb_begin(7);
    address_increment(1);
    put_code("000011");
    put_code("01");
    put(21, 5);
    put(1, 1);
    motion_code(3, 3);
    motion_code(3, 2);
    coded_blocks(33);
    mb_finish();

    // Intra, quant
    mb_begin(8);
    address_increment(1);
    put_code("000001");
    put(22, 5);
    intra_blocks();
    mb_finish();

    // Interpolated, coded, quant
    mb_begin(9);
    address_increment(1);
    put_code("00010");
    put_code("01");
    put(23, 5);
    put(0, 1);
    motion_code(1, 3);
    motion_code(1, 2);
    put(1, 1);
    motion_code(1, 1);
    motion_code(1, 4);
    coded_blocks(5);
    mb_finish();

    // Last macroblock of the field, after an escape
    slice_header(18, 6);
    mb_begin(809);
    address_increment(45);
    put_code("0010");
    put_code("01");
    put(0, 1);
    motion_code(0, 3);
    motion_code(0, 2);
    mb_finish();
    run_test();
  endtask

  task automatic case_dual_prime();
    begin_test("dual prime in frame and field pictures");
    good_sequence(720, 576, 1'b0);
    picture_header(2);
    picture_coding_extension(2, 3, 15, 15, 3, 1'b0);
    slice_header(1, 9);
    mb_begin(0);
    address_increment(1);
    put_code("1");
    put_code("11");
    put(1, 1);
    motion_code(4, 1);
    dmvector(1);
    motion_code(-2, 2);
    dmvector(-1);
    coded_blocks(10);
    mb_finish();
    mb_begin(1);
    address_increment(1);
    put_code("001");
    put_code("11");
    motion_code(0, 1);
    dmvector(0);
    motion_code(0, 2);
    dmvector(1);
    mb_finish();

    picture_header(2);
    picture_coding_extension(2, 3, 15, 15, 2, 1'b0);
    slice_header(1, 9);
    mb_begin(2);
    address_increment(3);
    put_code("001");
    put_code("11");
    motion_code(-1, 1);
    dmvector(-1);
    motion_code(5, 2);
    dmvector(0);
    mb_finish();
    run_test();
  endtask

  task automatic case_concealment();
    begin_test("concealment vectors in frame and field pictures");
    good_sequence(352, 288, 1'b0);
    picture_header(1);
    picture_coding_extension(1, 1, 15, 15, 3, 1'b0, 1'b1);
    slice_header(1, 8);
    intra_mb(1, 0, 1'b0, 1'b1, 1'b1);
    intra_mb(1, 1, 1'b1, 1'b1, 1'b1);
    picture_header(1);
    picture_coding_extension(1, 1, 15, 15, 2, 1'b0, 1'b1);
    slice_header(9, 8);
    intra_mb(1, 176, 1'b0, 1'b0, 1'b1, 1'b1);
    intra_mb(2, 178, 1'b1, 1'b0, 1'b1, 1'b1);
    run_test();
  endtask

  task automatic case_pattern_table();
    begin_test("coded_block_pattern table");
    good_sequence(1920, 1088, 1'b1);
    picture_header(2);
    picture_coding_extension(1, 1, 15, 15, 3, 1'b1);
    slice_header(1, 8);
    for (int pattern = 0; pattern < 60; pattern++) begin
      pattern_mb(1, pattern, pattern);
    end
    slice_header(2, 8);
    for (int pattern = 60; pattern < 64; pattern++) begin
      pattern_mb(1, 60 + pattern, pattern);
    end
    run_test();
  endtask

  task automatic case_increment_table();
    int addr;
    begin_test("macroblock_address_increment table and escapes");
    good_sequence(1920, 1088, 1'b1);
    picture_header(2);
    picture_coding_extension(1, 1, 15, 15, 3, 1'b1);
    addr = -1;
    slice_header(1, 8);
    for (int increment = 1; increment <= 33; increment++) begin
      addr = addr + increment;
      vector_mb(increment, addr, 0, 0, 0, 0);
    end
    slice_header(10, 8);
    addr = 9 * 120 - 1;
    for (int i = 0; i < 4; i++) begin
      addr = addr + 33 * i + 1 + i;
      vector_mb(33 * i + 1 + i, addr, 1, -1, 0, 0);
    end
    run_test();
  endtask

  task automatic case_motion_table();
    int addr;
    begin_test("motion_code table with every residual size");
    good_sequence(1920, 1088, 1'b1);
    for (int f = 1; f <= 9; f++) begin
      picture_header(2);
      picture_coding_extension(f, 10 - f, 15, 15, 3, 1'b1);
      slice_header(f, 8);
      addr = (f - 1) * 120;
      for (int value = -16; value <= 16; value++) begin
        vector_mb(1, addr, value, -value, f - 1, 9 - f);
        addr++;
      end
    end
    run_test();
  endtask

  // Faults in the sequence header and extension make it missing
  task automatic case_sequence_checks();
    begin_test("sequence header checks");
    sequence_header(0, 576);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_HORIZONTAL_SIZE, MB_ADDR_NONE);
    picture_header(1);
    expect_fault(EV_MISSING_PS, 0, MB_ADDR_NONE);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    put(32'hFFFFFFFF, 32);
    sequence_header(720, 0);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_VERTICAL_SIZE, MB_ADDR_NONE);
    sequence_header(720, 576, 0);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_ASPECT_RATIO, MB_ADDR_NONE);
    sequence_header(720, 576, 5);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_ASPECT_RATIO, MB_ADDR_NONE);
    sequence_header(720, 576, 1, 0);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_FRAME_RATE_CODE, MB_ADDR_NONE);
    sequence_header(720, 576, 1, 9);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_FRAME_RATE_CODE, MB_ADDR_NONE);
    sequence_header(720, 576, 1, 3, 1'b0);
    expect_fault(EV_SYNTAX_MARKER, EL_M2_MARKER_BIT, MB_ADDR_NONE);
    sequence_header(720, 576);
    exp_word_q.push_back(header_word(720, 576));
    sequence_extension(8'h48, 1'b1, 1, 0, 1'b0);
    expect_fault(EV_SYNTAX_MARKER, EL_M2_MARKER_BIT, MB_ADDR_NONE);
    picture_header(1);
    expect_fault(EV_MISSING_PS, 0, MB_ADDR_NONE);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    put(32'hFFFFFFFF, 32);

    // Headers that end inside aspect_ratio_information and inside bit_rate_value
    open_segment(8'hB3);
    put(720, 12);
    put(576, 12);
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_ASPECT_RATIO, MB_ADDR_NONE);
    open_segment(8'hB3);
    put(720, 12);
    put(576, 12);
    put(8'h13, 8);
    put(16'h1234, 16);
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_SEQUENCE_HEADER, MB_ADDR_NONE);

    // Header that ends inside vertical_size_value after a zero horizontal size
    open_segment(8'hB3);
    put(0, 12);
    put(4'h2, 4);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_HORIZONTAL_SIZE, MB_ADDR_NONE);

    // Extensions that end inside profile_and_level_indication and after it
    sequence_header(720, 576);
    exp_word_q.push_back(header_word(720, 576));
    open_segment(8'hB5);
    put(1, 4);
    put(4'h4, 4);
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_PROFILE_AND_LEVEL, MB_ADDR_NONE);
    open_segment(8'hB5);
    put(1, 4);
    put(8'h48, 8);
    put(4'hA, 4);
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_EXTENSION, MB_ADDR_NONE);

    // A good sequence
    good_sequence(720, 576, 1'b1);
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15, 3, 1'b1);
    slice_header(1, 8);
    intra_mb(1, 0, 1'b0, 1'b0);
    run_test();
  endtask

  task automatic case_picture_checks();
    begin_test("picture header and coding extension checks");
    good_sequence(720, 576, 1'b1);

    // picture_coding_type 0 and 4, whose slices are skipped
    picture_header(0);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_PICTURE_CODING_TYPE, MB_ADDR_NONE);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    put(32'hFFFFFFFF, 32);
    picture_header(4);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_PICTURE_CODING_TYPE, MB_ADDR_NONE);

    // f_code 0, 10 and an unused direction
    picture_header(2);
    picture_coding_extension(0, 1, 15, 15);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_F_CODE, MB_ADDR_NONE);
    slice_header(1, 8);
    put(32'hFFFFFFFF, 32);
    expect_fault(EV_MISSING_PS, 1, MB_ADDR_NONE);
    slice_header(2, 8);
    put(32'hFFFFFFFF, 32);
    picture_header(3);
    picture_coding_extension(1, 1, 10, 1);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_F_CODE, MB_ADDR_NONE);
    picture_header(3);
    picture_coding_extension(1, 1, 1, 15);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_F_CODE, MB_ADDR_NONE);
    picture_header(2);
    picture_coding_extension(15, 1, 15, 15);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_F_CODE, MB_ADDR_NONE);

    // picture_structure 0
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15, 0);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_PICTURE_STRUCTURE, MB_ADDR_NONE);

    // Coding extensions that end inside an f_code and after a zero picture_structure
    picture_header(1);
    open_segment(8'hB5);
    put(8, 4);
    put(12'hFFF, 12);
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_F_CODE, MB_ADDR_NONE);
    open_segment(8'hB5);
    put(8, 4);
    put(16'hFFFF, 16);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_PICTURE_STRUCTURE, MB_ADDR_NONE);

    // Picture headers that end inside temporal_reference and after picture_coding_type 0
    pic_count = pic_count + 1;
    open_segment(8'h00);
    put(8'hAB, 8);
    expect_fault(EV_SYNTAX_TRUNCATED, 0, MB_ADDR_NONE);
    pic_count = pic_count + 1;
    open_segment(8'h00);
    put(10'd3, 10);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_PICTURE_CODING_TYPE, MB_ADDR_NONE);

    // Composite display fields, then a good picture
    picture_header(2, 2);
    picture_coding_extension(1, 1, 15, 15, 3, 1'b1, 1'b0, 1'b0, 1'b1);
    slice_header(1, 8);
    vector_mb(1, 0, 0, 0, 0, 0);
    run_test();
  endtask

  // Headers whose segment ends at a codeword boundary, followed at once by the next segment
  // The next segment's first bits would fail the cut field's check, so they must not be read.
  task automatic case_empty_headers();
    begin_test("headers that end where the next segment begins");
    open_segment(8'hB3);
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_HORIZONTAL_SIZE, MB_ADDR_NONE);
    picture_header(1);
    expect_fault(EV_MISSING_PS, 0, MB_ADDR_NONE);
    open_segment(8'hB3);
    put(720, 12);
    put(576, 12);
    put(8'h13, 8);
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_SEQUENCE_HEADER, MB_ADDR_NONE);
    picture_header(1);
    expect_fault(EV_MISSING_PS, 0, MB_ADDR_NONE);
    good_sequence(720, 576, 1'b1);
    for (int i = 0; i < 3; i++) begin
      pic_count = pic_count + 1;
      open_segment(8'h00);
      expect_fault(EV_SYNTAX_TRUNCATED, 0, MB_ADDR_NONE);
    end
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15, 3, 1'b1);
    slice_header(1, 8);
    intra_mb(1, 0, 1'b0, 1'b0);
    run_test();
  endtask

  task automatic case_slice_checks();
    begin_test("slice checks and recovery");
    good_sequence(720, 576, 1'b0);
    picture_header(2);
    picture_coding_extension(1, 1, 15, 15, 3, 1'b1);

    // slice_vertical_position beyond the 36 rows
    slice_header(37, 8);
    put(32'hFFFFFFFF, 32);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_SLICE_VERTICAL_POS, MB_ADDR_NONE);

    // quantiser_scale_code 0 in the slice header
    slice_header(1, 0);
    slice_pending = 1'b0;
    put(32'hFFFFFFFF, 32);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_QUANTISER_SCALE_CODE, MB_ADDR_NONE);

    // quantiser_scale_code 0 in a macroblock
    slice_header(2, 8);
    mb_begin(45);
    address_increment(1);
    put_code("00001");
    put(0, 5);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_QUANTISER_SCALE_CODE, 45);
    put(32'hFFFFFFFF, 32);

    // Address past the end of the picture
    slice_header(36, 8);
    slice_pending = 1'b0;
    address_increment(46);
    expect_fault(EV_SYNTAX_RANGE, EL_M2_MB_ADDRESS_INCREMENT, MB_ADDR_NONE);
    put(32'h80000000, 32);

    // No address increment codeword, first and later macroblock
    slice_header(3, 8);
    slice_pending = 1'b0;
    put_code("00000001001");
    expect_fault(EV_SYNTAX_VLC, EL_M2_MB_ADDRESS_INCREMENT, MB_ADDR_NONE);
    put(32'hFFFFFFFF, 32);
    slice_header(4, 8);
    vector_mb(1, 135, 0, 0, 0, 0);
    put_code("00000010000");
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_SLICE_END, MB_ADDR_NONE);
    put(32'hFFFFFFFF, 32);

    // No macroblock_type codeword
    slice_header(5, 8);
    mb_begin(180);
    address_increment(1);
    put_code("000000");
    expect_fault(EV_SYNTAX_VLC, EL_M2_MACROBLOCK_TYPE, 180);
    put(32'hFFFFFFFF, 32);

    // No motion_code codeword
    slice_header(6, 8);
    mb_begin(225);
    address_increment(1);
    put_code("001");
    put_code("00000010111");
    expect_fault(EV_SYNTAX_VLC, EL_M2_MOTION_CODE, 225);
    put(32'hFFFFFFFF, 32);

    // No coded_block_pattern codeword
    slice_header(7, 8);
    mb_begin(270);
    address_increment(1);
    put_code("01");
    put_code("000000000");
    expect_fault(EV_SYNTAX_VLC, EL_M2_CODED_BLOCK_PATTERN, 270);
    put(32'hFFFFFFFF, 32);

    // Block faults found by coef_vld
    slice_header(8, 8);
    mb_begin(315);
    address_increment(1);
    put_code("01");
    put_code(cbp_code(3));
    block(4, 1'b0, 9, 7);
    faulty_block(5, 1'b0, 6, EV_SYNTAX_VLC, EL_M2_DCT_COEFFICIENT);
    put(32'hFFFFFFFF, 32);
    slice_header(9, 8);
    mb_begin(360);
    address_increment(1);
    put_code("00011");
    faulty_block(0, 1'b1, 4, EV_SYNTAX_VLC, EL_M2_DCT_DC_SIZE);
    put(32'hFFFFFFFF, 32);
    slice_header(10, 8);
    mb_begin(405);
    address_increment(1);
    put_code("01");
    put_code(cbp_code(32));
    faulty_block(0, 1'b0, 30, EV_SYNTAX_RANGE, EL_M2_ESCAPE_LEVEL);
    put(32'hFFFFFFFF, 32);

    // Segment ends inside a motion_code
    slice_header(11, 8);
    mb_begin(450);
    address_increment(1);
    put_code("001");
    put_code("000001");
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_MOTION_CODE, 450);

    // Bits after the last macroblock that start no macroblock
    slice_header(12, 8);
    vector_mb(1, 495, 0, 0, 0, 0);
    put_code("0001");
    expect_fault(EV_SYNTAX_TRUNCATED, EL_M2_SLICE_END, MB_ADDR_NONE);

    // 23 zero bits end the slice even when bits follow
    slice_header(14, 8);
    vector_mb(1, 585, 0, 0, 0, 0);
    put(0, 24);
    put(32'hFFFFFFFF, 32);

    // Good slice after the faults
    slice_header(13, 8);
    vector_mb(2, 541, 0, 0, 0, 0);
    pattern_mb(1, 542, 33);
    run_test();
  endtask

  task automatic case_missing_and_unsupported();
    begin_test("missing sequence, missing extension, unsupported streams");

    // Picture before any sequence header, skipped without an event because the
    // clear marked the stored word unknown
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    put(32'hFFFFFFFF, 32);

    // Slice without a picture coding extension
    good_sequence(720, 576, 1'b1);
    picture_header(1);
    slice_header(1, 8);
    put(32'hFFFFFFFF, 32);
    expect_fault(EV_MISSING_PS, 1, MB_ADDR_NONE);
    slice_header(2, 8);
    put(32'hFFFFFFFF, 32);

    // 4:2:2 reported once for each picture
    sequence_header(720, 576);
    sequence_extension(8'h48, 1'b1, 2);
    exp_word_q.push_back(header_word(720, 576));
    exp_word_q.push_back(extension_word(720, 576, 1'b1, UNS_CHROMA_FORMAT));
    for (int i = 0; i < 2; i++) begin
      picture_header(1);
      picture_coding_extension(15, 15, 15, 15);
      slice_header(1, 8);
      expect_fault(EV_UNSUPPORTED, UNS_CHROMA_FORMAT, MB_ADDR_NONE);
      put(32'hFFFFFFFF, 32);
      slice_header(2, 8);
      put(32'hFFFFFFFF, 32);
    end

    // High profile, and an MPEG-1 stream without extension
    sequence_header(720, 576);
    sequence_extension(8'h14, 1'b1);
    exp_word_q.push_back(header_word(720, 576));
    exp_word_q.push_back(extension_word(720, 576, 1'b1, UNS_PROFILE));
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    expect_fault(EV_UNSUPPORTED, UNS_PROFILE, MB_ADDR_NONE);
    put(32'hFFFFFFFF, 32);
    sequence_header(352, 240);
    exp_word_q.push_back(header_word(352, 240));
    picture_header(1);
    slice_header(1, 8);
    expect_fault(EV_UNSUPPORTED, UNS_PROFILE, MB_ADDR_NONE);
    put(32'hFFFFFFFF, 32);

    // Wider than 120 macroblocks, and a size extension
    sequence_header(2048, 1088);
    sequence_extension(8'h44, 1'b1);
    exp_word_q.push_back(header_word(2048, 1088));
    exp_word_q.push_back(extension_word(2048, 1088, 1'b1, UNS_PICTURE_SIZE));
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    expect_fault(EV_UNSUPPORTED, UNS_PICTURE_SIZE, MB_ADDR_NONE);
    put(32'hFFFFFFFF, 32);
    sequence_header(720, 576);
    sequence_extension(8'h48, 1'b1, 1, 4);
    exp_word_q.push_back(header_word(720, 576));
    exp_word_q.push_back(extension_word(720, 576, 1'b1, UNS_PICTURE_SIZE));
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    expect_fault(EV_UNSUPPORTED, UNS_PICTURE_SIZE, MB_ADDR_NONE);
    put(32'hFFFFFFFF, 32);

    // Supported again
    good_sequence(720, 576, 1'b1);
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    intra_mb(1, 0, 1'b0, 1'b0);
    run_test();
  endtask

  task automatic case_inactive();
    begin_test("inactive parser drives nothing");
    good_sequence(720, 576, 1'b1);
    @(negedge clk);
    active = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (take_len != 0 || skip_segment || rec_valid || ps_wr_req || ps_rd_req || blk_start || blk_kind != 0) begin
        $display("ERROR %s: inactive parser drives an output", test_name);
        test_failures++;
      end
    end
    active = 1'b1;
    run_test();
  endtask

  // A clear inside a block drops the stream, and the next stream parses from reset
  task automatic case_clear_mid_stream();
    begin_test("clear in mid-stream");
    good_sequence(720, 576, 1'b1);
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15, 3, 1'b1);
    slice_header(1, 8);
    for (int i = 0; i < 20; i++) begin
      intra_mb(1, i, 1'b0, 1'b0);
    end
    start_stream();
    repeat (40) begin
      @(negedge clk);
    end
    while (!blk_busy) begin
      @(negedge clk);
    end
    lane_clear = 1'b1;
    @(negedge clk);
    cv_active = 1'b0;
    abandon_stream();

    // The store still holds the old sequence, but a picture before the new
    // sequence header is skipped without an event
    picture_header(1);
    picture_coding_extension(15, 15, 15, 15);
    slice_header(1, 8);
    put(32'hFFFFFFFF, 32);
    good_sequence(352, 288, 1'b1);
    picture_header(2);
    picture_coding_extension(1, 1, 15, 15, 3, 1'b1);
    slice_header(2, 8);
    pattern_mb(3, 24, 63);
    vector_mb(1, 25, 2, -2, 0, 0);
    run_test();
  endtask

  // Headers whose last words and ends arrive late, with user data that the parser skips
  task automatic held_headers(input int coding_type, input int f_code, input int structure, input bit progressive);
    sequence_header(720, 576);
    hold_end(SEGMENT_END_HOLD, 4);
    sequence_extension(8'h48, progressive);
    hold_end(SEGMENT_END_HOLD, 3);
    exp_word_q.push_back(header_word(720, 576));
    exp_word_q.push_back(extension_word(720, 576, progressive, 0));
    user_data();
    hold_end(SEGMENT_END_HOLD, 2);
    picture_header(coding_type);
    hold_end(SEGMENT_END_HOLD, 1);
    picture_coding_extension(f_code, f_code, f_code, f_code, structure, structure == 3);
    hold_end(SEGMENT_END_HOLD, 4);
  endtask

  // P macroblock with one coded block whose length leaves the next macroblock at the given bit of a byte
  task automatic aligning_mb(input int increment, input int addr, input int bit_position);
    int length;
    mb_begin(addr);
    address_increment(increment);
    put_code("01");
    put_code(cbp_code(32));
    length = ((bit_position - stream.size()) % 8 + 8) % 8 + 8;
    block(0, 1'b0, length, 3);
    mb_finish();
  endtask

  // Segments whose last word arrives alone and whose end follows SEGMENT_END_HOLD cycles later, as at
  // 50 Mbit/s before the next start code
  task automatic case_held_ends();
    for (int variant = 0; variant < 7; variant++) begin
      int addr;
      case (variant)
        0: begin
          begin_test("held I slice ends inside a row");
          held_headers(1, 15, 3, 1'b1);
          slice_header(1, 8);
          intra_mb(1, 0, 1'b0, 1'b0);
          intra_mb(1, 1, 1'b1, 1'b0);
          intra_mb(1, 2, 1'b0, 1'b0);
          hold_end(SEGMENT_END_HOLD, 4);
          slice_header(2, 8, 1'b1, 1);
          intra_mb(4, 48, 1'b1, 1'b0);
          hold_end(SEGMENT_END_HOLD, 2);
          slice_header(3, 9);
          intra_mb(1, 90, 1'b0, 1'b0);
          hold_end(SEGMENT_END_HOLD, 1);
        end
        1: begin
          // The kept-back word starts four bits into the last macroblock's escape, so the parser sees
          // four zero bits without the end and must wait for them to become a macroblock
          begin_test("held P slice end inside an escape");
          held_headers(2, 1, 3, 1'b1);
          slice_header(1, 8);
          pattern_mb(1, 0, 63);
          aligning_mb(1, 1, 4);
          vector_mb(34, 35, 0, 0, 0, 0);
          if (stream.size() % 8 != 5) begin
            $fatal(1, "%s: last macroblock ends at bit %0d of a byte", test_name, stream.size() % 8);
          end
          hold_end(SEGMENT_END_HOLD, 2);
        end
        2: begin
          begin_test("held P slice end with zero stuffing");
          held_headers(2, 1, 3, 1'b1);
          slice_header(2, 8);
          pattern_mb(3, 47, 12);
          vector_mb(1, 48, 3, -2, 0, 0);
          pattern_mb(2, 50, 1);
          put(0, 16);
          hold_end(SEGMENT_END_HOLD, 3);
        end
        3: begin
          begin_test("held B field picture end and sequence end");
          held_headers(3, 2, 1, 1'b0);
          slice_header(18, 6);
          mb_begin(808);
          address_increment(44);
          put_code("00011");
          intra_blocks();
          mb_finish();
          mb_begin(809);
          address_increment(1);
          put_code("0010");
          put_code("01");
          put(0, 1);
          motion_code(0, 1);
          motion_code(0, 1);
          mb_finish();
          hold_end(SEGMENT_END_HOLD, 4);
          open_segment(8'hB7);
          hold_end(SEGMENT_END_HOLD, 1);
        end
        4: begin
          begin_test("held I picture end before the next picture");
          held_headers(1, 15, 3, 1'b1);
          slice_header(36, 8);
          intra_mb(44, 1618, 1'b0, 1'b0);
          intra_mb(1, 1619, 1'b1, 1'b0);
          hold_end(SEGMENT_END_HOLD, 4);
          picture_header(2);
          hold_end(SEGMENT_END_HOLD, 2);
          picture_coding_extension(1, 1, 15, 15, 3, 1'b1);
          hold_end(SEGMENT_END_HOLD, 1);
          slice_header(1, 8);
          vector_mb(1, 0, 1, 1, 0, 0);
          pattern_mb(1, 1, 60);
          hold_end(SEGMENT_END_HOLD, 4);
        end
        5: begin
          // The last macroblock ends in the first bit of a byte that is otherwise stuffing, and the
          // slice keeps the next start code's two zero bytes, which come with the held word. The
          // front end shows the stuffing byte at once, so the record must not wait for that word.
          begin_test("held P slice end behind a stuffing zero byte");
          held_headers(2, 1, 3, 1'b1);
          slice_header(2, 8);
          pattern_mb(3, 47, 12);
          aligning_mb(1, 48, 7);
          vector_mb(1, 49, 1, 1, 0, 0);
          if (stream.size() % 8 != 1 || stream[stream.size() - 1] != 1'b0) begin
            $fatal(1, "%s: last macroblock ends at bit %0d of a byte", test_name, stream.size() % 8);
          end
          put(0, 7 + 16);
          hold_end_records_first(SEGMENT_END_HOLD, 2);
        end
        default: begin
          // 23 zero bits end the slice before the kept-back word, and the skip waits for the end
          begin_test("held P slice that 23 zero bits end early");
          held_headers(2, 1, 3, 1'b1);
          slice_header(5, 8);
          addr = 179;
          for (int i = 0; i < 3; i++) begin
            addr = addr + 1 + i;
            vector_mb(1 + i, addr, i, -i, 0, 0);
          end
          put(0, 64);
          hold_end(SEGMENT_END_HOLD, 4);
        end
      endcase
      run_test();
    end
  endtask

  // Give a segment's start code value
  function automatic int segment_value(input int index);
    int value;
    value = 0;
    for (int i = 0; i < 8; i++) begin
      value = 2 * value + int'(stream[seg_begin[index] + i]);
    end
    return value;
  endfunction

  // Hold the end of every picture's last slice and of the stream's last segment
  task automatic hold_picture_ends();
    for (int i = 0; i < seg_begin.size(); i++) begin
      bit slice;
      bit next_slice;
      slice = segment_value(i) >= 8'h01 && segment_value(i) <= 8'hAF;
      next_slice = i + 1 < seg_begin.size() && segment_value(i + 1) >= 8'h01 && segment_value(i + 1) <= 8'hAF;
      if ((slice && !next_slice) || i + 1 == seg_begin.size()) begin
        seg_hold[i] = SEGMENT_END_HOLD;
        seg_tail[i] = seg_finish[i] - seg_begin[i] < 32 ? seg_finish[i] - seg_begin[i] : 32;
        if (bad_hold) begin
          cut_held(i);
        end
      end
    end
  endtask

  // Play the streams of a vector file from the reference model
  // The file lists each stream's segments, the bits of each block and the expected records.
  task automatic run_model_vectors(input string path);
    int file;
    int fields;
    int count;
    int value;
    int v [9];
    string word;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      failures++;
      return;
    end
    forever begin
      fields = $fscanf(file, "%s", word);
      if (fields != 1 || word == "done") begin
        break;
      end
      fields = $fscanf(file, "%s", name);
      begin_test({"model ", name});
      check_words = 1'b0;
      forever begin
        fields = $fscanf(file, "%s", word);
        if (fields != 1 || word == "end") begin
          break;
        end
        if (word == "segment") begin
          fields = $fscanf(file, "%d", count);
          seg_begin.push_back(stream.size());
          for (int i = 0; i < count; i++) begin
            fields = $fscanf(file, "%h", value);
            put(value, 8);
          end
          seg_finish.push_back(stream.size());
          seg_hold.push_back(0);
          seg_records.push_back(-1);
          seg_tail.push_back(0);
        end else begin
          for (int i = 0; i < ((word == "block") ? 8 : 9); i++) begin
            fields = $fscanf(file, "%d", v[i]);
          end
          if (word == "block") begin
            blk_len_q.push_back(v[0]);
            blk_index_exp_q.push_back(v[1]);
            blk_intra_q.push_back(v[2]);
            blk_level_q.push_back(v[3]);
            blk_run_q.push_back(v[4]);
            blk_fault_q.push_back(v[5]);
            blk_code_q.push_back(v[6]);
            blk_element_q.push_back(v[7]);
          end else begin
            pic_count = v[1];
            expect_record(v[0], v[2], v[3], v[4], v[5], v[6], v[7], v[8]);
          end
        end
      end
      if (hold_ends) begin
        hold_picture_ends();
      end
      run_test();
      check_words = 1'b1;
    end
    $fclose(file);
  endtask

  task automatic run_cases();
    case_sequence_header();
    case_i_picture();
    case_p_picture();
    case_b_field_picture();
    case_dual_prime();
    case_concealment();
    case_pattern_table();
    case_increment_table();
    case_motion_table();
    case_sequence_checks();
    case_picture_checks();
    case_empty_headers();
    case_slice_checks();
    case_missing_and_unsupported();
    case_inactive();
    case_clear_mid_stream();
    case_held_ends();
  endtask
