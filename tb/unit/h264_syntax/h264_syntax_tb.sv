// H.264 syntax parser unit testbench

`timescale 1ns / 1ps

module h264_syntax_tb;
  import vld_pkg::*;

  localparam int SPS_IDS = 32;
  localparam int PPS_IDS = 128;
  localparam int MAX_BITS = 1 << 20;
  localparam int MAX_SEGMENTS = 256;
  localparam int TIMEOUT = 200000;

  // cycles for which a held NAL unit's last word, and then its end, wait
  localparam int NAL_END_HOLD = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // device ports
  logic [63:0]  win_data;
  logic [6:0]   win_bits;
  logic         win_end;
  logic         win_first;
  logic [5:0]   take_len;
  logic         skip_segment;
  logic         blk_start;
  logic [3:0]   blk_kind;
  logic [3:0]   blk_index;
  logic         blk_cr;
  logic         blk_coded;
  logic         m2_intra_vlc_format;
  logic         blk_busy;
  logic         blk_done;
  logic [4:0]   blk_total_coeff;
  logic         blk_fault;
  logic [7:0]   blk_fault_code;
  logic [7:0]   blk_fault_element;
  logic [5:0]   coef_take_len;
  logic         pic_start;
  logic [6:0]   pic_width_mbs;
  logic         pic_mbaff;
  logic         pic_high_profile;
  logic [12:0]  slice_first_mb;
  logic         mb_start;
  logic [12:0]  mb_addr;
  logic         mb_field;
  logic         mb_field_valid;
  logic         mb_intra;
  logic         mb_pcm;
  logic         mb_i16_no_ac;
  logic         mb_end;
  logic         skip_start;
  logic [12:0]  skip_first;
  logic [12:0]  skip_count;
  logic         skip_ready;
  logic         nbr_ready;
  logic [119:0] above_pair_field;
  logic [16:0]  mb_max_level;
  logic         mb_run_fault;
  logic         ps_wr_req;
  logic         ps_wr_pic;
  logic [6:0]   ps_wr_addr;
  logic [31:0]  ps_wr_data;
  logic         ps_wr_gnt;
  logic         ps_rd_req;
  logic         ps_rd_pic;
  logic [6:0]   ps_rd_addr;
  logic         ps_rd_gnt;
  logic         ps_rd_valid;
  logic [31:0]  ps_rd_data;
  logic         rec_valid;
  logic         rec_early;
  logic         rec_block_armed;
  lane_rec_t    rec;
  logic [5:0]   rec_take;
  logic         rec_ready;
  logic         lane_clear = 1'b0;
  logic         active = 1'b1;
  logic         win_empty;
  logic [6:0]   win_segment_bits;
  logic [10:0]  win_short;
  logic [31:0]  win_lead;
  logic         win_tail_taken = 1'b0;
  logic         win_tail_dropped = 1'b0;
  logic         show_tail;

  // The lane registers the empty window, the count without a first bit and copies of the
  // leading bits beside the window
  assign win_empty = win_bits == 7'd0;
  assign win_segment_bits = win_first ? 7'd0 : win_bits;
  assign win_short = win_data[63:53];
  assign win_lead = win_data[63:32];

  h264_syntax #(
    .SPS_IDS (SPS_IDS),
    .PPS_IDS (PPS_IDS)
  ) dut (
    .*
  );

  // random pacing options
  bit pace_window;
  bit pace_records;
  bit pace_store;
  bit inject_bad;
  bit bad_tail;
  int seed;

  // word gaps of the run, and of the current test
  int run_gap_low;
  int run_gap_high;
  int gap_low;
  int gap_high;
  int gap_wait;

  // stream under construction
  bit stream [MAX_BITS];
  int seg_start [MAX_SEGMENTS];
  int seg_len [MAX_SEGMENTS];
  int seg_hold [MAX_SEGMENTS];
  int seg_count;
  int wr_pos;
  int nal_base;

  // expected records and blocks
  typedef struct {
    logic [1:0]  kind;
    logic [19:0] pic_count;
    logic [12:0] mb_addr;
    logic [15:0] mb_bits;
    logic [16:0] max_level;
    logic        run_fault;
    logic        new_picture;
    logic [7:0]  code;
    logic [17:0] detail;
  } expect_t;

  typedef struct {
    logic [3:0] kind;
    logic [3:0] index;
    logic       cr;
    logic       coded;
    int         length;
    int         level;
    logic       run_fault;
    logic       fault;
  } block_t;

  expect_t expected [$];
  int starts_expected [$];
  int starts_seen [$];
  int skips_expected [$];
  int skips_seen [$];
  int fields_expected [$];
  int fields_seen [$];
  lane_rec_t received [$];
  block_t blocks [$];
  int errors;
  bit check_context;
  int test_errors;
  int tests_run;
  logic [19:0] pic_counter;
  int mb_mark;
  int mb_level;
  logic mb_run;

  // bit writer
  task automatic put_bits(input longint value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      stream[wr_pos] = value[i];
      wr_pos++;
    end
  endtask

  task automatic put_ue(input longint value);
    longint x;
    int length;
    x = value + 1;
    length = 0;
    while ((x >> (length + 1)) != 0) begin
      length++;
    end
    put_bits(0, length);
    put_bits(x, length + 1);
  endtask

  task automatic put_se(input longint value);
    if (value > 0) begin
      put_ue(2 * value - 1);
    end else begin
      put_ue(-2 * value);
    end
  endtask

  task automatic put_random(input int count);
    for (int i = 0; i < count; i++) begin
      put_bits($urandom_range(1, 0), 1);
    end
  endtask

  task automatic nal_begin(input int ref_idc, input int nal_type);
    nal_base = wr_pos;
    put_bits({1'b0, 2'(ref_idc), 5'(nal_type)}, 8);
  endtask

  task automatic nal_close();
    seg_start[seg_count] = nal_base;
    seg_len[seg_count] = wr_pos - nal_base;
    seg_hold[seg_count] = 0;
    seg_count++;
  endtask

  // Deliver the last NAL unit's final word late and its end later still
  task automatic hold_end(input int cycles);
    seg_hold[seg_count - 1] = cycles;
  endtask

  // close with rbsp_trailing_bits
  task automatic nal_end();
    put_bits(1, 1);
    while ((wr_pos - nal_base) % 8 != 0) begin
      put_bits(0, 1);
    end
    nal_close();
  endtask

  // close inside an Exp-Golomb codeword with ten leading zeros
  task automatic nal_end_truncated_ue();
    put_bits(0, 10);
    put_bits(1, 1);
    while ((wr_pos - nal_base) % 8 != 0) begin
      put_bits(1, 1);
    end
    nal_close();
  endtask

  // expectations
  task automatic expect_slice(input int first_addr, input bit new_picture);
    expect_t e;
    e = '{default: '0};
    e.kind = REC_SLICE;
    e.pic_count = pic_counter;
    e.mb_addr = 13'(first_addr);
    e.new_picture = new_picture;
    expected.push_back(e);
  endtask

  task automatic expect_fault(input logic [7:0] code, input int detail, input int mb);
    expect_t e;
    e = '{default: '0};
    e.kind = REC_FAULT;
    e.pic_count = pic_counter;
    e.mb_addr = 13'(mb);
    e.code = code;
    e.detail = 18'(detail);
    expected.push_back(e);
  endtask

  task automatic mb_begin();
    mb_mark = wr_pos;
    mb_level = 0;
    mb_run = 1'b0;
  endtask

  task automatic expect_mb(input int addr);
    expect_t e;
    e = '{default: '0};
    e.kind = REC_MB;
    e.pic_count = pic_counter;
    e.mb_addr = 13'(addr);
    e.mb_bits = 16'(wr_pos - mb_mark);
    e.max_level = 17'(mb_level);
    e.run_fault = mb_run;
    expected.push_back(e);
    starts_expected.push_back(addr);
  endtask

  // skip run with its expected context pulse
  task automatic skip_run(input int run, input int first);
    put_ue(run);
    if (run != 0) begin
      skips_expected.push_back(first * 8192 + run);
    end
  endtask

  task automatic expect_field(input int addr, input bit field);
    fields_expected.push_back(addr * 2 + field);
  endtask

  // residual blocks
  task automatic block(input logic [3:0] kind, input int index, input bit cr, input bit coded);
    block_t b;
    b.kind = kind;
    b.index = 4'(index);
    b.cr = cr;
    b.coded = coded;
    b.length = coded ? $urandom_range(40, 1) : 0;
    b.level = coded ? $urandom_range(300, 0) : 0;
    b.run_fault = coded && $urandom_range(15, 0) == 0;
    b.fault = 1'b0;
    blocks.push_back(b);
    put_random(b.length);
    if (b.level > mb_level) begin
      mb_level = b.level;
    end
    mb_run = mb_run | b.run_fault;
  endtask

  task automatic faulty_block(input logic [3:0] kind, input int index);
    block_t b;
    b.kind = kind;
    b.index = 4'(index);
    b.cr = 1'b0;
    b.coded = 1'b1;
    b.length = 9;
    b.level = 0;
    b.run_fault = 1'b0;
    b.fault = 1'b1;
    blocks.push_back(b);
    put_random(b.length);
  endtask

  task automatic residual(input bit i16, input logic [5:0] cbp);
    if (i16) begin
      block(BLK_H264_I16_DC, 0, 1'b0, 1'b1);
    end
    if (!i16 || cbp[3:0] == 4'hF) begin
      for (int b = 0; b < 16; b++) begin
        block(i16 ? BLK_H264_I16_AC : BLK_H264_LUMA4X4, b, 1'b0, i16 || cbp[b / 4]);
      end
    end
    if (cbp[5:4] != 2'd0) begin
      block(BLK_H264_CHROMA_DC, 0, 1'b0, 1'b1);
      block(BLK_H264_CHROMA_DC, 0, 1'b1, 1'b1);
    end
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 4; b++) begin
        block(BLK_H264_CHROMA_AC, b, c[0], cbp[5]);
      end
    end
  endtask

  // coded_block_pattern codes, typed from ITU-T H.264, Table 9-4 (ChromaArrayType 1)
  int cbp_intra_table [48] = '{47, 31, 15, 0, 23, 27, 29, 30, 7, 11, 13, 14, 39, 43, 45, 46,
                               16, 3, 5, 10, 12, 19, 21, 26, 28, 35, 37, 42, 44, 1, 2, 4,
                               8, 17, 18, 20, 24, 6, 9, 22, 25, 32, 33, 34, 36, 40, 38, 41};
  int cbp_inter_table [48] = '{0, 16, 1, 2, 4, 8, 32, 3, 5, 10, 12, 15, 47, 7, 11, 13,
                               14, 6, 9, 31, 35, 37, 42, 44, 33, 34, 36, 40, 39, 43, 45, 46,
                               17, 18, 20, 24, 19, 21, 26, 28, 23, 27, 29, 30, 22, 25, 38, 41};

  task automatic put_cbp(input int cbp, input bit intra);
    for (int i = 0; i < 48; i++) begin
      if ((intra ? cbp_intra_table[i] : cbp_inter_table[i]) == cbp) begin
        put_ue(i);
        return;
      end
    end
    $fatal(1, "no code for cbp %0d", cbp);
  endtask

  // parameter-set and slice header settings
  int c_profile;
  int c_chroma;
  int c_depth;
  bit c_seq_scaling;
  int c_log2_frame_num;
  int c_poc_type;
  int c_log2_poc;
  int c_cycle;
  int c_max_ref;
  int c_width_m1;
  int c_height_m1;
  bit c_frame_mbs_only;
  bit c_mbaff;
  bit c_direct_8x8;
  bit c_crop;
  int c_delta_scale_bad;
  int c_list_end;
  int c_pps_sps_id;
  bit c_cabac;
  int c_slice_groups;
  int c_map_type;
  int c_map_units;
  bit c_map_cut;
  int c_ref_l0;
  int c_ref_l1;
  bit c_weighted;
  int c_bipred;
  int c_init_qp;
  int c_init_qs;
  int c_chroma_qp;
  bit c_deblock;
  bit c_redundant;
  bit c_more;
  bit c_t8x8;
  bit c_pic_scaling;
  int c_second_qp;
  bit c_bad_trailing;
  int c_nal_type;
  int c_ref_idc;
  int c_first_mb;
  int c_slice_type;
  int c_pps_id;
  bit c_field;
  int c_idr_id;
  int c_redundant_cnt;
  bit c_override;
  int c_active_l0;
  int c_active_l1;
  bit c_modification;
  int c_mod_idc;
  int c_luma_denom;
  int c_chroma_denom;
  int c_weight;
  bit c_adaptive;
  int c_mmco;
  int c_qp_delta;
  int c_deblock_idc;
  int c_alpha;
  int c_beta;

  task automatic defaults();
    c_profile = 66;
    c_chroma = 1;
    c_depth = 0;
    c_seq_scaling = 0;
    c_log2_frame_num = 0;
    c_poc_type = 0;
    c_log2_poc = 2;
    c_cycle = 2;
    c_max_ref = 2;
    c_width_m1 = 10;
    c_height_m1 = 8;
    c_frame_mbs_only = 1;
    c_mbaff = 0;
    c_direct_8x8 = 1;
    c_crop = 0;
    c_delta_scale_bad = 0;
    c_list_end = 5;
    c_pps_sps_id = 0;
    c_cabac = 0;
    c_slice_groups = 0;
    c_map_type = 0;
    c_map_units = 12;
    c_map_cut = 0;
    c_ref_l0 = 0;
    c_ref_l1 = 0;
    c_weighted = 0;
    c_bipred = 0;
    c_init_qp = 0;
    c_init_qs = 0;
    c_chroma_qp = 0;
    c_deblock = 1;
    c_redundant = 0;
    c_more = 0;
    c_t8x8 = 0;
    c_pic_scaling = 0;
    c_second_qp = 0;
    c_bad_trailing = 0;
    c_nal_type = 5;
    c_ref_idc = 3;
    c_first_mb = 0;
    c_slice_type = 7;
    c_pps_id = 0;
    c_field = 0;
    c_idr_id = 0;
    c_redundant_cnt = 0;
    c_override = 0;
    c_active_l0 = 0;
    c_active_l1 = 0;
    c_modification = 0;
    c_mod_idc = 0;
    c_luma_denom = 0;
    c_chroma_denom = 0;
    c_weight = 1;
    c_adaptive = 0;
    c_mmco = 1;
    c_qp_delta = 0;
    c_deblock_idc = 0;
    c_alpha = 0;
    c_beta = 0;
  endtask

  function automatic bit high_fields(input int profile);
    case (profile)
      100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // scaling list with a few deltas, ending early
  task automatic scaling_list(input int size);
    int last;
    int next;
    int delta;
    last = 8;
    next = 8;
    for (int j = 0; j < size; j++) begin
      if (next != 0) begin
        if (c_delta_scale_bad != 0) begin
          delta = c_delta_scale_bad;
        end else if (j == c_list_end) begin
          delta = -last;
        end else begin
          delta = j % 3;
        end
        put_se(delta);
        next = (last + delta + 256) % 256;
        if (c_delta_scale_bad != 0) begin
          return;
        end
      end
      if (next != 0) begin
        last = next;
      end
    end
  endtask

  task automatic sps(input int id);
    nal_begin(3, 7);
    put_bits(c_profile, 8);
    put_bits(0, 8);
    put_bits(30, 8);
    put_ue(id);
    if (high_fields(c_profile)) begin
      put_ue(c_chroma);
      if (c_chroma == 3) begin
        put_bits(0, 1);
      end
      put_ue(c_depth);
      put_ue(c_depth);
      put_bits(0, 1);
      put_bits(c_seq_scaling, 1);
      if (c_seq_scaling) begin
        for (int i = 0; i < (c_chroma == 3 ? 12 : 8); i++) begin
          put_bits(i % 2 == 0, 1);
          if (i % 2 == 0) begin
            scaling_list(i < 6 ? 16 : 64);
            if (c_delta_scale_bad != 0) begin
              nal_end();
              return;
            end
          end
        end
      end
    end
    put_ue(c_log2_frame_num);
    put_ue(c_poc_type);
    if (c_poc_type == 0) begin
      put_ue(c_log2_poc);
    end else if (c_poc_type == 1) begin
      put_bits(0, 1);
      put_se(-3);
      put_se(1);
      put_ue(c_cycle);
      for (int i = 0; i < c_cycle && i < 300; i++) begin
        put_se(i - 2);
      end
    end
    put_ue(c_max_ref);
    put_bits(0, 1);
    put_ue(c_width_m1);
    put_ue(c_height_m1);
    put_bits(c_frame_mbs_only, 1);
    if (!c_frame_mbs_only) begin
      put_bits(c_mbaff, 1);
    end
    put_bits(c_direct_8x8, 1);
    put_bits(c_crop, 1);
    if (c_crop) begin
      put_ue(0);
      put_ue(1);
      put_ue(0);
      put_ue(4);
    end
    put_bits(0, 1);
    nal_end();
  endtask

  // slice group map of ITU-T H.264, 7.3.2.2, for c_slice_groups above 0
  task automatic slice_group_map();
    int id_bits;
    put_ue(c_map_type);
    case (c_map_type)
      0: begin
        for (int i = 0; i <= c_slice_groups; i++) begin
          put_ue(3 + i);
        end
      end
      2: begin
        for (int i = 0; i < c_slice_groups; i++) begin
          put_ue(i);
          put_ue(20 + 11 * i);
        end
      end
      3, 4, 5: begin
        put_bits(1, 1);
        put_ue(6);
      end
      6: begin
        id_bits = $clog2(c_slice_groups + 1);
        put_ue(c_map_units - 1);
        for (int i = 0; i < c_map_units; i++) begin
          put_bits(i % (c_slice_groups + 1), id_bits);
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic pps(input int id);
    nal_begin(3, 8);
    put_ue(id);
    put_ue(c_pps_sps_id);
    put_bits(c_cabac, 1);
    put_bits(0, 1);
    put_ue(c_slice_groups);
    if (c_slice_groups != 0) begin
      if (c_map_cut) begin
        put_ue(c_map_type);
        put_ue(3);
        nal_end_truncated_ue();
        return;
      end
      slice_group_map();
    end
    put_ue(c_ref_l0);
    put_ue(c_ref_l1);
    put_bits(c_weighted, 1);
    put_bits(c_bipred, 2);
    put_se(c_init_qp);
    put_se(c_init_qs);
    put_se(c_chroma_qp);
    put_bits(c_deblock, 1);
    put_bits(0, 1);
    put_bits(c_redundant, 1);
    if (c_more) begin
      put_bits(c_t8x8, 1);
      put_bits(c_pic_scaling, 1);
      if (c_pic_scaling) begin
        for (int i = 0; i < 6 + (c_chroma == 3 ? 6 : 2) * c_t8x8; i++) begin
          put_bits(i == 1 || i == 6 || i == 10, 1);
          if (i == 1 || i == 6 || i == 10) begin
            scaling_list(i < 6 ? 16 : 64);
          end
        end
      end
      put_se(c_second_qp);
    end
    if (c_bad_trailing) begin
      put_bits(3, 2);
    end
    nal_end();
  endtask

  // slice header up to slice_data()
  // The caller writes the slice data and closes the NAL unit.
  task automatic slice_header(input int frame_size_mbs);
    int kind;
    bit mbaff_frame;
    kind = c_slice_type % 5;
    nal_begin(c_ref_idc, c_nal_type);
    put_ue(c_first_mb);
    if (c_first_mb == 0) begin
      pic_counter++;
    end
    put_ue(c_slice_type);
    put_ue(c_pps_id);
    put_bits(3, c_log2_frame_num + 4);
    if (!c_frame_mbs_only) begin
      put_bits(c_field, 1);
      if (c_field) begin
        put_bits(0, 1);
      end
    end
    if (c_nal_type == 5) begin
      put_ue(c_idr_id);
    end
    if (c_poc_type == 0) begin
      put_bits(5, c_log2_poc + 4);
    end else if (c_poc_type == 1) begin
      put_se(-1);
    end
    if (c_redundant) begin
      put_ue(c_redundant_cnt);
    end
    if (kind == 1) begin
      put_bits(1, 1);
    end
    if (kind == 0 || kind == 1) begin
      put_bits(c_override, 1);
      if (c_override) begin
        put_ue(c_active_l0);
        if (kind == 1) begin
          put_ue(c_active_l1);
        end
      end
    end
    if (kind != 2) begin
      for (int list = 0; list < (kind == 1 ? 2 : 1); list++) begin
        put_bits(c_modification, 1);
        if (c_modification) begin
          put_ue(c_mod_idc);
          if (c_mod_idc < 3) begin
            put_ue(2);
            put_ue(3);
          end
          put_ue(1);
          put_ue(4);
          put_ue(3);
        end
      end
    end
    if ((c_weighted && kind == 0) || (c_bipred == 1 && kind == 1)) begin
      put_ue(c_luma_denom);
      put_ue(c_chroma_denom);
      for (int list = 0; list < (kind == 1 ? 2 : 1); list++) begin
        for (int i = 0; i <= (c_override ? (list ? c_active_l1 : c_active_l0) : (list ? c_ref_l1 : c_ref_l0)); i++) begin
          put_bits(i % 2 == 0, 1);
          if (i % 2 == 0) begin
            put_se(c_weight);
            put_se(-3);
          end
          put_bits(i % 2 == 0, 1);
          if (i % 2 == 0) begin
            put_se(2);
            put_se(-1);
            put_se(0);
            put_se(c_weight);
          end
        end
      end
    end
    if (c_ref_idc != 0) begin
      if (c_nal_type == 5) begin
        put_bits(1, 2);
      end else begin
        put_bits(c_adaptive, 1);
        if (c_adaptive) begin
          put_ue(c_mmco);
          if (c_mmco == 1 || c_mmco == 3 || c_mmco == 2 || c_mmco == 4 || c_mmco == 6) begin
            put_ue(1);
          end
          if (c_mmco == 3) begin
            put_ue(2);
          end
          put_ue(5);
          put_ue(0);
        end
      end
    end
    put_se(c_qp_delta);
    if (c_deblock) begin
      put_ue(c_deblock_idc);
      if (c_deblock_idc != 1) begin
        put_se(c_alpha);
        put_se(c_beta);
      end
    end
  endtask

  // behavioural window
  int seg_index;
  int bit_ptr;
  int delivered;
  int remaining;
  int avail;
  int held;
  int tail;
  logic [5:0] lane_take;

  always_comb begin
    win_data = 64'd0;
    win_bits = 7'd0;
    win_end = 1'b0;
    win_first = 1'b0;
    remaining = 0;
    avail = 0;
    if (seg_index < seg_count) begin
      remaining = seg_len[seg_index] - bit_ptr;
      avail = delivered - bit_ptr;
      if (avail > 64) begin
        avail = 64;
      end
      for (int i = 0; i < 64; i++) begin
        if (i < avail) begin
          win_data[63 - i] = stream[seg_start[seg_index] + bit_ptr + i];
        end
      end
      win_bits = 7'(avail);
      win_end = delivered == seg_len[seg_index] && remaining <= 64 && held >= 2 * seg_hold[seg_index];
      win_first = bit_ptr == 0;
    end
    lane_take = blk_start || blk_busy ? coef_take_len : take_len;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (lane_take > win_bits) begin
        $display("ERROR: take %0d above window %0d", lane_take, win_bits);
        errors++;
      end
      if ((blk_start || blk_busy) && take_len != 6'd0) begin
        $display("ERROR: parser takes bits while the block decoder owns the window");
        errors++;
      end
      if (skip_segment || (seg_index < seg_count && remaining == 0 && win_end)) begin
        seg_index <= seg_index + 1;
        bit_ptr <= 0;
        delivered <= 0;
        held <= 0;
      end else if (seg_index < seg_count) begin
        int limit;
        bit_ptr <= bit_ptr + lane_take;

        // Hold back the last word, then the end, for seg_hold cycles each
        tail = seg_len[seg_index] < 32 ? seg_len[seg_index] : 32;
        limit = seg_hold[seg_index] != 0 && held < seg_hold[seg_index] ? seg_len[seg_index] - tail
                                                                       : seg_len[seg_index];
        if (seg_hold[seg_index] != 0 && delivered >= seg_len[seg_index] - tail) begin
          held <= held + 1;
        end

        // Deliver one 32-bit word after each gap, as a demux that sends a slow program
        if (gap_high != 0) begin
          if (gap_wait > 1) begin
            gap_wait <= gap_wait - 1;
          end else if (delivered < limit) begin
            delivered <= delivered + 32 > limit ? limit : delivered + 32;
            gap_wait <= $urandom_range(gap_high, gap_low);
          end
        end else if (pace_window) begin
          int step;
          step = 8 * $urandom_range(4, 0);
          delivered <= delivered + step > limit ? limit : delivered + step;
        end else begin
          delivered <= limit;
        end
      end
    end
  end

  // behavioural block decoder
  block_t current;
  logic   block_active;
  int     block_left;
  int     level_sum;
  logic   run_sum;
  int     nbr_wait;

  always_comb begin
    coef_take_len = 6'd0;
    blk_done = 1'b0;
    blk_fault = 1'b0;
    blk_fault_code = 8'd0;
    blk_fault_element = 8'd0;
    blk_total_coeff = 5'd0;
    mb_max_level = 17'(level_sum);
    mb_run_fault = run_sum;
    if (blk_start || block_active) begin
      if (blk_start ? blocks.size() > 0 && blocks[0].coded : 1'b1) begin
        int left;
        left = blk_start ? blocks[0].length : block_left;
        coef_take_len = 6'(left > 32 ? 32 : left);
        if (coef_take_len > win_bits) begin
          coef_take_len = win_bits[5:0];
        end
        blk_done = coef_take_len == 6'(left) && left != 0;
      end else begin
        blk_done = 1'b1;
      end
      if (blk_done) begin
        block_t b;
        b = blk_start ? blocks[0] : current;
        blk_fault = b.fault;
        blk_fault_code = b.fault ? EV_SYNTAX_VLC : 8'd0;
        blk_fault_element = b.fault ? EL_COEFF_TOKEN : 8'd0;
        if (b.level > level_sum) begin
          mb_max_level = 17'(b.level);
        end
        mb_run_fault = run_sum | b.run_fault;
      end
    end
    blk_busy = block_active;
    nbr_ready = nbr_wait == 0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      level_sum <= 0;
      run_sum <= 1'b0;
      nbr_wait <= 0;
    end else begin
      if (mb_start) begin
        level_sum <= 0;
        run_sum <= 1'b0;
        nbr_wait <= pace_window ? $urandom_range(6, 3) : 3;
      end else if (nbr_wait != 0) begin
        nbr_wait <= nbr_wait - 1;
      end
      if (blk_start) begin
        if (blocks.size() == 0) begin
          $display("ERROR: unexpected block kind %0d index %0d", blk_kind, blk_index);
          errors++;
        end else begin
          if (blk_kind != blocks[0].kind || blk_index != blocks[0].index || blk_cr != blocks[0].cr
              || blk_coded != blocks[0].coded) begin
            $display("ERROR: block call kind %0d index %0d cr %0d coded %0d, expected %0d %0d %0d %0d",
                     blk_kind, blk_index, blk_cr, blk_coded, blocks[0].kind, blocks[0].index,
                     blocks[0].cr, blocks[0].coded);
            errors++;
          end
          if (!nbr_ready) begin
            $display("ERROR: block started before the neighbour counts were ready");
            errors++;
          end
          current <= blocks[0];
          block_left <= blocks[0].length - coef_take_len;
          blocks.pop_front();
          block_active <= !blk_done;
        end
      end else if (block_active) begin
        block_left <= block_left - coef_take_len;
        if (blk_done) begin
          block_active <= 1'b0;
        end
      end
      if (blk_done && !mb_start) begin
        if (mb_max_level > 17'(level_sum)) begin
          level_sum <= int'(mb_max_level);
        end
        run_sum <= mb_run_fault;
      end
    end
  end

  // behavioural parameter-set store
  logic [31:0] seq_store [128];
  logic [31:0] pic_store [128];
  logic [1:0]  read_delay;
  logic [31:0] read_word;

  logic [4:0] draw;

  always_ff @(negedge clk) begin
    draw <= 5'($urandom);
  end

  always_comb begin
    ps_wr_gnt = (ps_wr_req && (!pace_store || draw[0])) || mpeg2_write;
    ps_rd_gnt = ps_rd_req && (!pace_store || draw[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 2'd0;
      ps_rd_valid <= 1'b0;
    end else begin
      if (mpeg2_write) begin
        seq_store[2] <= 32'h4000_0000;
      end else if (ps_wr_gnt) begin
        if (ps_wr_pic) begin
          pic_store[ps_wr_addr] <= ps_wr_data;
        end else begin
          seq_store[ps_wr_addr] <= ps_wr_data;
        end
      end
      ps_rd_valid <= 1'b0;
      read_delay <= {read_delay[0], ps_rd_gnt};
      if (ps_rd_gnt) begin
        read_word <= ps_rd_pic ? pic_store[ps_rd_addr] : seq_store[ps_rd_addr];
      end
      if (read_delay[0]) begin
        ps_rd_valid <= 1'b1;
        ps_rd_data <= read_word;
      end
      if (ps_rd_req && ps_wr_req) begin
        $display("ERROR: read requested while a write is pending");
        errors++;
      end
    end
  end

  // record sink, a four-entry FIFO drained at random when paced
  int fifo_level;

  always_comb begin
    rec_ready = fifo_level < 4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_level <= 0;
    end else begin
      fifo_level <= fifo_level + (rec_valid && rec_ready ? 1 : 0)
                    - (fifo_level > 0 && (!pace_records || draw[2]) ? 1 : 0);
      // The record carries the bits before its last codeword, and the lane adds rec_take.
      if (rec_valid && rec_ready) begin
        lane_rec_t r;
        logic [16:0] bits;
        r = rec;
        bits = {1'b0, rec.mb_bits} + {11'd0, rec_take};
        r.mb_bits = bits[16] ? 16'hFFFF : bits[15:0];
        received.push_back(r);
      end
    end
  end

  always_comb begin
    above_pair_field = '0;
  end

  // skip-run queue of coef_vld, busy at random when paced
  always_comb begin
    skip_ready = !pace_records || draw[4];
  end

  // macroblock context pulses
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (mb_start) begin
        starts_seen.push_back(int'(mb_addr));
      end
      if (skip_start && skip_ready) begin
        skips_seen.push_back(int'(skip_first) * 8192 + int'(skip_count));
      end
      if (mb_field_valid) begin
        fields_seen.push_back(int'(mb_addr) * 2 + int'(mb_field));
      end
      if (mb_start && blk_busy) begin
        $display("ERROR: macroblock start while a block is decoded");
        errors++;
      end
    end
  end

  // Switch the module off for a few cycles after its first SPS write
  // This is what a LANE_CONFIG write to MPEG-2 and back does to the H.264
  // module of an enabled lane, whose stored parameter sets stay valid. With
  // switch_writes_sequence the store grants one write meanwhile, as it does to
  // the MPEG-2 parser's sequence word at address 2 of the slice.
  bit switch_after_sps = 1'b0;
  bit switch_writes_sequence = 1'b0;
  bit switch_done;
  bit mpeg2_write = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      switch_done <= 1'b0;
    end else if (switch_after_sps && !switch_done && dut.ps_written && !dut.ps_is_pic) begin
      switch_done <= 1'b1;
      active <= 1'b0;
      repeat (2) @(posedge clk);
      mpeg2_write <= switch_writes_sequence;
      @(posedge clk);
      mpeg2_write <= 1'b0;
      @(posedge clk);
      active <= 1'b1;
    end
  end

  // run one test
  task automatic start_test();
    seg_count = 0;
    wr_pos = 0;
    expected.delete();
    received.delete();
    blocks.delete();
    starts_expected.delete();
    starts_seen.delete();
    skips_expected.delete();
    skips_seen.delete();
    fields_expected.delete();
    fields_seen.delete();
    check_context = 1'b0;
    pic_counter = 0;
    switch_after_sps = 1'b0;
    gap_low = run_gap_low;
    gap_high = run_gap_high;
    switch_writes_sequence = 1'b0;
    defaults();
    for (int i = 0; i < 128; i++) begin
      seq_store[i] = 32'd0;
      pic_store[i] = 32'd0;
    end
  endtask

  task automatic run_test(input string name);
    int cycles;
    int errors_before;
    errors_before = errors;
    tests_run++;
    rst_n = 1'b0;
    seg_index = 0;
    bit_ptr = 0;
    delivered = 0;
    held = 0;
    gap_wait = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (cycles < TIMEOUT && !(seg_index >= seg_count && dut.state == dut.S_IDLE)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (cycles >= TIMEOUT) begin
      $display("ERROR: %s timed out in state %s", name, dut.state.name());
      errors++;
    end
    if (blocks.size() != 0) begin
      $display("ERROR: %s left %0d blocks uncalled", name, blocks.size());
      errors++;
    end
    if (received.size() != expected.size()) begin
      $display("ERROR: %s gave %0d records, expected %0d", name, received.size(), expected.size());
      errors++;
    end
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      lane_rec_t r;
      expect_t e;
      r = received[i];
      e = expected[i];
      if (r.kind != e.kind || r.pic_count != e.pic_count || r.mb_addr != e.mb_addr
          || r.mb_bits != e.mb_bits || r.max_level != e.max_level || r.run_fault != e.run_fault
          || r.new_picture != e.new_picture || r.code != e.code || r.detail != e.detail || r.mpeg2) begin
        $display("ERROR: %s record %0d: kind %0d pic %0d mb %0d bits %0d level %0d run %0d new %0d code %02h detail %0d",
                 name, i, r.kind, r.pic_count, r.mb_addr, r.mb_bits, r.max_level, r.run_fault,
                 r.new_picture, r.code, r.detail);
        $display("       expected: kind %0d pic %0d mb %0d bits %0d level %0d run %0d new %0d code %02h detail %0d",
                 e.kind, e.pic_count, e.mb_addr, e.mb_bits, e.max_level, e.run_fault, e.new_picture,
                 e.code, e.detail);
        errors++;
      end
    end
    if (check_context && (starts_seen != starts_expected || skips_seen != skips_expected
                          || fields_seen != fields_expected)) begin
      $display("ERROR: %s macroblock context: %0d starts (expected %0d), %0d skip runs (expected %0d), %0d field flags (expected %0d)",
               name, starts_seen.size(), starts_expected.size(), skips_seen.size(), skips_expected.size(),
               fields_seen.size(), fields_expected.size());
      foreach (starts_seen[i]) $display("  start %0d", starts_seen[i]);
      foreach (skips_seen[i]) $display("  skip %0d+%0d", skips_seen[i] / 8192, skips_seen[i] % 8192);
      foreach (fields_seen[i]) $display("  field %0d:%0d", fields_seen[i] / 2, fields_seen[i] % 2);
      errors++;
    end
    for (int i = expected.size(); i < received.size(); i++) begin
      $display("ERROR: %s extra record kind %0d code %02h detail %0d mb %0d", name, received[i].kind,
               received[i].code, received[i].detail, received[i].mb_addr);
    end
    $display("%-8s %-40s %0d records, %0d cycles", errors == errors_before ? "pass" : "FAIL", name,
             received.size(), cycles);
  endtask

  // standard parameter sets and picture size
  int frame_mbs;

  task automatic headers();
    sps(0);
    pps(0);
    frame_mbs = (c_width_m1 + 1) * (c_height_m1 + 1) * (2 - c_frame_mbs_only);
  endtask

  `include "h264_syntax_cases.svh"

  // report the verdict and end the simulation
  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS h264_syntax: %0d tests", tests_run);
    end else begin
      $display("FAIL h264_syntax: %0d errors in %0d tests", errors, tests_run);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    inject_bad = $test$plusargs("inject_bad");
    bad_tail = $test$plusargs("bad_tail");
    if (bad_tail) begin
      $display("injecting one more bit before each held slice's trailing bits");
    end
    if (!$value$plusargs("gap_low=%d", run_gap_low)) begin
      run_gap_low = 1;
    end
    if (!$value$plusargs("gap_high=%d", run_gap_high)) begin
      run_gap_high = 0;
    end
    if (run_gap_high != 0) begin
      $display("delivering one word every %0d to %0d cycles", run_gap_low, run_gap_high);
    end
    pace_window = $test$plusargs("pace");
    pace_records = $test$plusargs("pace");
    pace_store = $test$plusargs("pace");
    if (inject_bad) begin
      cbp_inter_table[1] = 2;
      cbp_inter_table[3] = 16;
      $display("injecting a wrong coded_block_pattern table entry into the bench");
    end
    errors = 0;
    tests_run = 0;

    run_cases();
    finish_run();
  end

endmodule
