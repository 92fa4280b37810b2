// MPEG-2 syntax parser

module mpeg2_syntax
  import vld_pkg::*;
#(
  parameter int SPS_IDS = 32,
  parameter int PPS_IDS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_clear,
  input  logic        active,
  // bit window
  input  logic [63:0] win_data,
  input  logic [6:0]  win_bits,
  input  logic        win_end,
  input  logic        win_first,
  output logic [5:0]  take_len,
  output logic        skip_segment,
  // residual blocks
  output logic        blk_start,
  output logic [3:0]  blk_kind,
  output logic [3:0]  blk_index,
  output logic        blk_cr,
  output logic        blk_coded,
  output logic        m2_intra_vlc_format,
  input  logic        blk_busy,
  input  logic        blk_done,
  input  logic [4:0]  blk_total_coeff,
  input  logic        blk_fault,
  input  logic [7:0]  blk_fault_code,
  input  logic [7:0]  blk_fault_element,
  input  logic [5:0]  coef_take_len,
  // macroblock context
  output logic        pic_start,
  output logic [6:0]  pic_width_mbs,
  output logic        pic_mbaff,
  output logic        pic_high_profile,
  output logic [12:0] slice_first_mb,
  output logic        mb_start,
  output logic [12:0] mb_addr,
  output logic        mb_field,
  output logic        mb_field_valid,
  output logic        mb_intra,
  output logic        mb_pcm,
  output logic        mb_i16_no_ac,
  output logic        mb_end,
  output logic        skip_start,
  output logic [12:0] skip_first,
  output logic [12:0] skip_count,
  input  logic        nbr_ready,
  input  logic [119:0] above_pair_field,
  input  logic [16:0] mb_max_level,
  input  logic        mb_run_fault,
  // parameter-set store
  output logic        ps_wr_req,
  output logic        ps_wr_pic,
  output logic [6:0]  ps_wr_addr,
  output logic [31:0] ps_wr_data,
  input  logic        ps_wr_gnt,
  output logic        ps_rd_req,
  output logic        ps_rd_pic,
  output logic [6:0]  ps_rd_addr,
  input  logic        ps_rd_gnt,
  input  logic        ps_rd_valid,
  input  logic [31:0] ps_rd_data,
  // records
  output logic        rec_valid,
  output logic        rec_early,
  output logic        rec_block_armed,
  output logic        rec_block_last,
  output lane_rec_t   rec,
  output logic [5:0]  rec_take,
  input  logic        rec_ready
);

  // start code values and extension identifiers
  localparam logic [7:0] SC_PICTURE   = 8'h00;
  localparam logic [7:0] SC_SLICE_MAX = 8'hAF;
  localparam logic [7:0] SC_SEQUENCE  = 8'hB3;
  localparam logic [7:0] SC_EXTENSION = 8'hB5;
  localparam logic [3:0] EXT_SEQUENCE = 4'h1;
  localparam logic [3:0] EXT_PICTURE  = 4'h8;

  // picture coding types, 0 while no good picture header is open
  localparam logic [1:0] PIC_NONE = 2'd0;
  localparam logic [1:0] PIC_I = 2'd1;
  localparam logic [1:0] PIC_P = 2'd2;
  localparam logic [1:0] PIC_B = 2'd3;

  // Address of the sequence word in the lane's slice of ps_seq
  // Word 2 of a group of four belongs to no SPS, so the H.264 parser's sets stay untouched.
  localparam logic [6:0] SEQUENCE_ADDRESS = 7'd2;

  // sequence word in ps_seq
  typedef struct packed {
    logic        unused_high;
    logic        unknown;
    logic [9:0]  unused;
    logic [3:0]  reason;
    logic        valid;
    logic        progressive;
    logic [6:0]  mb_height;
    logic [6:0]  mb_width;
  } seq_word_t;

  // codeword kinds and waiting states
  typedef logic [4:0] state_t;

  localparam state_t S_START = 5'd0;
  localparam state_t S_SEQ_SIZE = 5'd1;
  localparam state_t S_SEQ_RATE = 5'd2;
  localparam state_t S_SEQ_LOAD = 5'd3;
  localparam state_t S_SEQ_MATRIX = 5'd4;
  localparam state_t S_SEQ_EXT_PROFILE = 5'd5;
  localparam state_t S_SEQ_EXT_VBV = 5'd6;
  localparam state_t S_PIC_READ = 5'd7;
  localparam state_t S_PIC_TYPE = 5'd8;
  localparam state_t S_PIC_FCODE = 5'd9;
  localparam state_t S_PIC_EXTRA = 5'd10;
  localparam state_t S_PIC_EXT_FLAGS = 5'd11;
  localparam state_t S_PIC_EXT_COMPOSITE = 5'd12;
  localparam state_t S_SLICE_CHECK = 5'd13;
  localparam state_t S_SLICE_QUANT = 5'd14;
  localparam state_t S_SLICE_EXTRA = 5'd15;
  localparam state_t S_MB_ADDR = 5'd16;
  localparam state_t S_MB_TYPE = 5'd17;
  localparam state_t S_MB_MODES = 5'd18;
  localparam state_t S_MB_QUANT = 5'd19;
  localparam state_t S_MV_SELECT = 5'd20;
  localparam state_t S_MV_CODE = 5'd21;
  localparam state_t S_MV_RESIDUAL = 5'd22;
  localparam state_t S_MV_DMV = 5'd23;
  localparam state_t S_MB_MARKER = 5'd24;
  localparam state_t S_MB_CBP = 5'd25;
  localparam state_t S_BLOCK = 5'd26;
  localparam state_t S_FAULT = 5'd27;

  // motion vector count, field select and dual prime from the motion type
  function automatic logic [2:0] motion_params(input logic field_picture, input logic [1:0] motion_type);
    logic [2:0] params;
    if (field_picture) begin
      case (motion_type)
        2'b10:   params = 3'b110;
        2'b11:   params = 3'b001;
        default: params = 3'b010;
      endcase
    end else begin
      case (motion_type)
        2'b01:   params = 3'b110;
        2'b11:   params = 3'b001;
        default: params = 3'b000;
      endcase
    end
    return params;
  endfunction

  // lowest pending block
  function automatic logic [2:0] first_block(input logic [5:0] mask);
    logic [2:0] index;
    index = 3'd5;
    for (int i = 4; i >= 0; i--) begin
      if (mask[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  state_t      state_q;
  logic        seg_open_q;
  logic [19:0] pic_count_q;
  logic        first_slice_q;
  logic        skip_slices_q;
  logic        pic_ext_q;
  logic        sequence_valid_q;
  logic        load_second_q;
  logic [3:0]  matrix_count_q;
  logic [6:0]  seq_width_q;
  logic        seq_wide_q;
  logic [11:0] seq_vertical_q;

  logic        wr_pending_q;
  seq_word_t   wr_word_q;
  logic        rd_pending_q;
  logic        rd_wait_q;
  seq_word_t   read_word;

  logic [6:0]  pic_width_q;
  logic [6:0]  pic_height_q;
  logic [3:0]  pic_reason_q;
  logic [1:0]  picture_type_q;
  logic        field_pic_q;
  logic [6:0]  rows_q;
  logic        frame_pred_frame_dct_q;
  logic        concealment_q;
  logic        intra_vlc_format_q;
  logic [3:0]  r_size_q [4];

  logic [7:0]  slice_row_q;
  logic        row_job_q;
  logic [13:0] pic_size_q;
  logic [13:0] expected_q;
  logic [13:0] mb_addr_q;
  logic        mb_escaped_q;
  logic        first_mb_q;

  logic        quant_q;
  logic        forward_q;
  logic        backward_q;
  logic        pattern_q;
  logic        intra_q;
  logic        modes_motion_q;
  logic        modes_dct_q;
  logic        mv_count2_q;
  logic        mv_select_q;
  logic        mv_dmv_q;
  logic        mv_s_q;
  logic        mv_r_q;
  logic        mv_t_q;

  logic [5:0]  pending_q;
  logic        blk_start_q;
  logic [2:0]  blk_index_q;

  logic [7:0]  fault_code_q;
  logic [7:0]  fault_detail_q;
  logic        fault_mb_known_q;
  logic        fault_first_q;
  logic        mb_start_q;
  logic        pic_start_q;
  logic [15:0] bits_q;
  logic [5:0]  last_take_q;
  logic        hold_valid_q;
  logic        hold_fault_q;
  logic [15:0] hold_bits_q;
  logic [5:0]  hold_take_q;
  logic [16:0] hold_level_q;
  logic        hold_run_q;
  logic [7:0]  hold_code_q;
  logic [7:0]  hold_detail_q;

  logic        clear;
  logic        go;
  logic [31:0] bits;

  assign clear = lane_clear || !active;
  assign go = active && rec_ready && !hold_valid_q;
  assign bits = win_data[63:32];
  assign read_word = seq_word_t'(ps_rd_data);

  // Mark the codeword lengths that the window holds
  // The front end shows a spent segment for one cycle only and then presents the
  // next one, which a stalled parser may never see. So a first bit outside
  // S_START also means that the parser's own segment has ended.
  logic        segment_gone;
  logic [32:1] room;

  assign segment_gone = win_first && state_q != S_START;

  always_comb begin
    for (int k = 1; k <= 32; k++) begin
      room[k] = win_bits >= 7'(k) && !segment_gone;
    end
  end

  // Decode the table codewords
  logic       address_fits;
  logic       type_fits;
  logic       cbp_fits;
  logic       motion_fits;
  logic [3:0] address_length;
  logic [5:0] address_increment_m1;
  logic       address_escape;
  logic       address_valid;
  logic [2:0] type_length;
  logic       type_quant;
  logic       type_forward;
  logic       type_backward;
  logic       type_pattern;
  logic       type_intra;
  logic       type_valid;
  logic [3:0] cbp_length;
  logic [5:0] cbp_pattern;
  logic       cbp_valid;
  logic [3:0] motion_length;
  logic       motion_nonzero;
  logic       motion_valid;

  mpeg2_address_vlc u_address (
    .code         (bits[31:21]),
    .room         (room[11:1]),
    .length       (address_length),
    .fits         (address_fits),
    .increment_m1 (address_increment_m1),
    .escape       (address_escape),
    .valid        (address_valid)
  );

  mpeg2_mb_type_vlc u_mb_type (
    .code         (bits[31:26]),
    .picture_type (picture_type_q),
    .room         (room[6:1]),
    .length       (type_length),
    .fits         (type_fits),
    .quant        (type_quant),
    .forward      (type_forward),
    .backward     (type_backward),
    .pattern      (type_pattern),
    .intra        (type_intra),
    .valid        (type_valid)
  );

  mpeg2_cbp_vlc u_cbp (
    .code    (bits[31:23]),
    .room    (room[9:1]),
    .length  (cbp_length),
    .fits    (cbp_fits),
    .pattern (cbp_pattern),
    .valid   (cbp_valid)
  );

  // Put block 0 at bit 0 of the pattern
  logic [5:0] cbp_blocks;

  assign cbp_blocks = {cbp_pattern[0], cbp_pattern[1], cbp_pattern[2], cbp_pattern[3], cbp_pattern[4], cbp_pattern[5]};

  mpeg2_motion_vlc u_motion (
    .code    (bits[31:21]),
    .room    (room[11:1]),
    .length  (motion_length),
    .fits    (motion_fits),
    .nonzero (motion_nonzero),
    .valid   (motion_valid)
  );

  // Select the macroblock flags and motion parameters of this cycle
  // In S_MB_TYPE and S_MB_MODES the values come from the codeword itself.
  logic       now_quant;
  logic       now_forward;
  logic       now_backward;
  logic       now_pattern;
  logic       now_intra;
  logic [2:0] now_motion;
  logic       modes_motion;
  logic       modes_dct;

  always_comb begin
    now_quant = quant_q;
    now_forward = forward_q;
    now_backward = backward_q;
    now_pattern = pattern_q;
    now_intra = intra_q;
    now_motion = {mv_count2_q, mv_select_q, mv_dmv_q};
    if (state_q == S_MB_TYPE) begin
      now_quant = type_quant;
      now_forward = type_forward;
      now_backward = type_backward;
      now_pattern = type_pattern;
      now_intra = type_intra;
      now_motion = {1'b0, field_pic_q, 1'b0};
    end else if (state_q == S_MB_MODES && modes_motion_q) begin
      now_motion = motion_params(field_pic_q, bits[31:30]);
    end
  end

  assign modes_motion = (type_forward || type_backward) && (field_pic_q || !frame_pred_frame_dct_q);
  assign modes_dct = !field_pic_q && !frame_pred_frame_dct_q && (type_intra || type_pattern);

  // Find what follows each part of the macroblock
  logic   forward_vectors;
  state_t first_vector_state;
  state_t after_vectors;
  state_t after_quant;
  state_t after_modes;
  state_t after_type;
  state_t vector_done;
  logic   vector_done_last;
  logic   after_vectors_last;
  logic   after_quant_last;
  logic   after_modes_last;

  assign forward_vectors = now_forward || (now_intra && concealment_q);

  always_comb begin
    if (now_motion[1]) begin
      first_vector_state = S_MV_SELECT;
    end else begin
      first_vector_state = S_MV_CODE;
    end

    after_vectors_last = 1'b0;
    if (now_intra && concealment_q) begin
      after_vectors = S_MB_MARKER;
    end else if (now_pattern) begin
      after_vectors = S_MB_CBP;
    end else if (now_intra) begin
      after_vectors = S_BLOCK;
    end else begin
      after_vectors = S_MB_ADDR;
      after_vectors_last = 1'b1;
    end

    after_quant_last = 1'b0;
    if (forward_vectors || now_backward) begin
      after_quant = first_vector_state;
    end else begin
      after_quant = after_vectors;
      after_quant_last = after_vectors_last;
    end

    after_modes_last = 1'b0;
    if (now_quant) begin
      after_modes = S_MB_QUANT;
    end else begin
      after_modes = after_quant;
      after_modes_last = after_quant_last;
    end

    if (modes_motion || modes_dct) begin
      after_type = S_MB_MODES;
    end else begin
      after_type = after_modes;
    end

    vector_done_last = 1'b0;
    if (!mv_r_q && mv_count2_q) begin
      vector_done = S_MV_SELECT;
    end else if (!mv_s_q && backward_q && mv_select_q) begin
      vector_done = S_MV_SELECT;
    end else if (!mv_s_q && backward_q) begin
      vector_done = S_MV_CODE;
    end else begin
      vector_done = after_vectors;
      vector_done_last = after_vectors_last;
    end
  end

  // Find what follows a motion vector component
  logic [3:0] r_size;
  state_t     after_component;
  logic       after_component_last;

  assign r_size = r_size_q[{mv_s_q, mv_t_q}];

  always_comb begin
    after_component_last = 1'b0;
    if (mv_dmv_q) begin
      after_component = S_MV_DMV;
    end else if (!mv_t_q) begin
      after_component = S_MV_CODE;
    end else begin
      after_component = vector_done;
      after_component_last = vector_done_last;
    end
  end

  // Check the picture coding extension's f_code values
  logic       f_code_fail;
  logic [3:0] f_code [4];
  logic       f_code_used [4];
  logic [3:0] f_code_bad;

  assign f_code[0] = bits[31:28];
  assign f_code[1] = bits[27:24];
  assign f_code[2] = bits[23:20];
  assign f_code[3] = bits[19:16];
  assign f_code_used[0] = picture_type_q == PIC_P || picture_type_q == PIC_B;
  assign f_code_used[1] = picture_type_q == PIC_P || picture_type_q == PIC_B;
  assign f_code_used[2] = picture_type_q == PIC_B;
  assign f_code_used[3] = picture_type_q == PIC_B;
  assign f_code_fail = f_code_bad != '0;

  // f_code[s][t] is f_code[2s+t]
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      f_code_bad[i] = f_code[i] == 4'd0 || (f_code[i] >= 4'd10 && f_code[i] <= 4'd14) ||
                      (f_code[i] == 4'd15 && f_code_used[i]);
    end
  end

  // Decode the codeword of the current kind
  // need is the codeword length, or the length at which a mismatch is known, so
  // that a mismatch is only decided on bits that are in the window. When the
  // segment ends inside a codeword of several fields, element and short_code
  // name the field where it ends, or an earlier complete field that fails its check.
  logic       decoding;
  logic [5:0] need;
  logic       fits;
  logic       match;
  logic [7:0] element;
  logic [7:0] short_code;
  logic       mb_boundary;
  logic       zero_run;
  logic       check_fail;
  logic [7:0] check_code;
  logic [7:0] check_element;
  state_t     next_state;
  logic       mb_last;
  assign mb_boundary = state_q == S_MB_ADDR && !mb_escaped_q;
  assign zero_run = win_data[63:41] == '0;

  always_comb begin
    decoding = 1'b1;
    need = 6'd1;
    fits = room[1];
    match = 1'b1;
    element = EL_M2_SEQUENCE_HEADER;
    short_code = EV_SYNTAX_TRUNCATED;
    check_fail = 1'b0;
    check_code = EV_SYNTAX_RANGE;
    check_element = EL_M2_SEQUENCE_HEADER;
    next_state = S_START;
    mb_last = 1'b0;
    case (state_q)
      S_START: begin
        decoding = win_first;
        need = (bits[31:24] == SC_EXTENSION) ? 6'd12 : 6'd8;
        fits = (bits[31:24] == SC_EXTENSION) ? room[12] : room[8];
        element = EL_M2_EXTENSION;
        if (bits[31:24] == SC_PICTURE) begin
          next_state = S_PIC_READ;
        end else if (bits[31:24] <= SC_SLICE_MAX) begin
          next_state = S_SLICE_CHECK;
        end else if (bits[31:24] == SC_SEQUENCE) begin
          next_state = S_SEQ_SIZE;
        end else if (bits[31:24] == SC_EXTENSION && bits[23:20] == EXT_SEQUENCE) begin
          next_state = S_SEQ_EXT_PROFILE;
        end else if (bits[31:24] == SC_EXTENSION && bits[23:20] == EXT_PICTURE) begin
          next_state = S_PIC_EXT_FLAGS;
        end
      end

      S_SEQ_SIZE: begin
        need = 6'd32;
        fits = room[32];
        next_state = S_SEQ_RATE;
        check_fail = 1'b1;
        if (bits[31:20] == '0) begin
          check_element = EL_M2_HORIZONTAL_SIZE;
        end else if (bits[19:8] == '0) begin
          check_element = EL_M2_VERTICAL_SIZE;
        end else if (bits[7:4] == 4'd0 || bits[7:4] > 4'd4) begin
          check_element = EL_M2_ASPECT_RATIO;
        end else if (bits[3:0] == 4'd0 || bits[3:0] > 4'd8) begin
          check_element = EL_M2_FRAME_RATE_CODE;
        end else begin
          check_fail = 1'b0;
        end
        if (!room[12]) begin
          element = EL_M2_HORIZONTAL_SIZE;
        end else if (bits[31:20] == '0) begin
          short_code = EV_SYNTAX_RANGE;
          element = EL_M2_HORIZONTAL_SIZE;
        end else if (!room[24]) begin
          element = EL_M2_VERTICAL_SIZE;
        end else if (bits[19:8] == '0) begin
          short_code = EV_SYNTAX_RANGE;
          element = EL_M2_VERTICAL_SIZE;
        end else if (!room[28]) begin
          element = EL_M2_ASPECT_RATIO;
        end else if (bits[7:4] == 4'd0 || bits[7:4] > 4'd4) begin
          short_code = EV_SYNTAX_RANGE;
          element = EL_M2_ASPECT_RATIO;
        end else begin
          element = EL_M2_FRAME_RATE_CODE;
        end
      end

      S_SEQ_RATE: begin
        need = 6'd30;
        fits = room[30];
        next_state = S_SEQ_LOAD;
        check_fail = !bits[13];
        check_code = EV_SYNTAX_MARKER;
        check_element = EL_M2_MARKER_BIT;
        if (room[18] && !room[19]) begin
          element = EL_M2_MARKER_BIT;
        end else if (room[19] && !bits[13]) begin
          short_code = EV_SYNTAX_MARKER;
          element = EL_M2_MARKER_BIT;
        end
      end

      S_SEQ_LOAD: begin
        if (bits[31]) begin
          next_state = S_SEQ_MATRIX;
        end else if (!load_second_q) begin
          next_state = S_SEQ_LOAD;
        end
      end

      S_SEQ_MATRIX: begin
        need = 6'd32;
        fits = room[32];
        if (matrix_count_q != 4'd15) begin
          next_state = S_SEQ_MATRIX;
        end else if (!load_second_q) begin
          next_state = S_SEQ_LOAD;
        end
      end

      S_SEQ_EXT_PROFILE: begin
        need = 6'd28;
        fits = room[28];
        element = EL_M2_EXTENSION;
        if (!room[8]) begin
          element = EL_M2_PROFILE_AND_LEVEL;
        end else if (room[9] && !room[11]) begin
          element = EL_M2_CHROMA_FORMAT;
        end else if (room[27] && !room[28]) begin
          element = EL_M2_MARKER_BIT;
        end
        next_state = S_SEQ_EXT_VBV;
        check_fail = !bits[4];
        check_code = EV_SYNTAX_MARKER;
        check_element = EL_M2_MARKER_BIT;
      end

      S_SEQ_EXT_VBV: begin
        need = 6'd16;
        fits = room[16];
        element = EL_M2_EXTENSION;
      end

      S_PIC_READ: begin
        decoding = 1'b0;
      end

      S_PIC_TYPE: begin
        need = 6'd29;
        fits = room[29];
        element = EL_NONE;
        next_state = (bits[21:19] == 3'(PIC_I)) ? S_PIC_EXTRA : S_PIC_FCODE;
        check_fail = bits[21:19] == 3'd0 || bits[21:19] > 3'd3;
        check_element = EL_M2_PICTURE_CODING_TYPE;
        if (room[10] && !room[13]) begin
          element = EL_M2_PICTURE_CODING_TYPE;
        end else if (room[13] && check_fail) begin
          short_code = EV_SYNTAX_RANGE;
          element = EL_M2_PICTURE_CODING_TYPE;
        end
      end

      S_PIC_FCODE: begin
        need = (picture_type_q == PIC_B) ? 6'd8 : 6'd4;
        fits = (picture_type_q == PIC_B) ? room[8] : room[4];
        element = EL_NONE;
        next_state = S_PIC_EXTRA;
      end

      S_PIC_EXTRA: begin
        need = bits[31] ? 6'd9 : 6'd1;
        fits = bits[31] ? room[9] : room[1];
        element = EL_NONE;
        next_state = bits[31] ? S_PIC_EXTRA : S_START;
      end

      S_PIC_EXT_FLAGS: begin
        need = 6'd30;
        fits = room[30];
        next_state = bits[2] ? S_PIC_EXT_COMPOSITE : S_START;
        check_fail = 1'b1;
        if (f_code_fail) begin
          check_element = EL_M2_F_CODE;
        end else if (bits[13:12] == 2'd0) begin
          check_element = EL_M2_PICTURE_STRUCTURE;
        end else begin
          check_fail = 1'b0;
        end
        element = EL_M2_F_CODE;
        if ((room[4] && f_code_bad[0]) || (room[8] && f_code_bad[1]) || (room[12] && f_code_bad[2])) begin
          short_code = EV_SYNTAX_RANGE;
        end else if (!room[16]) begin
          element = EL_M2_F_CODE;
        end else if (f_code_bad[3]) begin
          short_code = EV_SYNTAX_RANGE;
        end else if (!room[18]) begin
          element = EL_M2_EXTENSION;
        end else if (!room[20]) begin
          element = EL_M2_PICTURE_STRUCTURE;
        end else if (bits[13:12] == 2'd0) begin
          short_code = EV_SYNTAX_RANGE;
          element = EL_M2_PICTURE_STRUCTURE;
        end else begin
          element = EL_M2_EXTENSION;
        end
      end

      S_PIC_EXT_COMPOSITE: begin
        need = 6'd20;
        fits = room[20];
        element = EL_M2_EXTENSION;
      end

      S_SLICE_CHECK: begin
        decoding = 1'b0;
      end

      S_SLICE_QUANT: begin
        need = bits[26] ? 6'd14 : 6'd6;
        fits = bits[26] ? room[14] : room[6];
        element = EL_M2_QUANTISER_SCALE_CODE;
        next_state = bits[26] ? S_SLICE_EXTRA : S_MB_ADDR;
        check_fail = bits[31:27] == 5'd0;
        check_element = EL_M2_QUANTISER_SCALE_CODE;
        if (room[5] && check_fail) begin
          short_code = EV_SYNTAX_RANGE;
        end else if (room[5]) begin
          element = EL_NONE;
        end
      end

      S_SLICE_EXTRA: begin
        need = bits[31] ? 6'd9 : 6'd1;
        fits = bits[31] ? room[9] : room[1];
        element = EL_NONE;
        next_state = bits[31] ? S_SLICE_EXTRA : S_MB_ADDR;
      end

      S_MB_ADDR: begin
        need = {2'd0, address_length};
        fits = address_fits;
        match = address_valid;
        element = first_mb_q ? EL_M2_MB_ADDRESS_INCREMENT : EL_M2_SLICE_END;
        next_state = address_escape ? S_MB_ADDR : S_MB_TYPE;
        decoding = !(mb_boundary && !first_mb_q && zero_run && !room[23] && !win_end);
      end

      S_MB_TYPE: begin
        need = {3'd0, type_length};
        fits = type_fits;
        match = type_valid;
        element = EL_M2_MACROBLOCK_TYPE;
        next_state = after_type;
      end

      S_MB_MODES: begin
        need = {4'd0, modes_motion_q, 1'b0} + {5'd0, modes_dct_q};
        fits = room[need];
        element = EL_NONE;
        next_state = after_modes;
        mb_last = after_modes_last;
      end

      S_MB_QUANT: begin
        need = 6'd5;
        fits = room[5];
        element = EL_M2_QUANTISER_SCALE_CODE;
        next_state = after_quant;
        mb_last = after_quant_last;
        check_fail = bits[31:27] == 5'd0;
        check_element = EL_M2_QUANTISER_SCALE_CODE;
      end

      S_MV_SELECT: begin
        element = EL_NONE;
        next_state = S_MV_CODE;
      end

      S_MV_CODE: begin
        need = {2'd0, motion_length};
        fits = motion_fits;
        match = motion_valid;
        element = EL_M2_MOTION_CODE;
        if (motion_nonzero && r_size != 4'd0) begin
          next_state = S_MV_RESIDUAL;
        end else begin
          next_state = after_component;
          mb_last = after_component_last;
        end
      end

      S_MV_RESIDUAL: begin
        need = {2'd0, r_size};
        fits = room[r_size];
        element = EL_NONE;
        next_state = after_component;
        mb_last = after_component_last;
      end

      S_MV_DMV: begin
        need = bits[31] ? 6'd2 : 6'd1;
        fits = bits[31] ? room[2] : room[1];
        element = EL_M2_DMVECTOR;
        if (!mv_t_q) begin
          next_state = S_MV_CODE;
        end else begin
          next_state = vector_done;
          mb_last = vector_done_last;
        end
      end

      S_MB_MARKER: begin
        element = EL_M2_MARKER_BIT;
        next_state = now_pattern ? S_MB_CBP : S_BLOCK;
        check_fail = !bits[31];
        check_code = EV_SYNTAX_MARKER;
        check_element = EL_M2_MARKER_BIT;
      end

      S_MB_CBP: begin
        need = {2'd0, cbp_length};
        fits = cbp_fits;
        match = cbp_valid;
        element = EL_M2_CODED_BLOCK_PATTERN;
        next_state = (cbp_pattern != '0) ? S_BLOCK : S_MB_ADDR;
        mb_last = cbp_pattern == '0;
      end

      default: begin
        decoding = 1'b0;
      end
    endcase
  end

  // Mark the end of a motion vector component
  logic component_end;

  assign component_end = (state_q == S_MV_CODE || state_q == S_MV_RESIDUAL || state_q == S_MV_DMV) &&
                         next_state != S_MV_RESIDUAL && next_state != S_MV_DMV;

  // Qualify the codeword against the window
  logic slice_end;
  logic addr_fail;
  logic good;
  logic truncated;
  logic no_match;
  logic consume;

  // Take 23 zero bits, or the zero end of the segment, as the end of the slice
  // After the first macroblock any fault of the address increment is reported as slice end.
  assign slice_end = mb_boundary && !first_mb_q && (segment_gone || (zero_run && (room[23] || win_end)));
  assign addr_fail = state_q == S_MB_TYPE && mb_addr_q >= pic_size_q;
  assign good = decoding && fits && match && !addr_fail && !slice_end;
  assign truncated = decoding && !fits && (win_end || segment_gone) && !slice_end;
  assign no_match = decoding && fits && !match && !slice_end;
  assign consume = go && good;

  // Gate the length in a module of its own
  // consume loads every register enable of the parser, and synthesis would
  // put the length behind that buffer tree, which the window shift then
  // waits for. The module forms its own copy of consume.
  mpeg2_length_gate u_length_gate (
    .go       (go),
    .good     (good),
    .need     (need),
    .take_len (take_len)
  );

  // Check the slice against its picture
  logic       slice_fail;
  logic [7:0] slice_code;
  logic [7:0] slice_detail;
  logic       slice_ready;
  logic       product_start;
  logic       product_busy;
  logic       product_done;
  logic [6:0] product_rows;
  logic [13:0] product;

  always_comb begin
    slice_fail = 1'b1;
    slice_code = EV_SYNTAX_RANGE;
    slice_detail = EL_M2_SLICE_VERTICAL_POS;
    if (pic_reason_q != 4'd0) begin
      slice_code = EV_UNSUPPORTED;
      slice_detail = {4'd0, pic_reason_q};
    end else if (!pic_ext_q) begin
      slice_code = EV_MISSING_PS;
      slice_detail = 8'd1;
    end else if (slice_row_q >= {1'b0, rows_q}) begin
      slice_code = EV_SYNTAX_RANGE;
    end else begin
      slice_fail = 1'b0;
    end
  end

  assign slice_ready = row_job_q && product_done;
  assign product_rows = (bits[13:12] == 2'd3) ? pic_height_q : {1'b0, pic_height_q[6:1]};

  // Multiply rows by the width for the picture size and the slice's first address
  logic       pic_ext_good;
  logic       row_job_start;
  logic [6:0] product_multiplier;

  assign pic_ext_good = consume && state_q == S_PIC_EXT_FLAGS && !check_fail;
  assign row_job_start = go && state_q == S_SLICE_CHECK && !skip_slices_q && !slice_fail && !product_busy && !row_job_q;
  assign product_start = pic_ext_good || row_job_start;
  assign product_multiplier = pic_ext_good ? product_rows : slice_row_q[6:0];

  mpeg2_mb_product u_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (product_start),
    .multiplier   (product_multiplier),
    .multiplicand (pic_width_q),
    .busy         (product_busy),
    .done         (product_done),
    .product      (product)
  );

  // Collect the fault of this cycle
  logic       fault_now;
  logic [7:0] fault_code;
  logic [7:0] fault_detail;
  logic       mb_known;

  assign mb_known = state_q == S_MB_TYPE || state_q == S_MB_MODES || state_q == S_MB_QUANT ||
                    state_q == S_MV_SELECT || state_q == S_MV_CODE || state_q == S_MV_RESIDUAL ||
                    state_q == S_MV_DMV || state_q == S_MB_MARKER || state_q == S_MB_CBP;

  always_comb begin
    fault_now = 1'b1;
    fault_code = EV_SYNTAX_TRUNCATED;
    fault_detail = element;
    if (!go) begin
      fault_now = 1'b0;
    end else if (addr_fail) begin
      fault_code = EV_SYNTAX_RANGE;
      fault_detail = EL_M2_MB_ADDRESS_INCREMENT;
    end else if (truncated) begin
      fault_code = short_code;
    end else if (no_match && state_q == S_MB_ADDR && !first_mb_q) begin
      fault_code = EV_SYNTAX_TRUNCATED;
    end else if (no_match) begin
      fault_code = EV_SYNTAX_VLC;
    end else if (good && check_fail) begin
      fault_code = check_code;
      fault_detail = check_element;
    end else if (state_q == S_SLICE_CHECK && !skip_slices_q && slice_fail) begin
      fault_code = slice_code;
      fault_detail = slice_detail;
    end else begin
      fault_now = 1'b0;
    end
  end

  // Group the states by syntax structure
  logic in_sequence;
  logic in_picture;

  assign in_sequence = state_q == S_SEQ_SIZE || state_q == S_SEQ_RATE || state_q == S_SEQ_LOAD ||
                       state_q == S_SEQ_MATRIX || state_q == S_SEQ_EXT_PROFILE || state_q == S_SEQ_EXT_VBV;
  assign in_picture = state_q == S_PIC_TYPE || state_q == S_PIC_FCODE || state_q == S_PIC_EXTRA;

  // Finish the sequence header and its extension
  logic      header_done;
  logic      seq_ext_good;
  seq_word_t header_word;
  seq_word_t seq_ext_word;
  logic [7:0] seq_ext_height;
  logic [3:0] seq_ext_reason;
  logic       seq_ext_profile_ok;
  logic       seq_ext_size_ok;
  logic [12:0] vertical_16;
  logic [12:0] vertical_32;

  assign header_done = consume && load_second_q &&
                       ((state_q == S_SEQ_LOAD && !bits[31]) || (state_q == S_SEQ_MATRIX && matrix_count_q == 4'd15));
  assign seq_ext_good = consume && state_q == S_SEQ_EXT_PROFILE && !check_fail;

  assign vertical_16 = {1'b0, seq_vertical_q} + 13'd15;
  assign vertical_32 = {1'b0, seq_vertical_q} + 13'd31;
  assign seq_ext_height = bits[23] ? vertical_16[11:4] : {vertical_32[11:5], 1'b0};
  assign seq_ext_profile_ok = !bits[31] && (bits[30:28] == 3'd4 || bits[30:28] == 3'd5);
  assign seq_ext_size_ok = !seq_wide_q && bits[20:17] == 4'd0 && seq_ext_height <= 8'd68;

  always_comb begin
    if (bits[22:21] != 2'd1) begin
      seq_ext_reason = UNS_CHROMA_FORMAT[3:0];
    end else if (!seq_ext_profile_ok) begin
      seq_ext_reason = UNS_PROFILE[3:0];
    end else if (!seq_ext_size_ok) begin
      seq_ext_reason = UNS_PICTURE_SIZE[3:0];
    end else begin
      seq_ext_reason = 4'd0;
    end
  end

  always_comb begin
    header_word = '0;
    header_word.reason = UNS_PROFILE[3:0];
    header_word.valid = 1'b1;
    header_word.progressive = 1'b1;
    header_word.mb_height = vertical_16[10:4];
    header_word.mb_width = seq_width_q;
    seq_ext_word = '0;
    seq_ext_word.reason = seq_ext_reason;
    seq_ext_word.valid = 1'b1;
    seq_ext_word.progressive = bits[23];
    seq_ext_word.mb_height = seq_ext_height[6:0];
    seq_ext_word.mb_width = seq_width_q;
  end

  // Track the macroblock bits
  // bits_q counts up to the cycle before last and last_take_q holds the last
  // cycle's length, so the counter adds registers only. The record carries the
  // bits before this cycle's codeword, and the record FIFO adds the length.
  logic [5:0]  lane_take;
  logic [16:0] bits_sum;
  logic [15:0] bits_before;

  assign lane_take = (blk_start_q || blk_busy) ? coef_take_len : take_len;
  assign bits_sum = {1'b0, bits_q} + {11'd0, last_take_q};
  assign bits_before = bits_sum[16] ? '1 : bits_sum[15:0];

  // Form the record of this cycle
  logic      block_record;
  logic      block_last;
  logic      fault_record;
  logic      slice_record;
  logic      mb_record;
  logic      record_now_valid;
  lane_rec_t record_now;

  assign block_last = state_q == S_BLOCK && blk_done && !blk_fault && pending_q == '0;
  assign block_record = active && state_q == S_BLOCK && blk_done && (blk_fault || pending_q == '0);
  assign fault_record = go && state_q == S_FAULT;
  assign slice_record = go && state_q == S_MB_TYPE && first_mb_q && !addr_fail;
  assign mb_record = consume && mb_last && !check_fail;
  assign record_now_valid = block_record || fault_record || slice_record || mb_record;

  always_comb begin
    record_now = '0;
    record_now.kind = REC_MB;
    record_now.mpeg2 = active;
    record_now.pic_count = pic_count_q;
    record_now.mb_addr = mb_addr_q[12:0];
    record_now.mb_bits = bits_before;
    record_now.max_level = mb_max_level;
    record_now.run_fault = mb_run_fault;
    if (state_q == S_BLOCK && blk_fault) begin
      record_now.kind = REC_FAULT;
      record_now.code = blk_fault_code;
      record_now.detail = {10'd0, blk_fault_element};
    end else if (state_q == S_FAULT) begin
      record_now.kind = REC_FAULT;
      record_now.code = fault_code_q;
      record_now.detail = {10'd0, fault_detail_q};
      record_now.mb_addr = fault_mb_known_q ? mb_addr_q[12:0] : MB_ADDR_NONE;
    end else if (slice_record) begin
      record_now.kind = REC_SLICE;
      record_now.new_picture = first_slice_q;
    end
  end

  // Replay a held record
  // The parser is stalled while it waits, so pic_count_q and mb_addr_q still hold its values.
  // No record is valid in an inactive module, so the shell can OR the two
  // modules' valid flags. The shell completes the block's record from blk_done
  // itself, from the armed state and the last-block flag given here.
  assign rec_valid = (hold_valid_q && active) || record_now_valid;
  assign rec_early = (hold_valid_q && active) || fault_record || slice_record || mb_record;
  assign rec_block_armed = active && state_q == S_BLOCK;
  assign rec_block_last = pending_q == '0;
  assign rec_take = hold_valid_q ? hold_take_q : lane_take;

  always_comb begin
    rec = record_now;
    if (hold_valid_q) begin
      rec.kind = hold_fault_q ? REC_FAULT : REC_MB;
      rec.mb_bits = hold_bits_q;
      rec.max_level = hold_level_q;
      rec.run_fault = hold_run_q;
      rec.code = hold_code_q;
      rec.detail = {10'd0, hold_detail_q};
      rec.new_picture = 1'b0;
    end
  end

  // Hold a block record that meets a full record FIFO
  // Only a block's last codeword can bring a record while the FIFO is full, because
  // the parser's own decode waits for rec_ready. The parser stalls until it leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (clear) begin
      hold_valid_q <= 1'b0;
    end else if (hold_valid_q) begin
      if (rec_ready) begin
        hold_valid_q <= 1'b0;
      end
    end else if (record_now_valid && !rec_ready) begin
      hold_valid_q <= 1'b1;
    end
  end

  // Load the held fields in every cycle without a held record
  // The fields are read only while hold_valid_q is set, which they load
  // beside, so their enable leaves out the block end from coef_vld.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_fault_q <= 1'b0;
      hold_bits_q <= '0;
      hold_take_q <= '0;
      hold_level_q <= '0;
      hold_run_q <= 1'b0;
      hold_code_q <= '0;
      hold_detail_q <= '0;
    end else if (!hold_valid_q) begin
      hold_fault_q <= record_now.kind == REC_FAULT;
      hold_bits_q <= record_now.mb_bits;
      hold_take_q <= lane_take;
      hold_level_q <= record_now.max_level;
      hold_run_q <= record_now.run_fault;
      hold_code_q <= record_now.code;
      hold_detail_q <= record_now.detail[7:0];
    end
  end

  // Skip the rest of a segment
  logic window_spent;

  assign window_spent = win_end && win_bits == '0;

  always_comb begin
    skip_segment = 1'b0;
    if (go && state_q == S_FAULT) begin
      skip_segment = fault_first_q || (!win_first && !window_spent);
    end else if (go && state_q == S_START && !win_first) begin
      skip_segment = seg_open_q ? !window_spent : win_bits != '0;
    end
  end

  // Advance the parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_START;
      seg_open_q <= 1'b0;
      pic_count_q <= '0;
      first_slice_q <= 1'b0;
      skip_slices_q <= 1'b1;
      pic_ext_q <= 1'b0;
      sequence_valid_q <= 1'b0;
      load_second_q <= 1'b0;
      matrix_count_q <= '0;
      seq_width_q <= '0;
      seq_wide_q <= 1'b0;
      seq_vertical_q <= '0;
      wr_pending_q <= 1'b0;
      wr_word_q <= '0;
      rd_pending_q <= 1'b0;
      rd_wait_q <= 1'b0;
      pic_width_q <= '0;
      pic_height_q <= '0;
      pic_reason_q <= '0;
      picture_type_q <= PIC_NONE;
      field_pic_q <= 1'b0;
      rows_q <= '0;
      frame_pred_frame_dct_q <= 1'b0;
      concealment_q <= 1'b0;
      intra_vlc_format_q <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        r_size_q[i] <= '0;
      end
      slice_row_q <= '0;
      row_job_q <= 1'b0;
      pic_size_q <= '0;
      expected_q <= '0;
      mb_addr_q <= '0;
      mb_escaped_q <= 1'b0;
      first_mb_q <= 1'b0;
      quant_q <= 1'b0;
      forward_q <= 1'b0;
      backward_q <= 1'b0;
      pattern_q <= 1'b0;
      intra_q <= 1'b0;
      modes_motion_q <= 1'b0;
      modes_dct_q <= 1'b0;
      mv_count2_q <= 1'b0;
      mv_select_q <= 1'b0;
      mv_dmv_q <= 1'b0;
      mv_s_q <= 1'b0;
      mv_r_q <= 1'b0;
      mv_t_q <= 1'b0;
      pending_q <= '0;
      blk_start_q <= 1'b0;
      blk_index_q <= '0;
      fault_code_q <= '0;
      fault_detail_q <= '0;
      fault_mb_known_q <= 1'b0;
      fault_first_q <= 1'b0;
      mb_start_q <= 1'b0;
      pic_start_q <= 1'b0;
      bits_q <= '0;
      last_take_q <= '0;
    end else if (clear) begin
      state_q <= S_START;
      seg_open_q <= 1'b0;
      pic_count_q <= '0;
      first_slice_q <= 1'b0;
      skip_slices_q <= 1'b1;
      pic_ext_q <= 1'b0;
      sequence_valid_q <= 1'b0;
      load_second_q <= 1'b0;
      matrix_count_q <= '0;
      seq_width_q <= '0;
      seq_wide_q <= 1'b0;
      seq_vertical_q <= '0;
      wr_pending_q <= 1'b0;
      wr_word_q <= '0;
      rd_pending_q <= 1'b0;
      rd_wait_q <= 1'b0;
      pic_width_q <= '0;
      pic_height_q <= '0;
      pic_reason_q <= '0;
      picture_type_q <= PIC_NONE;
      field_pic_q <= 1'b0;
      rows_q <= '0;
      frame_pred_frame_dct_q <= 1'b0;
      concealment_q <= 1'b0;
      intra_vlc_format_q <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        r_size_q[i] <= '0;
      end
      slice_row_q <= '0;
      row_job_q <= 1'b0;
      pic_size_q <= '0;
      expected_q <= '0;
      mb_addr_q <= '0;
      mb_escaped_q <= 1'b0;
      first_mb_q <= 1'b0;
      quant_q <= 1'b0;
      forward_q <= 1'b0;
      backward_q <= 1'b0;
      pattern_q <= 1'b0;
      intra_q <= 1'b0;
      modes_motion_q <= 1'b0;
      modes_dct_q <= 1'b0;
      mv_count2_q <= 1'b0;
      mv_select_q <= 1'b0;
      mv_dmv_q <= 1'b0;
      mv_s_q <= 1'b0;
      mv_r_q <= 1'b0;
      mv_t_q <= 1'b0;
      pending_q <= '0;
      blk_start_q <= 1'b0;
      blk_index_q <= '0;
      fault_code_q <= '0;
      fault_detail_q <= '0;
      fault_mb_known_q <= 1'b0;
      fault_first_q <= 1'b0;
      mb_start_q <= 1'b0;
      pic_start_q <= 1'b0;
      bits_q <= '0;
      last_take_q <= '0;
    end else begin
      mb_start_q <= 1'b0;
      pic_start_q <= 1'b0;
      blk_start_q <= 1'b0;

      // Count the macroblock bits from its first codeword
      last_take_q <= lane_take;
      if (state_q == S_MB_ADDR && !mb_escaped_q) begin
        bits_q <= '0;
      end else begin
        bits_q <= bits_before;
      end

      // Write the sequence word until it is granted
      if (ps_wr_gnt) begin
        wr_pending_q <= 1'b0;
      end

      // Read the sequence word back at a picture
      if (ps_rd_req && ps_rd_gnt) begin
        rd_pending_q <= 1'b0;
        rd_wait_q <= 1'b1;
      end

      // Keep the picture size when the multiplier ends its picture job
      if (product_done && !row_job_q) begin
        pic_size_q <= product;
      end

      // Take a fault to the fault state
      if (fault_now) begin
        state_q <= S_FAULT;
        fault_code_q <= fault_code;
        fault_detail_q <= fault_detail;
        fault_mb_known_q <= mb_known && !addr_fail;
        fault_first_q <= state_q == S_START;
        if (in_sequence) begin
          sequence_valid_q <= 1'b0;
          wr_pending_q <= 1'b1;
          wr_word_q <= '0;
        end
        if (in_picture || (state_q == S_SLICE_CHECK && fault_code != EV_SYNTAX_RANGE)) begin
          skip_slices_q <= 1'b1;
        end
      end else begin
        case (state_q)
          S_START: begin
            if (go && win_first) begin
              if (consume) begin
                state_q <= next_state;
                seg_open_q <= 1'b1;
                slice_row_q <= bits[31:24] - 8'd1;
                load_second_q <= 1'b0;
                matrix_count_q <= '0;
                if (bits[31:24] == SC_PICTURE) begin
                  pic_count_q <= pic_count_q + 20'd1;
                  first_slice_q <= 1'b1;
                  skip_slices_q <= 1'b0;
                  pic_ext_q <= 1'b0;
                  picture_type_q <= PIC_NONE;
                  rd_pending_q <= 1'b1;
                end
                if (bits[31:24] == SC_SEQUENCE) begin
                  sequence_valid_q <= 1'b0;
                end
              end
            end else if (go) begin
              if (skip_segment || window_spent) begin
                seg_open_q <= 1'b0;
              end
            end
          end

          S_PIC_READ: begin
            if (rd_wait_q && ps_rd_valid) begin
              rd_wait_q <= 1'b0;
              pic_width_q <= read_word.mb_width;
              pic_height_q <= read_word.mb_height;
              pic_reason_q <= read_word.reason;
              if (read_word.valid) begin
                state_q <= S_PIC_TYPE;
              end else if (read_word.unknown) begin
                state_q <= S_START;
                skip_slices_q <= 1'b1;
              end else begin
                state_q <= S_FAULT;
                fault_code_q <= EV_MISSING_PS;
                fault_detail_q <= 8'd0;
                fault_mb_known_q <= 1'b0;
                fault_first_q <= 1'b0;
                skip_slices_q <= 1'b1;
              end
            end
          end

          S_SLICE_CHECK: begin
            if (go && skip_slices_q) begin
              state_q <= S_START;
            end else if (row_job_start) begin
              row_job_q <= 1'b1;
            end else if (slice_ready) begin
              row_job_q <= 1'b0;
              state_q <= S_SLICE_QUANT;
              pic_start_q <= 1'b1;
              first_mb_q <= 1'b1;
            end
          end

          S_FAULT: begin
            if (go) begin
              state_q <= S_START;
              seg_open_q <= 1'b0;
            end
          end

          S_BLOCK: begin
            if (blk_done) begin
              if (blk_fault) begin
                state_q <= S_START;
              end else if (pending_q != '0) begin
                blk_start_q <= 1'b1;
                blk_index_q <= first_block(pending_q);
                pending_q <= pending_q & ~(6'd1 << first_block(pending_q));
              end else begin
                state_q <= S_MB_ADDR;
              end
            end
          end

          default: begin
            if (consume) begin
              state_q <= next_state;
            end
            if (go && slice_end) begin
              state_q <= S_START;
            end
          end
        endcase

        // Keep the fields of each codeword
        if (consume) begin
          case (state_q)
            S_SEQ_SIZE: begin
              seq_width_q <= 7'((13'(bits[31:20]) + 13'd15) >> 4);
              seq_wide_q <= bits[31:20] > 12'd1920;
              seq_vertical_q <= bits[19:8];
            end

            S_SEQ_LOAD: begin
              if (!bits[31]) begin
                load_second_q <= 1'b1;
              end
            end

            S_SEQ_MATRIX: begin
              matrix_count_q <= matrix_count_q + 4'd1;
              if (matrix_count_q == 4'd15) begin
                load_second_q <= 1'b1;
              end
            end

            S_PIC_TYPE: begin
              picture_type_q <= bits[20:19];
            end

            S_PIC_EXT_FLAGS: begin
              for (int i = 0; i < 4; i++) begin
                r_size_q[i] <= f_code[i] - 4'd1;
              end
              field_pic_q <= bits[13:12] != 2'd3;
              rows_q <= product_rows;
              frame_pred_frame_dct_q <= bits[10];
              concealment_q <= bits[9];
              intra_vlc_format_q <= bits[7];
              pic_ext_q <= 1'b1;
            end

            S_MB_ADDR: begin
              if (address_escape) begin
                mb_escaped_q <= 1'b1;
                if (!expected_q[13]) begin
                  expected_q <= expected_q + 14'd33;
                end
              end else begin
                mb_escaped_q <= 1'b0;
                mb_addr_q <= expected_q + {8'd0, address_increment_m1};
                mb_start_q <= 1'b1;
              end
            end

            S_MB_TYPE: begin
              expected_q <= mb_addr_q + 14'd1;
              quant_q <= type_quant;
              forward_q <= type_forward;
              backward_q <= type_backward;
              pattern_q <= type_pattern;
              intra_q <= type_intra;
              modes_motion_q <= modes_motion;
              modes_dct_q <= modes_dct;
              mv_count2_q <= now_motion[2];
              mv_select_q <= now_motion[1];
              mv_dmv_q <= now_motion[0];
              mv_s_q <= !forward_vectors;
              mv_r_q <= 1'b0;
              mv_t_q <= 1'b0;
            end

            S_MB_MODES: begin
              mv_count2_q <= now_motion[2];
              mv_select_q <= now_motion[1];
              mv_dmv_q <= now_motion[0];
            end

            S_MV_CODE,
            S_MV_RESIDUAL,
            S_MV_DMV: begin
              if (component_end && !mv_t_q) begin
                mv_t_q <= 1'b1;
              end else if (component_end && !mv_r_q && mv_count2_q) begin
                mv_r_q <= 1'b1;
                mv_t_q <= 1'b0;
              end else if (component_end) begin
                mv_s_q <= 1'b1;
                mv_r_q <= 1'b0;
                mv_t_q <= 1'b0;
              end
            end

            default: begin
            end
          endcase

          // Start the blocks
          if (next_state == S_BLOCK && !check_fail) begin
            blk_start_q <= 1'b1;
            if (state_q == S_MB_CBP) begin
              blk_index_q <= first_block(cbp_blocks);
              pending_q <= cbp_blocks & ~(6'd1 << first_block(cbp_blocks));
            end else begin
              blk_index_q <= 3'd0;
              pending_q <= 6'b111110;
            end
          end
        end

        // Set the first address of a slice
        if (slice_ready && state_q == S_SLICE_CHECK) begin
          expected_q <= {1'b0, product[12:0]};
        end
      end

      // Write the sequence word at the end of the header and of its extension
      if (header_done) begin
        sequence_valid_q <= 1'b1;
        wr_pending_q <= 1'b1;
        wr_word_q <= header_word;
      end
      if (seq_ext_good && sequence_valid_q) begin
        wr_pending_q <= 1'b1;
        wr_word_q <= seq_ext_word;
      end

      // Send one slice record, and clear the new picture flag with it
      if (slice_record) begin
        first_slice_q <= 1'b0;
        first_mb_q <= 1'b0;
      end
    end
  end

  // Drive the block call
  assign blk_start = blk_start_q;
  assign blk_kind = !active ? 4'd0 : intra_q ? BLK_M2_INTRA : BLK_M2_NON_INTRA;
  assign blk_index = {1'b0, blk_index_q};
  assign blk_cr = 1'b0;
  assign blk_coded = blk_start_q;
  assign m2_intra_vlc_format = intra_vlc_format_q;

  // Drive the macroblock context
  assign pic_start = pic_start_q;
  assign pic_width_mbs = pic_width_q;
  assign pic_mbaff = 1'b0;
  assign pic_high_profile = 1'b0;
  assign slice_first_mb = product[12:0];
  assign mb_start = mb_start_q;
  assign mb_addr = mb_addr_q[12:0];
  assign mb_field = 1'b0;
  assign mb_field_valid = 1'b0;
  assign mb_intra = intra_q;
  assign mb_pcm = 1'b0;
  assign mb_i16_no_ac = 1'b0;
  assign mb_end = block_last || mb_record;
  assign skip_start = 1'b0;
  assign skip_first = '0;
  assign skip_count = '0;

  // Drive the parameter-set store
  // A clear writes nothing. The store's sweep at each enable makes the word
  // unknown, and a switch of the standard must leave it in place. The request
  // leaves out the lane clear, which the store's own lane enable already
  // masks, so that the disable does not reach the store's arbiter through
  // this module.
  assign ps_wr_req = wr_pending_q && active;
  assign ps_wr_pic = 1'b0;
  assign ps_wr_addr = SEQUENCE_ADDRESS;
  assign ps_wr_data = wr_word_q;
  assign ps_rd_req = rd_pending_q && !wr_pending_q;
  assign ps_rd_pic = 1'b0;
  assign ps_rd_addr = SEQUENCE_ADDRESS;

endmodule

// Codeword length gate of the MPEG-2 parser

module mpeg2_length_gate (
  input  logic       go,
  input  logic       good,
  input  logic [5:0] need,
  output logic [5:0] take_len
);

  assign take_len = (go && good) ? need : 6'd0;

endmodule
