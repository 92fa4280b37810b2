// H.264 syntax parser

module h264_syntax
  import vld_pkg::*;
#(
  parameter int SPS_IDS = 32,
  parameter int PPS_IDS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_clear,
  input  logic         active,
  // bit window
  input  logic [63:0]  win_data,
  input  logic [6:0]   win_bits,
  input  logic         win_end,
  input  logic         win_first,
  // window count, zero while the window shows the next segment's first bit
  input  logic [6:0]   win_segment_bits,
  input  logic         win_empty,
  // first eleven window bits, for the short decode alone
  input  logic [10:0]  win_short,
  // first 32 window bits, for the codeword length alone
  input  logic [31:0]  win_lead,
  input  logic         win_tail_taken,
  input  logic         win_tail_dropped,
  output logic         show_tail,
  output logic [5:0]   take_len,
  output logic         skip_segment,
  // residual blocks
  output logic         blk_start,
  output logic [3:0]   blk_kind,
  output logic [3:0]   blk_index,
  output logic         blk_cr,
  output logic         blk_coded,
  output logic         m2_intra_vlc_format,
  input  logic         blk_busy,
  input  logic         blk_done,
  input  logic [4:0]   blk_total_coeff,
  input  logic         blk_fault,
  input  logic [7:0]   blk_fault_code,
  input  logic [7:0]   blk_fault_element,
  input  logic [5:0]   coef_take_len,
  // macroblock context
  output logic         pic_start,
  output logic [6:0]   pic_width_mbs,
  output logic         pic_mbaff,
  output logic         pic_high_profile,
  output logic [12:0]  slice_first_mb,
  output logic         mb_start,
  output logic [12:0]  mb_addr,
  output logic         mb_field,
  output logic         mb_field_valid,
  output logic         mb_intra,
  output logic         mb_pcm,
  output logic         mb_i16_no_ac,
  output logic         mb_end,
  output logic         skip_start,
  output logic [12:0]  skip_first,
  output logic [12:0]  skip_count,
  input  logic         skip_ready,
  input  logic         nbr_ready,
  input  logic [119:0] above_pair_field,
  input  logic [16:0]  mb_max_level,
  input  logic         mb_run_fault,
  // parameter-set store
  output logic         ps_wr_req,
  output logic         ps_wr_pic,
  output logic [6:0]   ps_wr_addr,
  output logic [31:0]  ps_wr_data,
  input  logic         ps_wr_gnt,
  output logic         ps_rd_req,
  output logic         ps_rd_pic,
  output logic [6:0]   ps_rd_addr,
  input  logic         ps_rd_gnt,
  input  logic         ps_rd_valid,
  input  logic [31:0]  ps_rd_data,
  // records
  output logic         rec_valid,
  output logic         rec_early,
  output logic         rec_block_armed,
  output lane_rec_t    rec,
  output logic [5:0]   rec_take,
  input  logic         rec_ready
);

  // parser states
  typedef enum logic [6:0] {
    S_IDLE, S_SKIP, S_FAULT, S_PS_WRITE,
    S_SPS_PROFILE, S_SPS_ID, S_SPS_CHROMA, S_SPS_SEPARATE, S_SPS_DEPTH_LUMA, S_SPS_DEPTH_CHROMA,
    S_SPS_SCALING, S_LIST_FLAG, S_DELTA_SCALE, S_SPS_FRAME_NUM, S_SPS_POC_TYPE, S_SPS_POC_LSB,
    S_SPS_DELTA_ZERO, S_SPS_OFFSET_NON_REF, S_SPS_OFFSET_FIELDS, S_SPS_CYCLE, S_SPS_OFFSET_REF,
    S_SPS_MAX_REF, S_SPS_GAPS, S_SPS_WIDTH, S_SPS_HEIGHT, S_SPS_FRAME_MBS, S_SPS_DIRECT, S_SPS_CROP,
    S_SPS_SIZE,
    S_PPS_ID, S_PPS_SPS_ID, S_PPS_ENTROPY, S_PPS_GROUPS, S_PPS_REF_L0, S_PPS_REF_L1, S_PPS_WEIGHTED,
    S_PPS_INIT_QP, S_PPS_INIT_QS, S_PPS_CHROMA_QP, S_PPS_FLAGS, S_PPS_T8X8, S_PPS_SECOND_QP,
    S_PPS_TRAIL, S_PPS_MAP_TYPE, S_PPS_MAP_FLAG, S_PPS_MAP_VALUE, S_PPS_MAP_UNITS, S_PPS_MAP_ID,
    S_SH_FIRST_MB, S_SH_TYPE, S_SH_PPS_ID, S_SH_READ, S_SH_FRAME_NUM, S_SH_FIELD, S_SH_CHECK,
    S_SH_IDR_ID, S_SH_POC_LSB, S_SH_POC_BOTTOM, S_SH_POC0, S_SH_POC1, S_SH_REDUNDANT, S_SH_DIRECT,
    S_SH_OVERRIDE, S_SH_REF_L0, S_SH_REF_L1, S_SH_MOD_FLAG, S_SH_MOD_IDC, S_SH_MOD_ARG,
    S_SH_LUMA_DENOM, S_SH_CHROMA_DENOM, S_SH_LUMA_FLAG, S_SH_LUMA_WEIGHT, S_SH_CHROMA_FLAG,
    S_SH_CHROMA_WEIGHT, S_SH_MARK_IDR, S_SH_MARK_ADAPTIVE, S_SH_MMCO, S_SH_MMCO_ARG, S_SH_QP_DELTA,
    S_SH_DEBLOCK, S_SH_ALPHA, S_SH_BETA, S_SH_DONE,
    S_MB_SKIP_RUN, S_MB_HEAD, S_MB_PCM_ALIGN, S_MB_PCM, S_MB_T8X8_INTRA, S_MB_PRED_INTRA,
    S_MB_CHROMA_PRED, S_MB_SUB_TYPE, S_MB_MV, S_MB_CBP, S_MB_T8X8, S_MB_QP_DELTA, S_MB_RESIDUAL,
    S_MB_END
  } state_t;

  // residual call list positions
  localparam logic [4:0] CALL_I16_DC = 5'd0;
  localparam logic [4:0] CALL_LUMA = 5'd1;
  localparam logic [4:0] CALL_CHROMA_DC = 5'd17;
  localparam logic [4:0] CALL_CHROMA_AC = 5'd19;
  localparam logic [4:0] CALL_LAST = 5'd26;

  // detail of a missing sequence parameter set
  localparam logic [17:0] MISSING_SPS_BASE = 18'd131072;

  // Keep the state register out of FSM extraction
  // Yosys would rebuild the next-state logic as one product term per
  // transition, which cost about 8,000 um2 per lane over the case statement.
  (* fsm_encoding = "none" *)
  state_t      state;
  state_t      next_state;
  logic        clear;

  // NAL unit
  logic [1:0]  nal_ref_idc;
  logic        nal_idr;
  logic        partition_a;
  logic [2:0]  bit_pos;

  // parameter-set words under construction or read back
  logic [31:0] sps_word0;
  logic [31:0] sps_word1;
  logic [31:0] pps_word;
  logic [6:0]  ps_id;
  logic        ps_id_read;
  logic        ps_is_pic;
  logic        ps_invalidate;
  logic        ps_word_index;
  // The store's grant comes from the shared arbiter late in the cycle, so the
  // last word's grant is registered, and the parser leaves S_PS_WRITE from the
  // cycle after it, with no request in that cycle.
  logic        ps_written;

  // sequence parameter set under construction
  logic        sps_high_fields;
  logic [1:0]  sps_chroma_format;
  logic [6:0]  sps_height_map;
  logic        sps_width_big;
  logic        sps_height_big;
  logic [7:0]  loop_count;
  logic [12:0] mul_a;
  logic [6:0]  mul_b;
  logic [12:0] mul_product;

  // slice group map and the 4:4:4 mark of each stored SPS
  logic [2:0]  slice_groups;
  logic [31:0] map_count;
  logic [31:0] sps_444;

  // scaling lists
  logic [3:0]  list_index;
  logic [3:0]  list_total;
  logic [6:0]  list_pos;
  logic [7:0]  last_scale;
  logic [7:0]  next_scale;

  // slice header
  logic [13:0] first_mb;
  logic        first_mb_big;
  logic [1:0]  slice_kind;
  logic        field_pic;
  logic [4:0]  num_ref_l0;
  logic [4:0]  num_ref_l1;
  logic        list_sel;
  logic [4:0]  weight_index;
  logic [1:0]  weight_part;
  logic [1:0]  mmco_args;
  logic [2:0]  read_phase;
  logic        skip_picture;
  logic [19:0] pic_count;
  logic        mbaff;

  // slice data
  logic [12:0] curr_mb;
  logic [12:0] mbs_left;
  logic [13:0] skip_limit;
  logic        check_more;
  logic        head_field;
  logic        mb_started;
  logic        pair_field;
  logic        left_field;
  logic [6:0]  pair_col;
  logic [12:0] col_pending;
  logic [12:0] col_add;

  // macroblock
  logic        mb_is_intra;
  logic        mb_is_nxn;
  logic        mb_is_i16;
  logic        mb_direct16;
  logic        mb_no_ref0;
  logic [5:0]  mb_cbp;
  logic        no_sub_below_8x8;
  logic [4:0]  item_count;
  logic [6:0]  pcm_count;
  logic [15:0] slot_mask;
  logic [7:0]  sub_parts;
  logic [1:0]  sub_index;
  logic        comp_index;
  logic [15:0] mb_bits_sum;

  // residual calls
  logic [4:0]  call;
  logic        call_busy;
  logic [4:0]  record_call;
  logic        record_call_valid;

  // faults
  logic [7:0]  fault_code;
  logic [17:0] fault_detail;
  logic [12:0] fault_mb;

  // idle state, registered apart
  logic        state_idle;

  // note of a read into shown zeros
  logic [7:0]  taken_element;
  logic [12:0] taken_mb;
  logic        cut_noted;
  logic        cut_dropped;
  logic [7:0]  cut_element;
  logic [12:0] cut_mb;

  // view of the window
  // A first bit outside the idle state belongs to the next segment, so the current one has ended.
  // The count outside the idle state comes from the shell's register that is zero at a first bit,
  // so the codeword length waits for no gate on the first-bit flag.
  logic        segment_over;
  logic [6:0]  bits_avail;
  logic        seg_end;
  logic [31:0] head;
  logic        tail_only;
  logic        more_known;
  logic        more_data;

  always_comb begin
    segment_over = win_first && !state_idle;
    bits_avail = state_idle ? win_bits : win_segment_bits;
    seg_end = segment_over || win_end;
    head = win_data[63:32];
    tail_only = !segment_over && win_data[63] && win_data[62:0] == 63'd0;
    // Wait on an empty window too, because its stop bit may still be on the way
    more_known = (!tail_only && !win_empty) || seg_end;
    more_data = !tail_only;
  end

  // parameter-set fields as stored
  logic        sps_valid;
  logic        sps_unknown;
  logic [3:0]  sps_reason;
  logic [3:0]  sps_log2_frame_num;
  logic [1:0]  sps_poc_type;
  logic [3:0]  sps_log2_poc_lsb;
  logic        sps_delta_zero;
  logic        sps_frame_mbs_only;
  logic        sps_mbaff;
  logic        sps_direct_8x8;
  logic        sps_high_profile;
  logic [6:0]  sps_width_m1;
  logic [12:0] sps_frame_size;
  logic        pps_valid;
  logic        pps_unknown;
  logic [1:0]  pps_reason;
  logic [4:0]  pps_sps_id;
  logic        pps_bottom_present;
  logic [4:0]  pps_ref_l0;
  logic [4:0]  pps_ref_l1;
  logic        pps_weighted;
  logic [1:0]  pps_bipred;
  logic [5:0]  pps_init_qp;
  logic        pps_deblock_present;
  logic        pps_redundant_present;
  logic        pps_t8x8;

  always_comb begin
    sps_valid = sps_word0[31];
    sps_unknown = sps_word0[30];
    sps_reason = sps_word0[30:27];
    sps_log2_frame_num = sps_word0[26:23];
    sps_poc_type = sps_word0[22:21];
    sps_log2_poc_lsb = sps_word0[20:17];
    sps_delta_zero = sps_word0[16];
    sps_frame_mbs_only = sps_word0[15];
    sps_mbaff = sps_word0[14];
    sps_direct_8x8 = sps_word0[13];
    sps_high_profile = sps_word0[12];
    sps_width_m1 = sps_word1[19:13];
    sps_frame_size = sps_word1[12:0];
    pps_valid = pps_word[31];
    pps_unknown = pps_word[30];
    pps_reason = pps_word[30:29];
    pps_sps_id = pps_word[28:24];
    pps_bottom_present = pps_word[23];
    pps_ref_l0 = pps_word[22:18];
    pps_ref_l1 = pps_word[17:13];
    pps_weighted = pps_word[12];
    pps_bipred = pps_word[11:10];
    pps_init_qp = pps_word[9:4];
    pps_deblock_present = pps_word[3];
    pps_redundant_present = pps_word[2];
    pps_t8x8 = pps_word[1];
  end

  // picture size and first address of the slice
  logic        slice_mbaff;
  logic [12:0] slice_size;
  logic [12:0] first_addr;

  always_comb begin
    slice_mbaff = sps_mbaff && !field_pic;
    slice_size = field_pic ? {1'b0, sps_frame_size[12:1]} : sps_frame_size;
    first_addr = 13'(first_mb) << slice_mbaff;
  end

  // slice kinds
  logic slice_p;
  logic slice_b;
  logic slice_i;

  always_comb begin
    slice_p = slice_kind == 2'd0;
    slice_b = slice_kind == 2'd1;
    slice_i = slice_kind == 2'd2;
  end

  // reference index ranges
  // A field macroblock of an MBAFF frame addresses twice the active count.
  logic       field_differs;
  logic [5:0] ref_range_l0;
  logic [5:0] ref_range_l1;

  always_comb begin
    field_differs = mbaff && pair_field;
    ref_range_l0 = field_differs ? {num_ref_l0, 1'b1} : {1'b0, num_ref_l0};
    ref_range_l1 = field_differs ? {num_ref_l1, 1'b1} : {1'b0, num_ref_l1};
  end

  // motion slot in work
  // The slot register loads the lowest set bit of each new slot mask beside
  // the mask, and the te() flag of that slot loads beside it, so the te()
  // format reads one register and no priority search.
  logic [3:0] slot;
  logic [3:0] slot_next;
  logic       slot_ref;
  logic       slot_list;
  logic [1:0] slot_part;
  logic       slot_te_bit;
  logic       slot_last_item;
  logic [1:0] slot_parts;

  function automatic logic [3:0] lowest_slot(input logic [15:0] mask);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  always_comb begin
    slot_ref = !slot[3];
    slot_list = slot[2];
    slot_part = slot[1:0];
    case (slot_part)
      2'd0: slot_parts = sub_parts[1:0];
      2'd1: slot_parts = sub_parts[3:2];
      2'd2: slot_parts = sub_parts[5:4];
      default: slot_parts = sub_parts[7:6];
    endcase
    slot_last_item = slot_ref || (comp_index && sub_index == slot_parts);
  end

  // codeword format of each state
  // The format register holds the format of the state register, so the
  // length and value decode start from it and not from a state decode. A
  // state whose format depends on other registers sets a flag, and the
  // format is completed from those registers in the cycle.
  typedef struct packed {
    logic       ue;
    logic [5:0] fixed;
    logic [5:0] fixed_one;
    logic       by_head;
    logic       frame_num;
    logic       poc_lsb;
    logic       mb_head;
    logic       mb_mv;
    logic       pcm_align;
    logic       want_always;
    logic       want_idle;
    logic       want_scale;
    logic       want_offset;
    logic       want_t8x8;
    logic       want_head;
    logic       may_record;
  } format_t;

  function automatic format_t codeword_format(input state_t target);
    format_t format;
    format = '0;
    case (target)
      S_IDLE: begin
        format.fixed = 6'd8;
      end
      S_SPS_PROFILE: begin
        format.fixed = 6'd24;
      end
      S_SPS_ID: begin
        format.ue = 1'b1;
      end
      S_SPS_CHROMA: begin
        format.ue = 1'b1;
      end
      S_SPS_SEPARATE: begin
        format.fixed = 6'd1;
      end
      S_SPS_DEPTH_LUMA, S_SPS_DEPTH_CHROMA: begin
        format.ue = 1'b1;
      end
      S_SPS_SCALING: begin
        format.fixed = 6'd2;
      end
      S_LIST_FLAG: begin
        format.fixed = 6'd1;
      end
      S_DELTA_SCALE: begin
        format.ue = 1'b1;
      end
      S_SPS_FRAME_NUM: begin
        format.ue = 1'b1;
      end
      S_SPS_POC_TYPE, S_SPS_OFFSET_NON_REF, S_SPS_OFFSET_FIELDS: begin
        format.ue = 1'b1;
      end
      S_SPS_DELTA_ZERO: begin
        format.fixed = 6'd1;
      end
      S_SPS_POC_LSB: begin
        format.ue = 1'b1;
      end
      S_SPS_CYCLE, S_SPS_OFFSET_REF: begin
        format.ue = 1'b1;
      end
      S_SPS_MAX_REF: begin
        format.ue = 1'b1;
      end
      S_SPS_GAPS: begin
        format.fixed = 6'd1;
      end
      S_SPS_WIDTH: begin
        format.ue = 1'b1;
      end
      S_SPS_HEIGHT, S_SPS_CROP: begin
        format.ue = 1'b1;
      end
      S_SPS_FRAME_MBS: begin
        format.fixed = 6'd2;
        format.fixed_one = 6'd1;
        format.by_head = 1'b1;
      end
      S_SPS_DIRECT: begin
        format.fixed = 6'd2;
      end
      S_PPS_ID: begin
        format.ue = 1'b1;
      end
      S_PPS_SPS_ID: begin
        format.ue = 1'b1;
      end
      S_PPS_ENTROPY: begin
        format.fixed = 6'd2;
      end
      S_PPS_GROUPS: begin
        format.ue = 1'b1;
      end
      S_PPS_REF_L0, S_PPS_REF_L1: begin
        format.ue = 1'b1;
      end
      S_PPS_WEIGHTED: begin
        format.fixed = 6'd3;
      end
      S_PPS_INIT_QP: begin
        format.ue = 1'b1;
      end
      S_PPS_INIT_QS: begin
        format.ue = 1'b1;
      end
      S_PPS_CHROMA_QP: begin
        format.ue = 1'b1;
      end
      S_PPS_FLAGS: begin
        format.fixed = 6'd3;
      end
      S_PPS_T8X8: begin
        format.fixed = 6'd2;
      end
      S_PPS_SECOND_QP: begin
        format.ue = 1'b1;
      end
      S_PPS_MAP_TYPE, S_PPS_MAP_VALUE, S_PPS_MAP_UNITS: begin
        format.ue = 1'b1;
      end
      S_PPS_MAP_FLAG: begin
        format.fixed = 6'd1;
      end
      S_PPS_MAP_ID: begin
        format.fixed = slice_groups[2] ? 6'd3 : slice_groups[1] ? 6'd2 : 6'd1;
      end
      S_SH_FIRST_MB: begin
        format.ue = 1'b1;
      end
      S_SH_TYPE: begin
        format.ue = 1'b1;
      end
      S_SH_PPS_ID: begin
        format.ue = 1'b1;
      end
      S_SH_FRAME_NUM: begin
        format.frame_num = 1'b1;
      end
      S_SH_FIELD: begin
        format.fixed = 6'd1;
        format.fixed_one = 6'd2;
        format.by_head = 1'b1;
      end
      S_SH_IDR_ID: begin
        format.ue = 1'b1;
      end
      S_SH_POC_LSB: begin
        format.poc_lsb = 1'b1;
      end
      S_SH_POC_BOTTOM, S_SH_POC0, S_SH_POC1, S_SH_REDUNDANT: begin
        format.ue = 1'b1;
      end
      S_SH_DIRECT, S_SH_OVERRIDE: begin
        format.fixed = 6'd1;
      end
      S_SH_REF_L0, S_SH_REF_L1: begin
        format.ue = 1'b1;
      end
      S_SH_MOD_FLAG: begin
        format.fixed = 6'd1;
      end
      S_SH_MOD_IDC, S_SH_MOD_ARG: begin
        format.ue = 1'b1;
      end
      S_SH_LUMA_DENOM: begin
        format.ue = 1'b1;
      end
      S_SH_CHROMA_DENOM: begin
        format.ue = 1'b1;
      end
      S_SH_LUMA_FLAG, S_SH_CHROMA_FLAG: begin
        format.fixed = 6'd1;
      end
      S_SH_LUMA_WEIGHT, S_SH_CHROMA_WEIGHT: begin
        format.ue = 1'b1;
      end
      S_SH_MARK_IDR: begin
        format.fixed = 6'd2;
      end
      S_SH_MARK_ADAPTIVE: begin
        format.fixed = 6'd1;
      end
      S_SH_MMCO, S_SH_MMCO_ARG: begin
        format.ue = 1'b1;
      end
      S_SH_QP_DELTA: begin
        format.ue = 1'b1;
      end
      S_SH_DEBLOCK: begin
        format.ue = 1'b1;
      end
      S_SH_ALPHA: begin
        format.ue = 1'b1;
      end
      S_SH_BETA: begin
        format.ue = 1'b1;
      end
      S_MB_SKIP_RUN: begin
        format.ue = 1'b1;
      end
      S_MB_HEAD: begin
        format.mb_head = 1'b1;
      end
      S_MB_PCM_ALIGN: begin
        format.pcm_align = 1'b1;
      end
      S_MB_PCM: begin
        format.fixed = 6'd32;
      end
      S_MB_T8X8_INTRA: begin
        format.fixed = 6'd1;
      end
      S_MB_PRED_INTRA: begin
        format.fixed = 6'd4;
        format.fixed_one = 6'd1;
        format.by_head = 1'b1;
      end
      S_MB_CHROMA_PRED: begin
        format.ue = 1'b1;
      end
      S_MB_SUB_TYPE: begin
        format.ue = 1'b1;
      end
      S_MB_MV: begin
        format.mb_mv = 1'b1;
      end
      S_MB_CBP: begin
        format.ue = 1'b1;
      end
      S_MB_T8X8: begin
        format.fixed = 6'd1;
      end
      S_MB_QP_DELTA: begin
        format.ue = 1'b1;
      end
      default: begin
        format.ue = 1'b0;
      end
    endcase
    if (!format.by_head) begin
      format.fixed_one = format.fixed;
    end

    // Whether the state takes a codeword, and from what
    case (target)
      S_IDLE:           format.want_idle = 1'b1;
      S_SKIP, S_FAULT, S_PS_WRITE, S_SPS_SIZE, S_PPS_TRAIL, S_SH_READ, S_SH_CHECK, S_SH_DONE,
      S_MB_RESIDUAL, S_MB_END:
                        format.want_always = 1'b0;
      S_DELTA_SCALE:    format.want_scale = 1'b1;
      S_SPS_OFFSET_REF: format.want_offset = 1'b1;
      S_PPS_T8X8:       format.want_t8x8 = 1'b1;
      S_MB_SKIP_RUN, S_MB_HEAD:
                        format.want_head = 1'b1;
      S_MB_PCM_ALIGN:   format.want_always = 1'b0;
      default:          format.want_always = 1'b1;
    endcase
    format.may_record = target == S_MB_CBP || target == S_MB_PCM;
    return format;
  endfunction

  format_t    format_q;
  logic       fmt_ue;
  logic [5:0] fix_len;
  logic [5:0] fix_len_one;
  logic [5:0] fix_variable;
  logic [7:0] element;
  logic [2:0] align_len;

  // Complete the registered format
  always_comb begin
    align_len = 3'd0 - bit_pos;
    fmt_ue = format_q.ue || (format_q.mb_head && !head_field) || (format_q.mb_mv && !slot_te_bit);
    fix_variable = (format_q.mb_head && head_field ? 6'd1 : 6'd0)
                   | (format_q.mb_mv && slot_te_bit ? 6'd1 : 6'd0)
                   | (format_q.frame_num ? 6'(sps_log2_frame_num) + 6'd4 : 6'd0)
                   | (format_q.poc_lsb ? 6'(sps_log2_poc_lsb) + 6'd4 : 6'd0)
                   | (format_q.pcm_align ? 6'(align_len) : 6'd0);
    fix_len = format_q.fixed | fix_variable;
    fix_len_one = format_q.fixed_one | fix_variable;
  end

  // element id of each state, for the fault records
  always_comb begin
    element = 8'h00;
    case (state)
      S_IDLE: begin
        element = EL_FORBIDDEN_ZERO_BIT;
      end
      S_SPS_PROFILE: begin
        element = EL_PROFILE_IDC;
      end
      S_SPS_ID: begin
        element = EL_SPS_ID;
      end
      S_SPS_CHROMA: begin
        element = EL_CHROMA_FORMAT_IDC;
      end
      S_SPS_SEPARATE: begin
        element = EL_CHROMA_FORMAT_IDC;
      end
      S_SPS_DEPTH_LUMA, S_SPS_DEPTH_CHROMA: begin
        element = EL_BIT_DEPTH_MINUS8;
      end
      S_SPS_SCALING: begin
        element = EL_BIT_DEPTH_MINUS8;
      end
      S_LIST_FLAG: begin
        element = EL_DELTA_SCALE;
      end
      S_DELTA_SCALE: begin
        element = EL_DELTA_SCALE;
      end
      S_SPS_FRAME_NUM: begin
        element = EL_LOG2_MAX_FRAME_NUM;
      end
      S_SPS_POC_TYPE, S_SPS_OFFSET_NON_REF, S_SPS_OFFSET_FIELDS: begin
        element = EL_POC_TYPE;
      end
      S_SPS_DELTA_ZERO: begin
        element = EL_POC_TYPE;
      end
      S_SPS_POC_LSB: begin
        element = EL_LOG2_MAX_POC_LSB;
      end
      S_SPS_CYCLE, S_SPS_OFFSET_REF: begin
        element = EL_NUM_REF_FRAMES_IN_CYCLE;
      end
      S_SPS_MAX_REF: begin
        element = EL_MAX_NUM_REF_FRAMES;
      end
      S_SPS_GAPS: begin
        element = EL_MAX_NUM_REF_FRAMES;
      end
      S_SPS_WIDTH: begin
        element = EL_PIC_WIDTH_IN_MBS;
      end
      S_SPS_HEIGHT, S_SPS_CROP: begin
        element = EL_PIC_HEIGHT_IN_MAP_UNITS;
      end
      S_SPS_FRAME_MBS: begin
        element = EL_PIC_HEIGHT_IN_MAP_UNITS;
      end
      S_SPS_DIRECT: begin
        element = EL_PIC_HEIGHT_IN_MAP_UNITS;
      end
      S_PPS_ID: begin
        element = EL_PPS_ID;
      end
      S_PPS_SPS_ID: begin
        element = EL_PPS_SPS_ID;
      end
      S_PPS_ENTROPY: begin
        element = EL_PPS_SPS_ID;
      end
      S_PPS_GROUPS: begin
        element = EL_NUM_SLICE_GROUPS;
      end
      S_PPS_REF_L0, S_PPS_REF_L1: begin
        element = EL_NUM_REF_IDX_DEFAULT;
      end
      S_PPS_WEIGHTED: begin
        element = EL_WEIGHTED_BIPRED_IDC;
      end
      S_PPS_INIT_QP: begin
        element = EL_PIC_INIT_QP;
      end
      S_PPS_INIT_QS: begin
        element = EL_PIC_INIT_QS;
      end
      S_PPS_CHROMA_QP: begin
        element = EL_CHROMA_QP_OFFSET;
      end
      S_PPS_FLAGS: begin
        element = EL_CHROMA_QP_OFFSET;
      end
      S_PPS_T8X8: begin
        element = EL_CHROMA_QP_OFFSET;
      end
      S_PPS_SECOND_QP: begin
        element = EL_SECOND_CHROMA_QP_OFFSET;
      end
      S_PPS_TRAIL: begin
        element = EL_RBSP_TRAILING_BITS;
      end
      S_PPS_MAP_TYPE, S_PPS_MAP_VALUE, S_PPS_MAP_UNITS, S_PPS_MAP_FLAG, S_PPS_MAP_ID: begin
        element = EL_NONE;
      end
      S_SH_FIRST_MB: begin
        element = EL_FIRST_MB_IN_SLICE;
      end
      S_SH_TYPE: begin
        element = EL_SLICE_TYPE;
      end
      S_SH_PPS_ID: begin
        element = EL_SLICE_PPS_ID;
      end
      S_SH_FRAME_NUM: begin
        element = EL_SLICE_PPS_ID;
      end
      S_SH_FIELD: begin
        element = EL_SLICE_PPS_ID;
      end
      S_SH_IDR_ID: begin
        element = EL_IDR_PIC_ID;
      end
      S_SH_POC_LSB: begin
        element = EL_IDR_PIC_ID;
      end
      S_SH_POC_BOTTOM, S_SH_POC0, S_SH_POC1, S_SH_REDUNDANT: begin
        element = EL_IDR_PIC_ID;
      end
      S_SH_DIRECT, S_SH_OVERRIDE: begin
        element = EL_IDR_PIC_ID;
      end
      S_SH_REF_L0, S_SH_REF_L1: begin
        element = EL_NUM_REF_IDX_ACTIVE;
      end
      S_SH_MOD_FLAG: begin
        element = EL_NUM_REF_IDX_ACTIVE;
      end
      S_SH_MOD_IDC, S_SH_MOD_ARG: begin
        element = EL_MOD_PIC_NUMS_IDC;
      end
      S_SH_LUMA_DENOM: begin
        element = EL_LUMA_LOG2_WEIGHT_DENOM;
      end
      S_SH_CHROMA_DENOM: begin
        element = EL_CHROMA_LOG2_WEIGHT_DENOM;
      end
      S_SH_LUMA_FLAG, S_SH_CHROMA_FLAG: begin
        element = EL_WEIGHT_OFFSET;
      end
      S_SH_LUMA_WEIGHT, S_SH_CHROMA_WEIGHT: begin
        element = EL_WEIGHT_OFFSET;
      end
      S_SH_MARK_IDR: begin
        element = EL_MMCO;
      end
      S_SH_MARK_ADAPTIVE: begin
        element = EL_MMCO;
      end
      S_SH_MMCO, S_SH_MMCO_ARG: begin
        element = EL_MMCO;
      end
      S_SH_QP_DELTA: begin
        element = EL_SLICE_QP_DELTA;
      end
      S_SH_DEBLOCK: begin
        element = EL_DISABLE_DEBLOCKING_IDC;
      end
      S_SH_ALPHA: begin
        element = EL_SLICE_ALPHA_OFFSET;
      end
      S_SH_BETA: begin
        element = EL_SLICE_BETA_OFFSET;
      end
      S_MB_SKIP_RUN: begin
        element = EL_MB_SKIP_RUN;
      end
      S_MB_HEAD: begin
        element = head_field ? EL_MB_SKIP_RUN : EL_MB_TYPE;
      end
      S_MB_PCM_ALIGN: begin
        element = EL_PCM_ALIGNMENT_ZERO_BIT;
      end
      S_MB_PCM: begin
        element = EL_PCM_ALIGNMENT_ZERO_BIT;
      end
      S_MB_T8X8_INTRA: begin
        element = EL_MB_TYPE;
      end
      S_MB_PRED_INTRA: begin
        element = EL_MB_TYPE;
      end
      S_MB_CHROMA_PRED: begin
        element = EL_INTRA_CHROMA_PRED_MODE;
      end
      S_MB_SUB_TYPE: begin
        element = EL_SUB_MB_TYPE;
      end
      S_MB_MV: begin
        element = EL_REF_IDX;
      end
      S_MB_CBP: begin
        element = EL_CODED_BLOCK_PATTERN;
      end
      S_MB_T8X8: begin
        element = EL_CODED_BLOCK_PATTERN;
      end
      S_MB_QP_DELTA: begin
        element = EL_MB_QP_DELTA;
      end
      default: begin
        element = 8'h00;
      end
    endcase
  end

  // codeword length and value
  logic        second;
  logic [4:0]  second_zeros;
  logic [5:0]  zeros;
  logic [5:0]  short_code;
  logic        short_valid;
  logic [31:0] field;
  logic        long_first;
  logic [5:0]  take;
  logic        enough;
  logic        permit;
  logic        vlc_error;
  logic        code_zero;
  logic [31:0] se_mag;
  logic        se_neg;
  logic [31:0] code;

  h264_expgolomb u_expgolomb (
    .head         (win_lead),
    .fmt_ue       (fmt_ue),
    .fixed_len    (fix_len),
    .fixed_if_one (fix_len_one),
    .second       (second),
    .second_zeros (second_zeros),
    .bits_avail   (bits_avail),
    .segment_bits (win_segment_bits),
    .permit       (permit),
    .zeros        (zeros),
    .take         (take),
    .enough       (enough),
    .take_len     (take_len)
  );

  // Decode the value in a module of its own
  // Synthesis maps every module against its own worst path. The field shifter
  // and its decrement are the deepest logic of the parser, so apart from them
  // the state decode and the acceptance keep their own depth.
  h264_value u_value (
    .head         (head),
    .zeros        (zeros),
    .fmt_ue       (fmt_ue),
    .fixed_len    (fix_len),
    .fixed_if_one (fix_len_one),
    .second       (second),
    .second_zeros (second_zeros),
    .field        (field),
    .code         (code)
  );

  // Decode short codewords from the first eleven window bits
  // The decode reads those bits beside the leading-zero count and not after
  // it, and stays in this module, so that its outputs are sized for the next
  // state's many loads.
  always_comb begin
    short_valid = !second && win_short[10:5] != 6'd0;
    casez (win_short[10:5])
      6'b1?????: short_code = 6'd0;
      6'b01????: short_code = 6'd1 + 6'(win_short[8]);
      6'b001???: short_code = 6'd3 + 6'(win_short[7:6]);
      6'b0001??: short_code = 6'd7 + 6'(win_short[6:4]);
      6'b00001?: short_code = 6'd15 + 6'(win_short[5:2]);
      6'b000001: short_code = 6'd31 + 6'(win_short[4:0]);
      default:   short_code = 6'd63;
    endcase
  end

  always_comb begin
    long_first = fmt_ue && !second && zeros >= 6'd16 && zeros < 6'd32;
    vlc_error = fmt_ue && !second && zeros == 6'd32 && win_segment_bits >= 7'd32;
    code_zero = !second && head[31];
    se_mag = {1'b0, field[31:1]};
    se_neg = field[0];
  end

  // slice qp window from pic_init_qp_minus26
  logic [31:0] qp_low;
  logic [31:0] qp_high;

  always_comb begin
    qp_low = 32'(6'sd26 + $signed(pps_init_qp));
    qp_high = 32'(6'sd25 - $signed(pps_init_qp));
  end

  // range checks on short codewords
  // Limits up to 62 are checked from the short decode, beside the length.
  function automatic logic short_above(input logic [5:0] limit);
    return !short_valid || short_code > limit;
  endfunction

  function automatic logic short_se_outside(input logic [5:0] low_magnitude, input logic [5:0] high);
    return !short_valid || (short_code[0] ? short_code[5:1] >= high[4:0] : short_code[5:1] > low_magnitude[4:0]);
  endfunction

  // range checks on wide codewords, one cycle after the codeword
  typedef enum logic [3:0] {
    LATE_NONE, LATE_PPS_ID, LATE_SLICE_PPS_ID, LATE_CYCLE, LATE_IDR, LATE_WEIGHT, LATE_SLICE_QP,
    LATE_SKIP_RUN, LATE_DELTA_SCALE
  } late_t;

  late_t       late_kind;
  logic [31:0] late_field;
  logic        late_fault;
  logic        late_skip;
  logic [7:0]  late_code;
  logic [7:0]  late_element;
  logic        late_in_mb;
  logic [31:0] late_mag;
  logic        late_neg;

  always_comb begin
    late_mag = {1'b0, late_field[31:1]};
    late_neg = late_field[0];
    late_fault = 1'b0;
    late_skip = 1'b0;
    late_code = EV_SYNTAX_RANGE;
    late_element = 8'h00;
    late_in_mb = 1'b0;
    case (late_kind)
      LATE_PPS_ID: begin
        late_element = EL_PPS_ID;
        if (late_field > 32'd256) begin
          late_fault = 1'b1;
        end else if (late_field > 32'(PPS_IDS)) begin
          late_fault = 1'b1;
          late_code = EV_UNSUPPORTED;
          late_element = 8'(UNS_ID_BEYOND);
        end
      end
      LATE_SLICE_PPS_ID: begin
        late_element = EL_SLICE_PPS_ID;
        late_fault = late_field > 32'd256;
        late_skip = late_field > 32'(PPS_IDS);
      end
      LATE_CYCLE: begin
        late_element = EL_NUM_REF_FRAMES_IN_CYCLE;
        late_fault = late_field > 32'd256;
      end
      LATE_IDR: begin
        late_element = EL_IDR_PIC_ID;
        late_fault = late_field > 32'd65536;
      end
      LATE_WEIGHT: begin
        late_element = EL_WEIGHT_OFFSET;
        late_fault = late_neg ? late_mag > 32'd128 : late_mag > 32'd127;
      end
      LATE_SLICE_QP: begin
        late_element = EL_SLICE_QP_DELTA;
        late_fault = late_neg ? late_mag > qp_low : late_mag > qp_high;
      end
      LATE_SKIP_RUN: begin
        late_element = EL_MB_SKIP_RUN;
        late_in_mb = 1'b1;
        late_fault = late_field > 32'(skip_limit);
      end
      LATE_DELTA_SCALE: begin
        late_element = EL_DELTA_SCALE;
        late_fault = late_neg ? late_mag > 32'd128 : late_mag > 32'd127;
      end
      default: begin
      end
    endcase
  end

  // end of a scaling list
  logic list_finished;

  always_comb begin
    list_finished = next_scale == 8'd0 || list_pos == (list_index < 4'd6 ? 7'd16 : 7'd64);
  end

  // stall and codeword acceptance
  logic may_record;
  logic go;
  logic want;
  logic consume;
  logic done;
  logic head_ready;

  // Decide acceptance from the format register
  // The format register carries each state's acceptance rule, so neither the
  // stall nor the acceptance waits for a decode of the state.
  always_comb begin
    may_record = format_q.may_record;
    go = active && !(may_record && !rec_ready) && !late_fault && !late_skip
         && !(late_kind == LATE_SKIP_RUN && !skip_ready);
    head_ready = !check_more || (more_known && more_data && mbs_left != 13'd0);
    want = format_q.want_always
           || (format_q.want_idle && win_first)
           || (format_q.want_scale && late_kind != LATE_DELTA_SCALE && !list_finished)
           || (format_q.want_offset && loop_count != 8'd0)
           || (format_q.want_t8x8 && more_known && more_data)
           || (format_q.want_head && head_ready && late_kind != LATE_SKIP_RUN)
           || (format_q.pcm_align && align_len != 3'd0);
    permit = want && go;
    consume = permit && enough;
    done = consume && !long_first;
  end

  // macroblock attributes of the decoded codeword
  logic       type_over;
  logic       type_intra;
  logic       type_nxn;
  logic       type_i16;
  logic       type_pcm;
  logic [5:0] type_cbp;
  logic       type_direct16;
  logic       type_8x8;
  logic       type_no_ref0;
  logic       type_two;
  logic [1:0] type_lists0;
  logic [1:0] type_lists1;

  h264_mb_type u_mb_type (
    .slice_p        (slice_p),
    .slice_b        (slice_b),
    .mb_type        (short_code),
    .over_range     (type_over),
    .intra          (type_intra),
    .intra_nxn      (type_nxn),
    .intra_16x16    (type_i16),
    .pcm            (type_pcm),
    .intra_cbp      (type_cbp),
    .direct_16x16   (type_direct16),
    .eight_by_eight (type_8x8),
    .no_ref0        (type_no_ref0),
    .two_parts      (type_two),
    .part0_lists    (type_lists0),
    .part1_lists    (type_lists1)
  );

  logic       sub_over;
  logic       sub_direct;
  logic [1:0] sub_lists;
  logic [1:0] sub_parts_m1;

  h264_sub_mb_type u_sub_mb_type (
    .slice_b      (slice_b),
    .sub_type     (short_code[3:0]),
    .over_range   (sub_over),
    .direct       (sub_direct),
    .lists        (sub_lists),
    .parts_minus1 (sub_parts_m1)
  );

  logic [5:0] cbp_value;

  h264_cbp_map u_cbp_map (
    .code  (short_code),
    .intra (mb_is_intra),
    .cbp   (cbp_value)
  );

  // motion slots of a partitioned macroblock
  logic        ref_l0_present;
  logic        ref_l1_present;
  logic [15:0] type_slots;
  logic [15:0] sub_slots;

  always_comb begin
    ref_l0_present = num_ref_l0 != 5'd0 || field_differs;
    ref_l1_present = num_ref_l1 != 5'd0 || field_differs;
    type_slots = 16'd0;
    type_slots[0] = ref_l0_present && type_lists0[0];
    type_slots[1] = ref_l0_present && type_two && type_lists1[0];
    type_slots[4] = ref_l1_present && type_lists0[1];
    type_slots[5] = ref_l1_present && type_two && type_lists1[1];
    type_slots[8] = type_lists0[0];
    type_slots[9] = type_two && type_lists1[0];
    type_slots[12] = type_lists0[1];
    type_slots[13] = type_two && type_lists1[1];
    sub_slots = 16'd0;
    sub_slots[4'd0 + 4'(item_count[1:0])] = ref_l0_present && !mb_no_ref0 && !sub_direct && sub_lists[0];
    sub_slots[4'd4 + 4'(item_count[1:0])] = ref_l1_present && !sub_direct && sub_lists[1];
    sub_slots[4'd8 + 4'(item_count[1:0])] = !sub_direct && sub_lists[0];
    sub_slots[4'd12 + 4'(item_count[1:0])] = !sub_direct && sub_lists[1];
  end

  // residual call list
  logic       luma_calls;
  logic       chroma_dc_calls;
  logic [4:0] following_call;
  logic [4:0] last_coded_call;
  logic       any_coded_call;
  logic [3:0] call_kind;
  logic [3:0] call_index;
  logic       call_cr;
  logic       call_coded;

  always_comb begin
    luma_calls = !mb_is_i16 || mb_cbp[3:0] == 4'hF;
    chroma_dc_calls = mb_cbp[5:4] != 2'd0;
    if (call == CALL_I16_DC && !luma_calls) begin
      following_call = chroma_dc_calls ? CALL_CHROMA_DC : CALL_CHROMA_AC;
    end else if (call == CALL_LUMA + 5'd15 && !chroma_dc_calls) begin
      following_call = CALL_CHROMA_AC;
    end else begin
      following_call = call + 5'd1;
    end
    any_coded_call = 1'b1;
    if (mb_cbp[5]) begin
      last_coded_call = CALL_LAST;
    end else if (mb_cbp[4]) begin
      last_coded_call = CALL_CHROMA_DC + 5'd1;
    end else if (mb_is_i16) begin
      last_coded_call = mb_cbp[3:0] == 4'hF ? CALL_LUMA + 5'd15 : CALL_I16_DC;
    end else if (mb_cbp[3]) begin
      last_coded_call = CALL_LUMA + 5'd15;
    end else if (mb_cbp[2]) begin
      last_coded_call = CALL_LUMA + 5'd11;
    end else if (mb_cbp[1]) begin
      last_coded_call = CALL_LUMA + 5'd7;
    end else if (mb_cbp[0]) begin
      last_coded_call = CALL_LUMA + 5'd3;
    end else begin
      last_coded_call = CALL_LUMA;
      any_coded_call = 1'b0;
    end
    call_cr = 1'b0;
    call_index = 4'd0;
    if (call == CALL_I16_DC) begin
      call_kind = BLK_H264_I16_DC;
      call_coded = 1'b1;
    end else if (call < CALL_CHROMA_DC) begin
      call_kind = mb_is_i16 ? BLK_H264_I16_AC : BLK_H264_LUMA4X4;
      call_index = 4'(call - CALL_LUMA);
      call_coded = mb_is_i16 || mb_cbp[{1'b0, call_index[3:2]}];
    end else if (call < CALL_CHROMA_AC) begin
      call_kind = BLK_H264_CHROMA_DC;
      call_cr = call[0] == 1'b0;
      call_coded = 1'b1;
    end else begin
      call_kind = BLK_H264_CHROMA_AC;
      call_index = {2'b00, 2'(call - CALL_CHROMA_AC)};
      call_cr = call >= CALL_CHROMA_AC + 5'd4;
      call_coded = mb_cbp[5];
    end
  end

  // MBAFF field inference
  logic [12:0] pair_addr;
  logic [12:0] first_pair;
  logic        left_available;
  logic        above_available;
  logic        above_field;
  logic        inferred_field;

  always_comb begin
    pair_addr = {1'b0, curr_mb[12:1]};
    first_pair = first_mb[12:0];
    left_available = pair_col != 7'd0 && pair_addr > first_pair;
    above_available = pair_addr >= first_pair + 13'(pic_width_mbs);
    above_field = above_pair_field[pair_col];
    if (left_available) begin
      inferred_field = left_field;
    end else if (above_available) begin
      inferred_field = above_field;
    end else begin
      inferred_field = 1'b0;
    end
  end

  // record pushes in this cycle
  logic mb_record_cbp;
  logic mb_record_pcm;
  logic mb_record_block;
  logic block_record_armed;

  // Arm the block's record from registers, so that only the block end from
  // coef_vld meets it, here and in the parser shell, which completes the
  // record itself. The record is never armed in an inactive module.
  assign block_record_armed = active && state == S_MB_RESIDUAL && call_busy && record_call_valid
                              && call == record_call;

  always_comb begin
    mb_record_cbp = state == S_MB_CBP && done && short_valid && short_code <= 6'd47 && cbp_value == 6'd0;
    mb_record_pcm = state == S_MB_PCM && done && pcm_count == 7'd95;
    mb_record_block = block_record_armed && blk_done && !blk_fault;
  end

  // block start condition
  // A block starts only between calls, where no record is pushed, so the
  // record valid is left out.
  logic block_go;

  always_comb begin
    block_go = nbr_ready && rec_ready;
  end

  // transitions and checks
  logic        fault;
  logic [7:0]  fault_code_next;
  logic [17:0] fault_detail_next;
  logic        fault_in_mb;
  logic        fault_sets_picture;


  // slice header chains
  state_t after_poc;
  state_t after_redundant;
  state_t after_modification;
  state_t after_weights;
  state_t after_field;
  state_t slice_data_start;

  always_comb begin
    if (nal_ref_idc == 2'd0) begin
      after_weights = S_SH_QP_DELTA;
    end else if (nal_idr) begin
      after_weights = S_SH_MARK_IDR;
    end else begin
      after_weights = S_SH_MARK_ADAPTIVE;
    end
    if ((pps_weighted && slice_p) || (pps_bipred == 2'd1 && slice_b)) begin
      after_modification = S_SH_LUMA_DENOM;
    end else begin
      after_modification = after_weights;
    end
    if (slice_b) begin
      after_redundant = S_SH_DIRECT;
    end else if (slice_p) begin
      after_redundant = S_SH_OVERRIDE;
    end else begin
      after_redundant = after_modification;
    end
    if (pps_redundant_present) begin
      after_poc = S_SH_REDUNDANT;
    end else begin
      after_poc = after_redundant;
    end
    if (nal_idr) begin
      after_field = S_SH_IDR_ID;
    end else if (sps_poc_type == 2'd0) begin
      after_field = S_SH_POC_LSB;
    end else if (sps_poc_type == 2'd1 && !sps_delta_zero) begin
      after_field = S_SH_POC0;
    end else begin
      after_field = after_poc;
    end
    if (slice_i) begin
      slice_data_start = S_MB_HEAD;
    end else begin
      slice_data_start = S_MB_SKIP_RUN;
    end
  end

  // Decide the next state for both values of done
  // done is the parser's latest signal and most transitions wait for it. Each
  // block decides the transitions with done fixed, and done then selects one
  // outcome in front of the state, idle and format registers. Inside a block,
  // done and the results declared there are the outcome's own.
  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    localparam logic done = outcome != 0;

    state_t      next_state;
    state_t      next_state_open;
    logic        fault;
    logic [7:0]  fault_code_next;
    logic [17:0] fault_detail_next;
    logic        fault_in_mb;
    logic        fault_sets_picture;
    logic        idr_next_poc;
    logic        next_idle;
    format_t     format_next;

    task automatic raise(input logic [7:0] code_value, input logic [17:0] detail_value,
                         input logic in_mb);
      fault = 1'b1;
      fault_code_next = code_value;
      fault_detail_next = detail_value;
      fault_in_mb = in_mb;
    endtask

    task automatic raise_unsupported(input logic [17:0] reason);
      raise(EV_UNSUPPORTED, reason, 1'b0);
      fault_sets_picture = 1'b1;
    endtask

    always_comb begin
      next_state = state;
      fault = 1'b0;
      fault_code_next = 8'h00;
      fault_detail_next = 18'd0;
      fault_in_mb = 1'b0;
      fault_sets_picture = 1'b0;
      idr_next_poc = 1'b0;

      // generic codeword faults
      if (want && go && vlc_error) begin
        raise(EV_SYNTAX_VLC, 18'(element), state >= S_MB_SKIP_RUN);
      end else if (want && go && !enough && seg_end) begin
        raise(EV_SYNTAX_TRUNCATED, 18'(element), state >= S_MB_SKIP_RUN);
      end

      case (state)
        S_IDLE: begin
          if (done) begin
            if (head[31]) begin
              raise(EV_SYNTAX_MARKER, 18'(EL_FORBIDDEN_ZERO_BIT), 1'b0);
            end else begin
              case (head[28:24])
                5'd7:       next_state = S_SPS_PROFILE;
                5'd8:       next_state = S_PPS_ID;
                5'd1, 5'd2, 5'd5: next_state = S_SH_FIRST_MB;
                default:    next_state = S_SKIP;
              endcase
            end
          end
        end

        S_SKIP: begin
          if (active) begin
            next_state = S_IDLE;
          end
        end

        S_FAULT: begin
          if (rec_ready && active) begin
            next_state = state_t'(ps_invalidate ? S_PS_WRITE : S_SKIP);
          end
        end

        // The cycle after the last grant skips as S_SKIP does, so the NAL unit
        // takes as many cycles as it would with the grant decoded directly.
        S_PS_WRITE: begin
          if (ps_written && active) begin
            next_state = S_IDLE;
          end
        end

        // sequence parameter set
        S_SPS_PROFILE: begin
          if (done) begin
            next_state = S_SPS_ID;
          end
        end
        S_SPS_ID: begin
          if (done) begin
            if (short_above(6'd31)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_SPS_ID), 1'b0);
            end else if (32'(short_code) >= 32'(SPS_IDS)) begin
              raise(EV_UNSUPPORTED, UNS_ID_BEYOND, 1'b0);
            end else begin
              next_state = state_t'(sps_high_fields ? S_SPS_CHROMA : S_SPS_FRAME_NUM);
            end
          end
        end
        S_SPS_CHROMA: begin
          if (done) begin
            if (short_above(6'd3)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_CHROMA_FORMAT_IDC), 1'b0);
            end else begin
              next_state = state_t'(short_code == 6'd3 ? S_SPS_SEPARATE : S_SPS_DEPTH_LUMA);
            end
          end
        end
        S_SPS_SEPARATE: begin
          if (done) begin
            next_state = S_SPS_DEPTH_LUMA;
          end
        end
        S_SPS_DEPTH_LUMA, S_SPS_DEPTH_CHROMA: begin
          if (done) begin
            if (short_above(6'd6)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_BIT_DEPTH_MINUS8), 1'b0);
            end else begin
              next_state = state_t'(state == S_SPS_DEPTH_LUMA ? S_SPS_DEPTH_CHROMA : S_SPS_SCALING);
            end
          end
        end
        S_SPS_SCALING: begin
          if (done) begin
            next_state = state_t'(head[30] ? S_LIST_FLAG : S_SPS_FRAME_NUM);
          end
        end

        // scaling lists of either parameter set
        S_LIST_FLAG: begin
          if (done) begin
            if (head[31]) begin
              next_state = S_DELTA_SCALE;
            end else if (list_index + 4'd1 == list_total) begin
              next_state = state_t'(ps_is_pic ? S_PPS_SECOND_QP : S_SPS_FRAME_NUM);
            end
          end
        end
        S_DELTA_SCALE: begin
          if (late_kind != LATE_DELTA_SCALE && list_finished && go) begin
            if (list_index + 4'd1 == list_total) begin
              next_state = state_t'(ps_is_pic ? S_PPS_SECOND_QP : S_SPS_FRAME_NUM);
            end else begin
              next_state = S_LIST_FLAG;
            end
          end
        end

        S_SPS_FRAME_NUM: begin
          if (done) begin
            if (short_above(6'd12)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_LOG2_MAX_FRAME_NUM), 1'b0);
            end else begin
              next_state = S_SPS_POC_TYPE;
            end
          end
        end
        S_SPS_POC_TYPE: begin
          if (done) begin
            if (short_above(6'd2)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_POC_TYPE), 1'b0);
            end else if (short_code == 6'd0) begin
              next_state = S_SPS_POC_LSB;
            end else if (short_code == 6'd1) begin
              next_state = S_SPS_DELTA_ZERO;
            end else begin
              next_state = S_SPS_MAX_REF;
            end
          end
        end
        S_SPS_POC_LSB: begin
          if (done) begin
            if (short_above(6'd12)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_LOG2_MAX_POC_LSB), 1'b0);
            end else begin
              next_state = S_SPS_MAX_REF;
            end
          end
        end
        S_SPS_DELTA_ZERO: begin
          if (done) begin
            next_state = S_SPS_OFFSET_NON_REF;
          end
        end
        S_SPS_OFFSET_NON_REF: begin
          if (done) begin
            next_state = S_SPS_OFFSET_FIELDS;
          end
        end
        S_SPS_OFFSET_FIELDS: begin
          if (done) begin
            next_state = S_SPS_CYCLE;
          end
        end
        S_SPS_CYCLE: begin
          if (done) begin
            next_state = S_SPS_OFFSET_REF;
          end
        end
        S_SPS_OFFSET_REF: begin
          if (!want && go) begin
            next_state = S_SPS_MAX_REF;
          end
        end
        S_SPS_MAX_REF: begin
          if (done) begin
            if (short_above(6'd16)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_MAX_NUM_REF_FRAMES), 1'b0);
            end else begin
              next_state = S_SPS_GAPS;
            end
          end
        end
        S_SPS_GAPS: begin
          if (done) begin
            next_state = S_SPS_WIDTH;
          end
        end
        S_SPS_WIDTH: begin
          if (done) begin
            next_state = S_SPS_HEIGHT;
          end
        end
        S_SPS_HEIGHT: begin
          if (done) begin
            next_state = S_SPS_FRAME_MBS;
          end
        end
        S_SPS_FRAME_MBS: begin
          if (done) begin
            next_state = S_SPS_DIRECT;
          end
        end
        S_SPS_DIRECT: begin
          if (done) begin
            next_state = state_t'(head[30] ? S_SPS_CROP : S_SPS_SIZE);
          end
        end
        S_SPS_CROP: begin
          if (done && loop_count == 8'd3) begin
            next_state = S_SPS_SIZE;
          end
        end
        S_SPS_SIZE: begin
          if (mul_b == 7'd0) begin
            next_state = S_PS_WRITE;
          end
        end

        // picture parameter set
        S_PPS_ID: begin
          if (done) begin
            next_state = S_PPS_SPS_ID;
          end
        end
        S_PPS_SPS_ID: begin
          if (done) begin
            if (short_above(6'd31)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_PPS_SPS_ID), 1'b0);
            end else begin
              next_state = S_PPS_ENTROPY;
            end
          end
        end
        S_PPS_ENTROPY: begin
          if (done) begin
            next_state = S_PPS_GROUPS;
          end
        end
        S_PPS_GROUPS: begin
          if (done) begin
            if (short_above(6'd7)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_NUM_SLICE_GROUPS), 1'b0);
            end else if (!code_zero) begin
              next_state = S_PPS_MAP_TYPE;
            end else begin
              next_state = S_PPS_REF_L0;
            end
          end
        end
        S_PPS_MAP_TYPE: begin
          if (done) begin
            if (short_valid && (short_code == 6'd0 || short_code == 6'd2)) begin
              next_state = S_PPS_MAP_VALUE;
            end else if (short_valid && short_code >= 6'd3 && short_code <= 6'd5) begin
              next_state = S_PPS_MAP_FLAG;
            end else if (short_valid && short_code == 6'd6) begin
              next_state = S_PPS_MAP_UNITS;
            end else begin
              next_state = S_PPS_REF_L0;
            end
          end
        end
        S_PPS_MAP_FLAG: begin
          if (done) begin
            next_state = S_PPS_MAP_VALUE;
          end
        end
        S_PPS_MAP_UNITS: begin
          if (done) begin
            next_state = S_PPS_MAP_ID;
          end
        end
        S_PPS_MAP_VALUE, S_PPS_MAP_ID: begin
          if (done && map_count == 32'd0) begin
            next_state = S_PPS_REF_L0;
          end
        end
        S_PPS_REF_L0, S_PPS_REF_L1: begin
          if (done) begin
            if (short_above(6'd31)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_NUM_REF_IDX_DEFAULT), 1'b0);
            end else begin
              next_state = state_t'(state == S_PPS_REF_L0 ? S_PPS_REF_L1 : S_PPS_WEIGHTED);
            end
          end
        end
        S_PPS_WEIGHTED: begin
          if (done) begin
            if (head[30:29] == 2'd3) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_WEIGHTED_BIPRED_IDC), 1'b0);
            end else begin
              next_state = S_PPS_INIT_QP;
            end
          end
        end
        S_PPS_INIT_QP: begin
          if (done) begin
            if (short_se_outside(6'd26, 6'd25)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_PIC_INIT_QP), 1'b0);
            end else begin
              next_state = S_PPS_INIT_QS;
            end
          end
        end
        S_PPS_INIT_QS: begin
          if (done) begin
            if (short_se_outside(6'd26, 6'd25)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_PIC_INIT_QS), 1'b0);
            end else begin
              next_state = S_PPS_CHROMA_QP;
            end
          end
        end
        S_PPS_CHROMA_QP: begin
          if (done) begin
            if (short_se_outside(6'd12, 6'd12)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_CHROMA_QP_OFFSET), 1'b0);
            end else begin
              next_state = S_PPS_FLAGS;
            end
          end
        end
        S_PPS_FLAGS: begin
          if (done) begin
            next_state = S_PPS_T8X8;
          end
        end
        S_PPS_T8X8: begin
          if (go && more_known && !more_data) begin
            next_state = S_PS_WRITE;
          end else if (done) begin
            next_state = state_t'(head[30] ? S_LIST_FLAG : S_PPS_SECOND_QP);
          end
        end
        S_PPS_SECOND_QP: begin
          if (done) begin
            if (short_se_outside(6'd12, 6'd12)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_SECOND_CHROMA_QP_OFFSET), 1'b0);
            end else begin
              next_state = S_PPS_TRAIL;
            end
          end
        end
        S_PPS_TRAIL: begin
          if (go && more_known) begin
            if (more_data) begin
              raise(EV_SYNTAX_MARKER, 18'(EL_RBSP_TRAILING_BITS), 1'b0);
            end else begin
              next_state = S_PS_WRITE;
            end
          end
        end

        // slice header
        S_SH_FIRST_MB: begin
          if (done) begin
            if (skip_picture && !code_zero) begin
              next_state = S_SKIP;
            end else if (partition_a) begin
              raise_unsupported(UNS_PARTITIONING);
            end else begin
              next_state = S_SH_TYPE;
            end
          end
        end
        S_SH_TYPE: begin
          if (done) begin
            if (short_above(6'd9)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_SLICE_TYPE), 1'b0);
            end else if (short_code == 6'd3 || short_code == 6'd4 || short_code == 6'd8 || short_code == 6'd9) begin
              raise_unsupported(UNS_PROFILE);
            end else begin
              next_state = S_SH_PPS_ID;
            end
          end
        end
        S_SH_PPS_ID: begin
          if (done) begin
            next_state = S_SH_READ;
          end
        end
        S_SH_READ: begin
          if (active && read_phase == 3'd2) begin
            if (!pps_valid && pps_unknown) begin
              next_state = S_SKIP;
            end else if (!pps_valid) begin
              raise(EV_MISSING_PS, 18'(ps_id), 1'b0);
            end else if (pps_reason != 2'd0) begin
              raise_unsupported(18'(pps_reason));
            end else if (32'(pps_sps_id) >= 32'(SPS_IDS)) begin
              next_state = S_SKIP;
            end
          end else if (active && read_phase == 3'd6) begin
            if (!sps_valid && sps_unknown) begin
              next_state = S_SKIP;
            end else if (!sps_valid) begin
              raise(EV_MISSING_PS, MISSING_SPS_BASE + 18'(pps_sps_id), 1'b0);
            end else if (sps_reason != 4'd0) begin
              raise_unsupported(18'(sps_reason));
            end else begin
              next_state = S_SH_FRAME_NUM;
            end
          end
        end
        S_SH_FRAME_NUM: begin
          if (done) begin
            next_state = state_t'(sps_frame_mbs_only ? S_SH_CHECK : S_SH_FIELD);
          end
        end
        S_SH_FIELD: begin
          if (done) begin
            next_state = S_SH_CHECK;
          end
        end
        S_SH_CHECK: begin
          if (active) begin
            if (first_mb_big || (slice_mbaff && first_mb[12]) || first_addr >= slice_size) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_FIRST_MB_IN_SLICE), 1'b0);
            end else begin
              next_state = after_field;
            end
          end
        end
        S_SH_IDR_ID: begin
          if (done) begin
            idr_next_poc = 1'b1;
          end
        end
        S_SH_POC_LSB: begin
          if (done) begin
            next_state = state_t'(pps_bottom_present && !field_pic ? S_SH_POC_BOTTOM : after_poc);
          end
        end
        S_SH_POC_BOTTOM, S_SH_POC1: begin
          if (done) begin
            next_state = after_poc;
          end
        end
        S_SH_POC0: begin
          if (done) begin
            next_state = state_t'(pps_bottom_present && !field_pic ? S_SH_POC1 : after_poc);
          end
        end
        S_SH_REDUNDANT: begin
          if (done) begin
            next_state = state_t'(code_zero ? after_redundant : S_SKIP);
          end
        end
        S_SH_DIRECT: begin
          if (done) begin
            next_state = S_SH_OVERRIDE;
          end
        end
        S_SH_OVERRIDE: begin
          if (done) begin
            next_state = state_t'(head[31] ? S_SH_REF_L0 : S_SH_MOD_FLAG);
          end
        end
        S_SH_REF_L0, S_SH_REF_L1: begin
          if (done) begin
            if (short_above(field_pic ? 6'd31 : 6'd15)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_NUM_REF_IDX_ACTIVE), 1'b0);
            end else begin
              next_state = state_t'(state == S_SH_REF_L0 && slice_b ? S_SH_REF_L1 : S_SH_MOD_FLAG);
            end
          end
        end
        S_SH_MOD_FLAG: begin
          if (done) begin
            if (head[31]) begin
              next_state = S_SH_MOD_IDC;
            end else if (!list_sel && slice_b) begin
              next_state = S_SH_MOD_FLAG;
            end else begin
              next_state = after_modification;
            end
          end
        end
        S_SH_MOD_IDC: begin
          if (done) begin
            if (short_above(6'd3)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_MOD_PIC_NUMS_IDC), 1'b0);
            end else if (short_code != 6'd3) begin
              next_state = S_SH_MOD_ARG;
            end else if (!list_sel && slice_b) begin
              next_state = S_SH_MOD_FLAG;
            end else begin
              next_state = after_modification;
            end
          end
        end
        S_SH_MOD_ARG: begin
          if (done) begin
            next_state = S_SH_MOD_IDC;
          end
        end
        S_SH_LUMA_DENOM: begin
          if (done) begin
            if (short_above(6'd7)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_LUMA_LOG2_WEIGHT_DENOM), 1'b0);
            end else begin
              next_state = S_SH_CHROMA_DENOM;
            end
          end
        end
        S_SH_CHROMA_DENOM: begin
          if (done) begin
            if (short_above(6'd7)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_CHROMA_LOG2_WEIGHT_DENOM), 1'b0);
            end else begin
              next_state = S_SH_LUMA_FLAG;
            end
          end
        end
        S_SH_LUMA_FLAG: begin
          if (done) begin
            next_state = state_t'(head[31] ? S_SH_LUMA_WEIGHT : S_SH_CHROMA_FLAG);
          end
        end
        S_SH_LUMA_WEIGHT: begin
          if (done) begin
            if (weight_part[0]) begin
              next_state = S_SH_CHROMA_FLAG;
            end
          end
        end
        S_SH_CHROMA_FLAG: begin
          if (done) begin
            if (head[31]) begin
              next_state = S_SH_CHROMA_WEIGHT;
            end else if (weight_index != (list_sel ? num_ref_l1 : num_ref_l0)) begin
              next_state = S_SH_LUMA_FLAG;
            end else if (!list_sel && slice_b) begin
              next_state = S_SH_LUMA_FLAG;
            end else begin
              next_state = after_weights;
            end
          end
        end
        S_SH_CHROMA_WEIGHT: begin
          if (done) begin
            if (weight_part == 2'd3) begin
              if (weight_index != (list_sel ? num_ref_l1 : num_ref_l0)) begin
                next_state = S_SH_LUMA_FLAG;
              end else if (!list_sel && slice_b) begin
                next_state = S_SH_LUMA_FLAG;
              end else begin
                next_state = after_weights;
              end
            end
          end
        end
        S_SH_MARK_IDR: begin
          if (done) begin
            next_state = S_SH_QP_DELTA;
          end
        end
        S_SH_MARK_ADAPTIVE: begin
          if (done) begin
            next_state = state_t'(head[31] ? S_SH_MMCO : S_SH_QP_DELTA);
          end
        end
        S_SH_MMCO: begin
          if (done) begin
            if (short_above(6'd6)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_MMCO), 1'b0);
            end else if (short_code == 6'd0) begin
              next_state = S_SH_QP_DELTA;
            end else if (short_code != 6'd5) begin
              next_state = S_SH_MMCO_ARG;
            end
          end
        end
        S_SH_MMCO_ARG: begin
          if (done && mmco_args == 2'd1) begin
            next_state = S_SH_MMCO;
          end
        end
        S_SH_QP_DELTA: begin
          if (done) begin
            next_state = state_t'(pps_deblock_present ? S_SH_DEBLOCK : S_SH_DONE);
          end
        end
        S_SH_DEBLOCK: begin
          if (done) begin
            if (short_above(6'd2)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_DISABLE_DEBLOCKING_IDC), 1'b0);
            end else begin
              next_state = state_t'(short_code == 6'd1 ? S_SH_DONE : S_SH_ALPHA);
            end
          end
        end
        S_SH_ALPHA: begin
          if (done) begin
            if (short_se_outside(6'd6, 6'd6)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_SLICE_ALPHA_OFFSET), 1'b0);
            end else begin
              next_state = S_SH_BETA;
            end
          end
        end
        S_SH_BETA: begin
          if (done) begin
            if (short_se_outside(6'd6, 6'd6)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_SLICE_BETA_OFFSET), 1'b0);
            end else begin
              next_state = S_SH_DONE;
            end
          end
        end
        S_SH_DONE: begin
          if (rec_ready && go && late_kind == LATE_NONE) begin
            next_state = slice_data_start;
          end
        end

        // slice data
        S_MB_SKIP_RUN, S_MB_HEAD: begin
          if (go && check_more && more_known && !more_data) begin
            next_state = S_SKIP;
          end else if (go && check_more && more_known && mbs_left == 13'd0) begin
            raise(EV_SYNTAX_RANGE, 18'(EL_SLICE_DATA_END), 1'b0);
          end else if (done && state == S_MB_SKIP_RUN) begin
            next_state = S_MB_HEAD;
          end else if (done && !head_field) begin
            if (!short_valid || type_over) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_MB_TYPE), 1'b1);
            end else if (type_pcm) begin
              next_state = S_MB_PCM_ALIGN;
            end else if (type_nxn) begin
              next_state = state_t'(pps_t8x8 ? S_MB_T8X8_INTRA : S_MB_PRED_INTRA);
            end else if (type_i16) begin
              next_state = S_MB_CHROMA_PRED;
            end else if (type_8x8) begin
              next_state = S_MB_SUB_TYPE;
            end else if (type_direct16) begin
              next_state = S_MB_CBP;
            end else begin
              next_state = S_MB_MV;
            end
          end
        end
        S_MB_PCM_ALIGN: begin
          if (!want && go) begin
            next_state = S_MB_PCM;
          end else if (done) begin
            if ((head >> (6'd32 - 6'(align_len))) != 32'd0) begin
              raise(EV_SYNTAX_MARKER, 18'(EL_PCM_ALIGNMENT_ZERO_BIT), 1'b1);
            end else begin
              next_state = S_MB_PCM;
            end
          end
        end
        S_MB_PCM: begin
          if (done && pcm_count == 7'd95) begin
            next_state = S_MB_END;
          end
        end
        S_MB_T8X8_INTRA: begin
          if (done) begin
            next_state = S_MB_PRED_INTRA;
          end
        end
        S_MB_PRED_INTRA: begin
          if (done && item_count == 5'd1) begin
            next_state = S_MB_CHROMA_PRED;
          end
        end
        S_MB_CHROMA_PRED: begin
          if (done) begin
            if (short_above(6'd3)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_INTRA_CHROMA_PRED_MODE), 1'b1);
            end else begin
              next_state = state_t'(mb_is_i16 ? S_MB_QP_DELTA : S_MB_CBP);
            end
          end
        end
        S_MB_SUB_TYPE: begin
          if (done) begin
            if (!short_valid || sub_over) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_SUB_MB_TYPE), 1'b1);
            end else if (item_count[1:0] == 2'd3) begin
              next_state = state_t'((slot_mask | sub_slots) != 16'd0 ? S_MB_MV : S_MB_CBP);
            end
          end
        end
        S_MB_MV: begin
          if (done) begin
            if (slot_ref && !slot_te_bit && short_above(slot_list ? ref_range_l1 : ref_range_l0)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_REF_IDX), 1'b1);
            end else if (slot_last_item && (slot_mask & ~(16'd1 << slot)) == 16'd0) begin
              next_state = S_MB_CBP;
            end
          end
        end
        S_MB_CBP: begin
          if (done) begin
            if (!short_valid || short_code > 6'd47) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_CODED_BLOCK_PATTERN), 1'b1);
            end else if (cbp_value[3:0] != 4'd0 && pps_t8x8 && !mb_is_nxn && no_sub_below_8x8
                         && (!mb_direct16 || sps_direct_8x8)) begin
              next_state = S_MB_T8X8;
            end else if (cbp_value != 6'd0) begin
              next_state = S_MB_QP_DELTA;
            end else begin
              next_state = S_MB_RESIDUAL;
            end
          end
        end
        S_MB_T8X8: begin
          if (done) begin
            next_state = S_MB_QP_DELTA;
          end
        end
        S_MB_QP_DELTA: begin
          if (done) begin
            if (short_se_outside(6'd26, 6'd25)) begin
              raise(EV_SYNTAX_RANGE, 18'(EL_MB_QP_DELTA), 1'b1);
            end else begin
              next_state = S_MB_RESIDUAL;
            end
          end
        end
        S_MB_RESIDUAL: begin
          // closed after the faults below
        end
        S_MB_END: begin
          if (active) begin
            next_state = state_t'(slice_i ? S_MB_HEAD : S_MB_SKIP_RUN);
          end
        end
        default: begin
          next_state = S_IDLE;
        end
      endcase

      if (idr_next_poc) begin
        if (sps_poc_type == 2'd0) begin
          next_state = S_SH_POC_LSB;
        end else if (sps_poc_type == 2'd1 && !sps_delta_zero) begin
          next_state = S_SH_POC0;
        end else begin
          next_state = after_poc;
        end
      end

      if (late_fault) begin
        raise(late_code, 18'(late_element), late_in_mb);
      end else if (late_skip) begin
        next_state = S_SKIP;
      end
      next_state_open = next_state;

      if (fault) begin
        next_state = S_FAULT;
      end

      // Close a residual block last
      // No other fault can be raised in the residual state, so the block end
      // from coef_vld meets one select before the state register.
      if (state == S_MB_RESIDUAL) begin
        if (!(call_busy && blk_done)) begin
          next_state = S_MB_RESIDUAL;
        end else if (blk_fault) begin
          next_state = S_FAULT;
        end else if (call == CALL_LAST) begin
          next_state = S_MB_END;
        end else begin
          next_state = S_MB_RESIDUAL;
        end
      end
    end

    // Decode the format of the outcome's next state
    // The format register then always holds the format of the state register,
    // so the next codeword's format is decoded one codeword ahead. A fault and
    // every state that the residual state can enter have no codeword, so the
    // fault and the block end from coef_vld only clear the decoded format.
    always_comb begin
      if (fault || state == S_MB_RESIDUAL) begin
        format_next = codeword_format(S_FAULT);
      end else begin
        format_next = codeword_format(next_state_open);
      end
      next_idle = next_state == S_IDLE;
    end
  end

  // select the outcome of the codeword
  format_t format_next;
  logic    next_idle;

  always_comb begin
    if (done) begin
      next_state = g_outcome[1].next_state;
      next_idle = g_outcome[1].next_idle;
      format_next = g_outcome[1].format_next;
      fault = g_outcome[1].fault;
      fault_code_next = g_outcome[1].fault_code_next;
      fault_detail_next = g_outcome[1].fault_detail_next;
      fault_in_mb = g_outcome[1].fault_in_mb;
      fault_sets_picture = g_outcome[1].fault_sets_picture;
    end else begin
      next_state = g_outcome[0].next_state;
      next_idle = g_outcome[0].next_idle;
      format_next = g_outcome[0].format_next;
      fault = g_outcome[0].fault;
      fault_code_next = g_outcome[0].fault_code_next;
      fault_detail_next = g_outcome[0].fault_detail_next;
      fault_in_mb = g_outcome[0].fault_in_mb;
      fault_sets_picture = g_outcome[0].fault_sets_picture;
    end
  end

  // check stage
  // A check is never armed in a cycle that raises a fault, and a late fault or
  // skip holds done low, so the kind is cleared without the fault decode.
  logic late_hold;

  always_comb begin
    late_hold = late_kind == LATE_SKIP_RUN && !late_fault && !skip_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_kind <= LATE_NONE;
    end else if (clear) begin
      late_kind <= LATE_NONE;
    end else if (late_hold) begin
      // Hold the skip run until coef_vld can queue its zero entries
      late_kind <= LATE_SKIP_RUN;
    end else begin
      late_kind <= LATE_NONE;
      if (done) begin
        case (state)
          S_PPS_ID:         late_kind <= LATE_PPS_ID;
          S_SH_PPS_ID:      late_kind <= LATE_SLICE_PPS_ID;
          S_SPS_CYCLE:      late_kind <= LATE_CYCLE;
          S_SH_IDR_ID:      late_kind <= LATE_IDR;
          S_SH_LUMA_WEIGHT, S_SH_CHROMA_WEIGHT:
                            late_kind <= LATE_WEIGHT;
          S_SH_QP_DELTA:    late_kind <= LATE_SLICE_QP;
          S_MB_SKIP_RUN:    late_kind <= late_t'(code_zero ? LATE_NONE : LATE_SKIP_RUN);
          S_DELTA_SCALE:    late_kind <= LATE_DELTA_SCALE;
          default:          late_kind <= LATE_NONE;
        endcase
      end
    end
  end

  // Load the field in every cycle but a held skip run
  // The field is read only while a check is armed, so its enable leaves out
  // the fault decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_field <= 32'd0;
    end else if (!(late_kind == LATE_SKIP_RUN && !skip_ready)) begin
      late_field <= field;
    end
  end

  // clear
  always_comb begin
    clear = lane_clear || !active;
  end

  // state register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else if (clear) begin
      state <= S_IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Register the idle state apart for the window's count
  // The count reaches the length decode through the segment end, so the
  // idle test there reads one register, not a decode of the widely loaded
  // state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_idle <= 1'b1;
    end else if (clear) begin
      state_idle <= 1'b1;
    end else begin
      state_idle <= next_idle;
    end
  end

  // Load the format of the next state beside the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_q <= codeword_format(S_IDLE);
    end else if (clear) begin
      format_q <= codeword_format(S_IDLE);
    end else begin
      format_q <= format_next;
    end
  end

  // long Exp-Golomb codewords
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else if (clear || fault) begin
      second <= 1'b0;
    end else if (consume && long_first) begin
      second <= 1'b1;
    end else if (done) begin
      second <= 1'b0;
    end
  end

  // Keep the zero count of every first cycle
  // The count is read only in the second cycle, so it loads without the
  // acceptance and the fault decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_zeros <= 5'd0;
    end else if (!second) begin
      second_zeros <= zeros[4:0];
    end
  end

  // bit position in the NAL unit and macroblock bits
  // mb_bits_sum counts up to the cycle before last and mb_last_take holds the
  // last cycle's length, so the counter adds registers only. The record carries
  // the bits before this cycle's codeword, and the record FIFO adds the length.
  logic [5:0]  lane_take;
  logic [5:0]  mb_last_take;
  logic [16:0] mb_bits_total;
  logic [15:0] mb_bits_before;

  always_comb begin
    lane_take = blk_start || blk_busy ? coef_take_len : take_len;
    mb_bits_total = {1'b0, mb_bits_sum} + {11'd0, mb_last_take};
    mb_bits_before = mb_bits_total[16] ? 16'hFFFF : mb_bits_total[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_pos <= 3'd0;
      mb_bits_sum <= 16'd0;
      mb_last_take <= 6'd0;
    end else if (clear || state == S_IDLE) begin
      bit_pos <= 3'd0;
      mb_bits_sum <= 16'd0;
      mb_last_take <= 6'd0;
    end else begin
      bit_pos <= bit_pos + lane_take[2:0];
      mb_last_take <= lane_take;
      if (state == S_MB_HEAD && done && !head_field) begin
        mb_bits_sum <= 16'd0;
      end else begin
        mb_bits_sum <= mb_bits_before;
      end
    end
  end

  // NAL header and parameter-set fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nal_ref_idc <= 2'd0;
      nal_idr <= 1'b0;
      partition_a <= 1'b0;
      ps_is_pic <= 1'b0;
      ps_id <= 7'd0;
      ps_id_read <= 1'b0;
      sps_word0 <= 32'd0;
      sps_word1 <= 32'd0;
      pps_word <= 32'd0;
      sps_high_fields <= 1'b0;
      sps_chroma_format <= 2'd0;
      slice_groups <= 3'd0;
      sps_height_map <= 7'd0;
      sps_width_big <= 1'b0;
      sps_height_big <= 1'b0;
      loop_count <= 8'd0;
      list_index <= 4'd0;
      list_total <= 4'd0;
      list_pos <= 7'd0;
      last_scale <= 8'd0;
      next_scale <= 8'd0;
    end else if (clear) begin
      ps_id_read <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          ps_id_read <= 1'b0;
          if (done) begin
            nal_ref_idc <= head[30:29];
            nal_idr <= head[28:24] == 5'd5;
            partition_a <= head[28:24] == 5'd2;
            ps_is_pic <= head[28:24] == 5'd8;
          end
        end
        S_SPS_PROFILE: begin
          if (done) begin
            sps_word0 <= 32'd0;
            sps_word1 <= 32'd0;
            sps_word0[12] <= head[31:24] == 8'd100;
            if (head[31:24] != 8'd66 && head[31:24] != 8'd77 && head[31:24] != 8'd100) begin
              sps_word0[30:27] <= 4'(UNS_PROFILE);
            end
            case (head[31:24])
              8'd100, 8'd110, 8'd122, 8'd244, 8'd44, 8'd83, 8'd86, 8'd118, 8'd128, 8'd138,
              8'd139, 8'd134, 8'd135:
                sps_high_fields <= 1'b1;
              default:
                sps_high_fields <= 1'b0;
            endcase
            sps_chroma_format <= 2'd1;
          end
        end
        S_SPS_ID: begin
          if (done) begin
            ps_id <= code[6:0];
            ps_id_read <= !short_above(6'd31) && 32'(short_code) < 32'(SPS_IDS);
          end
        end
        S_SPS_CHROMA: begin
          if (done) begin
            sps_chroma_format <= short_code[1:0];
            // Report the chroma format ahead of the profile, as the reasons are ranked
            if (short_code != 6'd1 && (sps_word0[30:27] == 4'd0 || sps_word0[30:27] == 4'(UNS_PROFILE))) begin
              sps_word0[30:27] <= 4'(UNS_CHROMA_FORMAT);
            end
          end
        end
        S_SPS_DEPTH_LUMA, S_SPS_DEPTH_CHROMA: begin
          if (done && !code_zero && (sps_word0[30:27] == 4'd0 || sps_word0[30:27] == 4'(UNS_PROFILE))) begin
            sps_word0[30:27] <= 4'(UNS_BIT_DEPTH);
          end
        end
        S_SPS_SCALING: begin
          list_index <= 4'd0;
          list_total <= sps_chroma_format == 2'd3 ? 4'd12 : 4'd8;
        end
        S_PPS_T8X8: begin
          list_index <= 4'd0;
          if (!head[31]) begin
            list_total <= 4'd6;
          end else if (32'(pps_word[28:24]) < 32'(SPS_IDS) && sps_444[pps_word[28:24]]) begin
            list_total <= 4'd12;
          end else begin
            list_total <= 4'd8;
          end
          if (done) begin
            pps_word[1] <= head[31];
          end
        end
        S_LIST_FLAG: begin
          list_pos <= 7'd0;
          last_scale <= 8'd8;
          next_scale <= 8'd8;
          if (done && !head[31]) begin
            list_index <= list_index + 4'd1;
          end
        end
        S_DELTA_SCALE: begin
          if (late_kind == LATE_DELTA_SCALE && !late_fault) begin
            logic [7:0] scale;
            scale = last_scale + (late_neg ? 8'd0 - late_mag[7:0] : late_mag[7:0]);
            next_scale <= scale;
            if (scale != 8'd0) begin
              last_scale <= scale;
            end
            list_pos <= list_pos + 7'd1;
          end else if (late_kind != LATE_DELTA_SCALE && list_finished && go) begin
            list_index <= list_index + 4'd1;
          end
        end
        S_SPS_FRAME_NUM: begin
          if (done) begin
            sps_word0[26:23] <= code[3:0];
          end
        end
        S_SPS_POC_TYPE: begin
          if (done) begin
            sps_word0[22:21] <= code[1:0];
          end
        end
        S_SPS_POC_LSB: begin
          if (done) begin
            sps_word0[20:17] <= code[3:0];
          end
        end
        S_SPS_DELTA_ZERO: begin
          if (done) begin
            sps_word0[16] <= head[31];
          end
        end
        S_SPS_CYCLE: begin
          if (done) begin
            loop_count <= code[7:0];
          end
        end
        S_SPS_OFFSET_REF: begin
          if (done) begin
            loop_count <= loop_count - 8'd1;
          end
        end
        S_SPS_WIDTH: begin
          if (done) begin
            sps_word1[19:13] <= code[6:0];
            sps_width_big <= field > 32'd120;
          end
        end
        S_SPS_HEIGHT: begin
          if (done) begin
            sps_height_map <= code[6:0];
            sps_height_big <= field > 32'd68;
          end
        end
        S_SPS_FRAME_MBS: begin
          if (done) begin
            sps_word0[15] <= head[31];
            sps_word0[14] <= !head[31] && head[30];
            if ((sps_width_big || sps_height_big || (!head[31] && sps_height_map > 7'd33))
                && sps_word0[30:27] == 4'd0) begin
              sps_word0[30:27] <= 4'(UNS_PICTURE_SIZE);
            end
          end
        end
        S_SPS_DIRECT: begin
          loop_count <= 8'd0;
          if (done) begin
            sps_word0[13] <= head[31];
          end
        end
        S_SPS_CROP: begin
          if (done) begin
            loop_count <= loop_count + 8'd1;
          end
        end
        S_SPS_SIZE: begin
          sps_word0[31] <= 1'b1;
          sps_word1[31] <= 1'b1;
          sps_word1[12:0] <= mul_product;
        end
        S_PPS_ID: begin
          if (done) begin
            pps_word <= 32'd0;
            ps_id <= code[6:0];
            ps_id_read <= 1'b1;
          end
        end
        S_PPS_SPS_ID: begin
          if (done) begin
            pps_word[28:24] <= code[4:0];
          end
        end
        S_PPS_ENTROPY: begin
          if (done) begin
            pps_word[23] <= head[30];
            if (head[31]) begin
              pps_word[30:29] <= 2'(UNS_CABAC);
            end
          end
        end
        S_PPS_GROUPS: begin
          slice_groups <= code[2:0];
          if (done && !code_zero && pps_word[30:29] == 2'd0) begin
            pps_word[30:29] <= 2'(UNS_SLICE_GROUPS);
          end
        end
        S_PPS_REF_L0: begin
          if (done) begin
            pps_word[22:18] <= code[4:0];
          end
        end
        S_PPS_REF_L1: begin
          if (done) begin
            pps_word[17:13] <= code[4:0];
          end
        end
        S_PPS_WEIGHTED: begin
          if (done) begin
            pps_word[12:10] <= head[31:29];
          end
        end
        S_PPS_INIT_QP: begin
          if (done) begin
            pps_word[9:4] <= se_neg ? 6'd0 - se_mag[5:0] : se_mag[5:0];
          end
        end
        S_PPS_FLAGS: begin
          if (done) begin
            pps_word[3] <= head[31];
            pps_word[2] <= head[29];
            pps_word[31] <= 1'b1;
          end
        end
        S_SH_READ: begin
          if (ps_rd_valid) begin
            case (read_phase)
              3'd1:    pps_word <= ps_rd_data;
              3'd3:    sps_word0 <= ps_rd_data;
              default: sps_word1 <= ps_rd_data;
            endcase
          end
        end
        S_SH_PPS_ID: begin
          if (done) begin
            ps_id <= code[6:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // slice group map fields left to read, less one
  // The count is kept less one so that pic_size_in_map_units_minus1 loads as decoded, with no adder
  // behind the value decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= 32'd0;
    end else if (done) begin
      case (state)
        S_PPS_MAP_TYPE: begin
          if (short_code == 6'd0) begin
            map_count <= 32'(slice_groups);
          end else if (short_code == 6'd2) begin
            map_count <= {28'd0, slice_groups, 1'b0} - 32'd1;
          end else begin
            map_count <= 32'd0;
          end
        end
        S_PPS_MAP_UNITS: map_count <= code;
        S_PPS_MAP_VALUE, S_PPS_MAP_ID: map_count <= map_count - 32'd1;
        default: begin
        end
      endcase
    end
  end

  // Mark each SPS written with chroma_format_idc 3
  // A PPS reads 12 scaling lists after such an SPS. The store sweep at every
  // enable leaves no SPS known, so the lane clear empties the marks. A switch
  // to MPEG-2 and back leaves the stored SPS in place, and the MPEG-2 parser
  // writes a word that belongs to no SPS, so the marks stay while the module
  // is inactive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sps_444 <= 32'd0;
    end else if (lane_clear) begin
      sps_444 <= 32'd0;
    end else if (active && state == S_PS_WRITE && !ps_is_pic && ps_wr_gnt) begin
      sps_444[ps_id[4:0]] <= !ps_invalidate && sps_chroma_format == 2'd3;
    end
  end

  // picture size of the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_a <= 13'd0;
      mul_b <= 7'd0;
      mul_product <= 13'd0;
    end else if (clear) begin
      mul_b <= 7'd0;
    end else if (state == S_SPS_FRAME_MBS && done) begin
      mul_a <= 13'(sps_word1[19:13]) + 13'd1;
      mul_b <= head[31] ? sps_height_map + 7'd1 : {sps_height_map[5:0] + 6'd1, 1'b0};
      mul_product <= 13'd0;
    end else if (mul_b != 7'd0) begin
      if (mul_b[0]) begin
        mul_product <= mul_product + mul_a;
      end
      mul_a <= {mul_a[11:0], 1'b0};
      mul_b <= {1'b0, mul_b[6:1]};
    end
  end

  // parameter-set reads and writes
  always_comb begin
    // Request from registered state alone, so that no decode path reaches the store's arbiter
    ps_rd_req = state == S_SH_READ && ((read_phase == 3'd0 && late_kind == LATE_NONE) || read_phase == 3'd4
                || (read_phase == 3'd2 && active && pps_valid && pps_reason == 2'd0
                    && 32'(pps_sps_id) < 32'(SPS_IDS)));
    ps_rd_pic = read_phase == 3'd0;
    if (read_phase == 3'd0) begin
      ps_rd_addr = ps_id;
    end else begin
      ps_rd_addr = {pps_sps_id, 1'b0, read_phase == 3'd4};
    end
    ps_wr_req = state == S_PS_WRITE && !ps_written;
    ps_wr_pic = ps_is_pic;
    if (ps_is_pic) begin
      ps_wr_addr = ps_id;
      ps_wr_data = ps_invalidate ? 32'd0 : pps_word;
    end else begin
      ps_wr_addr = {ps_id[4:0], 1'b0, ps_word_index};
      ps_wr_data = ps_invalidate ? 32'd0 : ps_word_index ? sps_word1 : sps_word0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 3'd0;
      ps_word_index <= 1'b0;
      ps_invalidate <= 1'b0;
      ps_written <= 1'b0;
    end else if (clear) begin
      read_phase <= 3'd0;
      ps_word_index <= 1'b0;
      ps_invalidate <= 1'b0;
      ps_written <= 1'b0;
    end else begin
      ps_written <= ps_wr_req && ps_wr_gnt && (ps_invalidate || ps_is_pic || ps_word_index);
      if (state != S_SH_READ) begin
        read_phase <= 3'd0;
      end else if (ps_rd_req ? ps_rd_gnt : (read_phase[0] ? ps_rd_valid : 1'b0)) begin
        read_phase <= read_phase + 3'd1;
      end
      if (state != S_PS_WRITE) begin
        ps_word_index <= 1'b0;
      end else if (ps_wr_gnt) begin
        ps_word_index <= 1'b1;
      end
      if (state == S_IDLE) begin
        ps_invalidate <= 1'b0;
      end else if (fault && ps_id_read && state < S_SH_FIRST_MB
                   && !(late_kind == LATE_PPS_ID && late_fault)) begin
        ps_invalidate <= 1'b1;
      end
    end
  end

  // Load first_mb_in_slice one cycle after its codeword
  // The address is read first in S_SH_CHECK, several states later, so it is
  // taken from the registered field and not from the value decode.
  logic first_mb_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_mb_load <= 1'b0;
      first_mb <= 14'd0;
      first_mb_big <= 1'b0;
    end else begin
      first_mb_load <= !clear && state == S_SH_FIRST_MB && done;
      if (first_mb_load) begin
        first_mb <= 14'(late_field - 32'd1);
        first_mb_big <= late_field > 32'd8192;
      end
    end
  end

  // slice header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_kind <= 2'd2;
      field_pic <= 1'b0;
      mbaff <= 1'b0;
      num_ref_l0 <= 5'd0;
      num_ref_l1 <= 5'd0;
      list_sel <= 1'b0;
      weight_index <= 5'd0;
      weight_part <= 2'd0;
      mmco_args <= 2'd0;
      skip_picture <= 1'b0;
      pic_count <= 20'd0;
    end else if (clear) begin
      skip_picture <= 1'b0;
      pic_count <= 20'd0;
    end else begin
      case (state)
        S_SH_FIRST_MB: begin
          if (done) begin
            if (code_zero) begin
              pic_count <= pic_count + 20'd1;
              skip_picture <= 1'b0;
            end
          end
        end
        S_SH_TYPE: begin
          if (done) begin
            case (short_code)
              6'd0, 6'd5: slice_kind <= 2'd0;
              6'd1, 6'd6: slice_kind <= 2'd1;
              default:    slice_kind <= 2'd2;
            endcase
          end
        end
        S_SH_READ: begin
          field_pic <= 1'b0;
          num_ref_l0 <= pps_ref_l0;
          num_ref_l1 <= pps_ref_l1;
        end
        S_SH_FIELD: begin
          if (done) begin
            field_pic <= head[31];
          end
        end
        S_SH_CHECK: begin
          mbaff <= slice_mbaff;
        end
        S_SH_REF_L0: begin
          if (done) begin
            num_ref_l0 <= code[4:0];
          end
        end
        S_SH_REF_L1: begin
          if (done) begin
            num_ref_l1 <= code[4:0];
          end
        end
        S_SH_MOD_FLAG: begin
          if (done && !head[31]) begin
            list_sel <= 1'b1;
          end
        end
        S_SH_MOD_IDC: begin
          if (done && short_code == 6'd3) begin
            list_sel <= 1'b1;
          end
        end
        S_SH_LUMA_DENOM: begin
          list_sel <= 1'b0;
          weight_index <= 5'd0;
        end
        S_SH_LUMA_FLAG: begin
          weight_part <= 2'd0;
        end
        S_SH_LUMA_WEIGHT: begin
          if (done) begin
            weight_part <= weight_part + 2'd1;
          end
        end
        S_SH_CHROMA_FLAG: begin
          weight_part <= 2'd0;
          if (done && !head[31]) begin
            if (weight_index != (list_sel ? num_ref_l1 : num_ref_l0)) begin
              weight_index <= weight_index + 5'd1;
            end else begin
              weight_index <= 5'd0;
              list_sel <= 1'b1;
            end
          end
        end
        S_SH_CHROMA_WEIGHT: begin
          if (done) begin
            weight_part <= weight_part + 2'd1;
            if (weight_part == 2'd3) begin
              if (weight_index != (list_sel ? num_ref_l1 : num_ref_l0)) begin
                weight_index <= weight_index + 5'd1;
              end else begin
                weight_index <= 5'd0;
                list_sel <= 1'b1;
              end
            end
          end
        end
        S_SH_MMCO: begin
          if (done) begin
            mmco_args <= short_code == 6'd3 ? 2'd2 : 2'd1;
          end
        end
        S_SH_MMCO_ARG: begin
          if (done) begin
            mmco_args <= mmco_args - 2'd1;
          end
        end
        default: begin
          if (state < S_SH_MOD_FLAG) begin
            list_sel <= 1'b0;
          end
        end
      endcase

      // Mark the picture last, so that a fault wins over the clear at a new picture
      if (fault && fault_sets_picture) begin
        skip_picture <= 1'b1;
      end
    end
  end

  // macroblock addresses and field flags
  logic [12:0] run_length;
  logic [12:0] skip_end;

  always_comb begin
    run_length = late_field[12:0] - 13'd1;
    skip_end = curr_mb + run_length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curr_mb <= 13'd0;
      mbs_left <= 13'd0;
      skip_limit <= 14'd1;
      check_more <= 1'b0;
      head_field <= 1'b0;
      mb_started <= 1'b0;
      pair_field <= 1'b0;
      left_field <= 1'b0;
      pair_col <= 7'd0;
      col_pending <= 13'd0;
      col_add <= 13'd0;
    end else if (clear) begin
      mb_started <= 1'b0;
      col_pending <= 13'd0;
      col_add <= 13'd0;
    end else begin
      col_add <= 13'd0;
      case (state)
        S_SH_CHECK: begin
          curr_mb <= first_addr;
          mbs_left <= slice_size - first_addr;
          skip_limit <= 14'(slice_size - first_addr) + 14'd1;
          pair_col <= 7'd0;
          col_pending <= first_mb[12:0];
        end
        S_SH_DONE: begin
          check_more <= 1'b0;
          mb_started <= 1'b0;
          head_field <= mbaff;
          pair_field <= 1'b0;
          left_field <= 1'b0;
        end
        S_MB_SKIP_RUN: begin
          if (go && check_more && more_known && more_data) begin
            check_more <= 1'b0;
          end
          if (done) begin
            check_more <= !code_zero;
            head_field <= mbaff && (curr_mb[0] != field[0] || !code_zero);
          end
        end
        S_MB_HEAD: begin
          if (late_kind == LATE_SKIP_RUN && !late_fault && skip_ready) begin
            curr_mb <= skip_end;
            mbs_left <= mbs_left - run_length;
            skip_limit <= skip_limit - 14'(run_length);
            if (mbaff) begin
              col_add <= 13'(skip_end >> 1) - 13'(curr_mb >> 1);
              if ((skip_end >> 1) != (curr_mb >> 1)) begin
                left_field <= curr_mb[0] ? pair_field : inferred_field;
                pair_field <= curr_mb[0] ? pair_field : inferred_field;
              end
            end
          end
          if (mb_start) begin
            mb_started <= 1'b1;
            check_more <= 1'b0;
          end
          if (done && head_field) begin
            pair_field <= head[31];
            head_field <= 1'b0;
          end
        end
        S_MB_END: begin
          curr_mb <= curr_mb + 13'd1;
          mbs_left <= mbs_left - 13'd1;
          skip_limit <= skip_limit - 14'd1;
          check_more <= 1'b1;
          mb_started <= 1'b0;
          head_field <= mbaff && curr_mb[0];
          if (mbaff && curr_mb[0]) begin
            left_field <= pair_field;
            col_add <= 13'd1;
          end
        end
        default: begin
        end
      endcase

      // column of the current pair
      // A skip run moves the column by a whole picture row per cycle at most, so the
      // column settles in the background while the next macroblock header is read.
      begin
        logic [12:0] pending;
        logic [12:0] room;
        pending = col_pending + col_add;
        room = 13'(pic_width_mbs) - 13'(pair_col);
        if (state == S_SH_CHECK) begin
          pair_col <= 7'd0;
        end else if (pending >= room) begin
          pair_col <= 7'd0;
          col_pending <= pending - room;
        end else begin
          pair_col <= pair_col + 7'(pending);
          col_pending <= 13'd0;
        end
      end
    end
  end

  // macroblock layer fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_is_intra <= 1'b0;
      mb_is_nxn <= 1'b0;
      mb_is_i16 <= 1'b0;
      mb_direct16 <= 1'b0;
      mb_no_ref0 <= 1'b0;
      mb_cbp <= 6'd0;
      no_sub_below_8x8 <= 1'b1;
      item_count <= 5'd0;
      pcm_count <= 7'd0;
      slot_mask <= 16'd0;
      sub_parts <= 8'd0;
      sub_index <= 2'd0;
      comp_index <= 1'b0;
    end else if (!clear) begin
      case (state)
        S_MB_HEAD: begin
          if (done && !head_field) begin
            mb_is_intra <= type_intra;
            mb_is_nxn <= type_nxn;
            mb_is_i16 <= type_i16;
            mb_direct16 <= type_direct16;
            mb_no_ref0 <= type_no_ref0;
            mb_cbp <= type_cbp;
            no_sub_below_8x8 <= 1'b1;
            item_count <= 5'd0;
            pcm_count <= 7'd0;
            slot_mask <= type_8x8 ? 16'd0 : type_slots;
            sub_parts <= 8'd0;
            sub_index <= 2'd0;
            comp_index <= 1'b0;
            if (type_nxn && !pps_t8x8) begin
              item_count <= 5'd16;
            end
          end
        end
        S_MB_T8X8_INTRA: begin
          if (done) begin
            item_count <= head[31] ? 5'd4 : 5'd16;
          end
        end
        S_MB_PRED_INTRA: begin
          if (done) begin
            item_count <= item_count - 5'd1;
          end
        end
        S_MB_PCM: begin
          if (done) begin
            pcm_count <= pcm_count + 7'd1;
          end
        end
        S_MB_SUB_TYPE: begin
          if (done) begin
            item_count <= item_count + 5'd1;
            slot_mask <= slot_mask | sub_slots;
            // Write one field per case item, so that no tool reads the index differently
            case (item_count[1:0])
              2'd0: sub_parts[1:0] <= sub_parts_m1;
              2'd1: sub_parts[3:2] <= sub_parts_m1;
              2'd2: sub_parts[5:4] <= sub_parts_m1;
              default: sub_parts[7:6] <= sub_parts_m1;
            endcase
            if (sub_direct ? !sps_direct_8x8 : sub_parts_m1 != 2'd0) begin
              no_sub_below_8x8 <= 1'b0;
            end
          end
        end
        S_MB_MV: begin
          if (done) begin
            if (slot_last_item) begin
              slot_mask[slot] <= 1'b0;
              sub_index <= 2'd0;
              comp_index <= 1'b0;
            end else if (comp_index) begin
              comp_index <= 1'b0;
              sub_index <= sub_index + 2'd1;
            end else begin
              comp_index <= 1'b1;
            end
          end
        end
        S_MB_CBP: begin
          if (done) begin
            mb_cbp <= cbp_value;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Load the slot of each new slot mask and its te() flag
  // The flag tells whether the slot's reference range is 1, from the ranges of
  // the cycle before. The ranges follow the slice's counts and the pair's
  // field flag, and none of them changes at the edge that enters S_MB_MV or
  // inside it, so the flag equals the range's in that state.
  always_comb begin
    slot_next = slot;
    if (!clear) begin
      case (state)
        S_MB_HEAD: begin
          if (done && !head_field) begin
            slot_next = type_8x8 ? 4'd0 : lowest_slot(type_slots);
          end
        end
        S_MB_SUB_TYPE: begin
          if (done) begin
            slot_next = lowest_slot(slot_mask | sub_slots);
          end
        end
        S_MB_MV: begin
          if (done && slot_last_item) begin
            slot_next = lowest_slot(slot_mask & ~(16'd1 << slot));
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'd0;
      slot_te_bit <= 1'b0;
    end else begin
      slot <= slot_next;
      slot_te_bit <= !slot_next[3] && (slot_next[2] ? ref_range_l1 == 6'd1 : ref_range_l0 == 6'd1);
    end
  end

  // residual calls
  logic next_call;

  always_comb begin
    next_call = call_busy && blk_done;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      call <= 5'd0;
      call_busy <= 1'b0;
      record_call <= 5'd0;
      record_call_valid <= 1'b0;
      blk_start <= 1'b0;
      blk_kind <= 4'd0;
      blk_index <= 4'd0;
      blk_cr <= 1'b0;
      blk_coded <= 1'b0;
    end else if (clear) begin
      call_busy <= 1'b0;
      blk_start <= 1'b0;
    end else begin
      blk_start <= 1'b0;

      // Set up the first call before the residual state
      // The call list is read only in the residual state and mb_is_i16 is
      // final from mb_type on, so the call loads without the codeword decode.
      // The state leaves at the last block or a block fault, so the advance
      // past either is never read.
      if (state != S_MB_RESIDUAL) begin
        call <= mb_is_i16 ? CALL_I16_DC : CALL_LUMA;
      end else if (next_call) begin
        call <= following_call;
      end

      // Start a block from registered state only
      if (state == S_MB_RESIDUAL) begin
        if (call_busy && blk_done) begin
          call_busy <= 1'b0;
        end else if (!call_busy && block_go) begin
          call_busy <= 1'b1;
          blk_start <= 1'b1;
          blk_kind <= call_kind;
          blk_index <= call_index;
          blk_cr <= call_cr;
          blk_coded <= call_coded;
        end
      end else begin
        call_busy <= 1'b0;
      end
      if (state == S_MB_RESIDUAL && !call_busy) begin
        record_call <= last_coded_call;
        record_call_valid <= any_coded_call;
      end
    end
  end

  // I_PCM pulse
  // Pulse one cycle after mb_type, so that it never meets the mb_start of its own macroblock.
  logic pcm_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcm_pulse <= 1'b0;
    end else begin
      pcm_pulse <= !clear && state == S_MB_HEAD && done && !head_field && type_pcm && !fault;
    end
  end

  // macroblock context outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_width_mbs <= 7'd0;
      pic_mbaff <= 1'b0;
      pic_high_profile <= 1'b0;
      slice_first_mb <= 13'd0;
    end else if (clear) begin
      pic_width_mbs <= 7'd0;
      pic_mbaff <= 1'b0;
      pic_high_profile <= 1'b0;
      slice_first_mb <= 13'd0;
    end else begin
      if (state == S_SH_CHECK) begin
        pic_width_mbs <= sps_width_m1 + 7'd1;
        pic_mbaff <= slice_mbaff;
        pic_high_profile <= sps_high_profile;
        slice_first_mb <= first_addr;
      end
    end
  end

  // Decide the one-bit field flag from the window count alone
  // The flag is a fixed-length codeword that is never long, so done reduces to
  // permit and one valid bit. The neighbour unit's fetch then does not wait for
  // the length decode. In S_MB_HEAD a late check is either idle or holds want
  // low, so permit is formed here without the late range checks of go.
  logic field_flag_done;

  assign field_flag_done = active && head_ready && late_kind == LATE_NONE && bits_avail != 7'd0;

  always_comb begin
    pic_start = state == S_SH_DONE && rec_ready && active && late_kind == LATE_NONE;
    mb_addr = curr_mb;
    // Leave out the late checks of go, which are idle whenever late_kind is
    // LATE_NONE, so that mb_start does not wait for the wide comparisons.
    mb_start = state == S_MB_HEAD && !mb_started && active && head_ready && late_kind == LATE_NONE;
    skip_start = state == S_MB_HEAD && late_kind == LATE_SKIP_RUN && !late_fault && active;
    skip_first = curr_mb;
    skip_count = run_length;
    if (state == S_MB_HEAD && head_field) begin
      mb_field = field_flag_done ? head[31] : inferred_field;
    end else if (skip_start) begin
      mb_field = mbaff ? (curr_mb[0] ? pair_field : inferred_field) : field_pic;
    end else begin
      mb_field = mbaff ? pair_field : field_pic;
    end
    mb_field_valid = mbaff && state == S_MB_HEAD && (head_field ? field_flag_done : mb_start);
    mb_intra = mb_is_intra;
    mb_end = state == S_MB_END;
    mb_pcm = pcm_pulse;
    mb_i16_no_ac = mb_end && mb_is_i16 && mb_cbp[3:0] == 4'd0;
    m2_intra_vlc_format = 1'b0;
    // A window without its first bit in S_IDLE holds the rest of a segment that
    // was open when LANE_CONFIG switched from MPEG-2, so that segment is skipped.
    skip_segment = (state == S_IDLE || state == S_SKIP || (state == S_PS_WRITE && ps_written)) && active
                   && !win_first;
  end

  // Capture the fault fields in every cycle before the fault state
  // The fault state is entered only from a raised fault and raises none
  // itself, so the fields need no enable from the fault decode. In the
  // residual state the only fault is the block's own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_code <= 8'd0;
      fault_detail <= 18'd0;
      fault_mb <= MB_ADDR_NONE;
    end else if (state == S_MB_RESIDUAL) begin
      fault_code <= blk_fault_code;
      fault_detail <= 18'(blk_fault_element);
      fault_mb <= curr_mb;
    end else if (state != S_FAULT) begin
      fault_code <= fault_code_next;
      fault_detail <= fault_detail_next;
      fault_mb <= fault_in_mb ? curr_mb : MB_ADDR_NONE;
    end
  end

  // Let the front end show held zeros in slice data alone
  // The front end shows the zeros held at the end of a word while no word
  // waits, and drops them when the next word makes them a start code prefix
  // or trailing zeros. Only slice data must act on them before the next word,
  // for the event latency of a macroblock that ends in a zero byte. A header
  // element therefore waits for the next word, which decides the zeros, and a
  // unit cut inside it ends as a truncation there. The flag follows the
  // registered state, so it rises one cycle after slice data starts, and
  // every state after slice data takes no outcome from the window's bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      show_tail <= 1'b0;
    end else if (clear) begin
      show_tail <= 1'b0;
    end else begin
      show_tail <= state >= S_MB_SKIP_RUN;
    end
  end

  // Note the element that first reads a shown zero in slice data
  // A unit that the parser read into shown zeros ends inside the element that
  // took the first of them, so a truncation then names that element and its
  // macroblock. The note is taken from registered state one cycle after the
  // take, to keep it off the codeword loop.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_element <= 8'h00;
      taken_mb <= MB_ADDR_NONE;
    end else begin
      taken_element <= state == S_MB_RESIDUAL ? blk_fault_element : element;
      taken_mb <= curr_mb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_noted <= 1'b0;
      cut_dropped <= 1'b0;
      cut_element <= 8'h00;
      cut_mb <= MB_ADDR_NONE;
    end else if (clear || state == S_IDLE) begin
      cut_noted <= 1'b0;
      cut_dropped <= 1'b0;
    end else begin
      if (win_tail_taken && !cut_noted) begin
        cut_noted <= 1'b1;
        cut_element <= taken_element;
        cut_mb <= taken_mb;
      end

      // Forget the note once the next word keeps the zeros
      if (win_tail_dropped) begin
        cut_dropped <= cut_noted || win_tail_taken;
      end else if (!win_tail_taken && !cut_dropped) begin
        cut_noted <= 1'b0;
      end
    end
  end

  // Hold each picture start until the next slice record
  // A slice with first_mb_in_slice 0 that is skipped without an event sends
  // no record, so the next slice record carries its picture start to the
  // legality checks, which restart their address order with it.
  logic picture_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_started <= 1'b0;
    end else if (clear) begin
      picture_started <= 1'b0;
    end else if (state == S_SH_FIRST_MB && done && code_zero) begin
      picture_started <= 1'b1;
    end else if (pic_start) begin
      picture_started <= 1'b0;
    end
  end

  // records
  always_comb begin
    rec = '0;
    rec.pic_count = pic_count;
    rec_take = 6'd0;
    rec_early = 1'b0;
    if (state == S_FAULT) begin
      rec_early = active;
      rec.kind = REC_FAULT;
      rec.mb_addr = fault_mb;
      rec.code = fault_code;
      rec.detail = fault_detail;
      if (cut_dropped && fault_code == EV_SYNTAX_TRUNCATED) begin
        rec.mb_addr = cut_mb;
        rec.detail = 18'(cut_element);
      end
    end else if (state == S_SH_DONE) begin
      rec_early = active && late_kind == LATE_NONE;
      rec.kind = REC_SLICE;
      rec.mb_addr = slice_first_mb;
      rec.new_picture = picture_started;
    end else begin
      // Fill the macroblock fields whether or not a record is due, so that
      // only the valid flag waits for the block end.
      rec_early = mb_record_cbp || mb_record_pcm;
      rec.kind = REC_MB;
      rec.mb_addr = curr_mb;
      rec.mb_bits = mb_bits_before;
      rec_take = lane_take;
      rec.max_level = mb_max_level;
      rec.run_fault = mb_run_fault;
    end
  end

  // Give the block's record apart from the others
  // The shell completes the block's record from blk_done in a module of its
  // own, because synthesis otherwise spreads the block end through this
  // module's record and fault logic.
  assign rec_block_armed = block_record_armed;
  assign rec_valid = rec_early || mb_record_block;

endmodule
