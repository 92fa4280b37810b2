// Header parser shell

module hdr_parser
  import vld_pkg::*;
#(
  parameter int SPS_IDS = 32,
  parameter int PPS_IDS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_clear,
  input  logic         mpeg2,
  input  logic         mpeg2_select_block,
  input  logic         mpeg2_select_record,
  // next value of the bit window
  input  logic [63:0]  win_next_data,
  input  logic [6:0]   win_next_bits,
  input  logic         win_next_empty,
  input  logic         win_next_first,
  input  logic         win_end,
  input  logic         win_first,
  input  logic         win_tail_taken,
  input  logic         win_tail_dropped,
  output logic         win_show_tail,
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
  output lane_rec_t    rec,
  output logic [5:0]   rec_take,
  input  logic         rec_ready
);

  // Keep a copy of the window for the syntax modules
  // The copy loads the window's next value, so it equals the front end's window
  // in every cycle. It takes the syntax modules' loads off the window's
  // registers, which feed coef_vld alone.
  logic [63:0] win_data;
  logic [6:0]  win_bits;
  logic        win_empty;
  logic        win_first_copy;
  logic [6:0]  win_segment_bits;

  // Copy the window with its empty flag, first-bit flag and segment count
  // The H.264 parser's check of more_rbsp_data() waits on an empty window,
  // which the window's advance flags beside its count, so no decode of the
  // count stands before the check. The parser also takes its own first-bit
  // flag and a count that is zero while the window shows the next segment's
  // first bit, so its codeword length reads the count from registers beside
  // it and not through the front end's first-bit flag, which loads every unit
  // of the lane. The leading bits come from the window copy itself, because
  // further copies of them loaded the window's advance more than they saved.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_data <= '0;
      win_bits <= '0;
      win_empty <= 1'b1;
      win_first_copy <= 1'b0;
      win_segment_bits <= '0;
    end else begin
      win_data <= win_next_data;
      win_bits <= win_next_bits;
      win_empty <= win_next_empty;
      win_first_copy <= win_next_first;
      win_segment_bits <= win_next_first ? 7'd0 : win_next_bits;
    end
  end

  // outputs of each syntax module
  logic [5:0]   take_len_h264;
  logic         skip_segment_h264;
  logic         blk_start_h264;
  logic [3:0]   blk_kind_h264;
  logic [3:0]   blk_index_h264;
  logic         blk_cr_h264;
  logic         blk_coded_h264;
  logic         m2_intra_vlc_format_h264;
  logic         pic_start_h264;
  logic [6:0]   pic_width_mbs_h264;
  logic         pic_mbaff_h264;
  logic         pic_high_profile_h264;
  logic [12:0]  slice_first_mb_h264;
  logic         mb_start_h264;
  logic [12:0]  mb_addr_h264;
  logic         mb_field_h264;
  logic         mb_field_valid_h264;
  logic         mb_intra_h264;
  logic         mb_pcm_h264;
  logic         mb_i16_no_ac_h264;
  logic         mb_end_h264;
  logic         skip_start_h264;
  logic [12:0]  skip_first_h264;
  logic [12:0]  skip_count_h264;
  logic         ps_wr_req_h264;
  logic         ps_wr_pic_h264;
  logic [6:0]   ps_wr_addr_h264;
  logic [31:0]  ps_wr_data_h264;
  logic         ps_rd_req_h264;
  logic         ps_rd_pic_h264;
  logic [6:0]   ps_rd_addr_h264;
  logic         rec_valid_h264;
  logic         rec_early_h264;
  logic         rec_block_armed_h264;
  lane_rec_t    rec_h264;
  logic [5:0]   rec_take_h264;

  logic [5:0]   take_len_mpeg2;
  logic         skip_segment_mpeg2;
  logic         blk_start_mpeg2;
  logic [3:0]   blk_kind_mpeg2;
  logic [3:0]   blk_index_mpeg2;
  logic         blk_cr_mpeg2;
  logic         blk_coded_mpeg2;
  logic         m2_intra_vlc_format_mpeg2;
  logic         pic_start_mpeg2;
  logic [6:0]   pic_width_mbs_mpeg2;
  logic         pic_mbaff_mpeg2;
  logic         pic_high_profile_mpeg2;
  logic [12:0]  slice_first_mb_mpeg2;
  logic         mb_start_mpeg2;
  logic [12:0]  mb_addr_mpeg2;
  logic         mb_field_mpeg2;
  logic         mb_field_valid_mpeg2;
  logic         mb_intra_mpeg2;
  logic         mb_pcm_mpeg2;
  logic         mb_i16_no_ac_mpeg2;
  logic         skip_start_mpeg2;
  logic [12:0]  skip_first_mpeg2;
  logic [12:0]  skip_count_mpeg2;
  logic         ps_wr_req_mpeg2;
  logic         ps_wr_pic_mpeg2;
  logic [6:0]   ps_wr_addr_mpeg2;
  logic [31:0]  ps_wr_data_mpeg2;
  logic         ps_rd_req_mpeg2;
  logic         ps_rd_pic_mpeg2;
  logic [6:0]   ps_rd_addr_mpeg2;
  logic         rec_valid_mpeg2;
  logic         rec_early_mpeg2;
  logic         rec_block_armed_mpeg2;
  logic         rec_block_last_mpeg2;
  lane_rec_t    rec_mpeg2;
  logic [5:0]   rec_take_mpeg2;

  h264_syntax #(
    .SPS_IDS (SPS_IDS),
    .PPS_IDS (PPS_IDS)
  ) u_h264 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_clear          (lane_clear),
    .active              (!mpeg2),
    .win_data            (win_data),
    .win_bits            (win_bits),
    .win_end             (win_end),
    .win_first           (win_first_copy),
    .win_segment_bits    (win_segment_bits),
    .win_empty           (win_empty),
    .win_short           (win_data[63:53]),
    .win_lead            (win_data[63:32]),
    .win_tail_taken      (win_tail_taken),
    .win_tail_dropped    (win_tail_dropped),
    .show_tail           (win_show_tail),
    .take_len            (take_len_h264),
    .skip_segment        (skip_segment_h264),
    .blk_start           (blk_start_h264),
    .blk_kind            (blk_kind_h264),
    .blk_index           (blk_index_h264),
    .blk_cr              (blk_cr_h264),
    .blk_coded           (blk_coded_h264),
    .m2_intra_vlc_format (m2_intra_vlc_format_h264),
    .blk_busy            (blk_busy),
    .blk_done            (blk_done),
    .blk_total_coeff     (blk_total_coeff),
    .blk_fault           (blk_fault),
    .blk_fault_code      (blk_fault_code),
    .blk_fault_element   (blk_fault_element),
    .coef_take_len       (coef_take_len),
    .pic_start           (pic_start_h264),
    .pic_width_mbs       (pic_width_mbs_h264),
    .pic_mbaff           (pic_mbaff_h264),
    .pic_high_profile    (pic_high_profile_h264),
    .slice_first_mb      (slice_first_mb_h264),
    .mb_start            (mb_start_h264),
    .mb_addr             (mb_addr_h264),
    .mb_field            (mb_field_h264),
    .mb_field_valid      (mb_field_valid_h264),
    .mb_intra            (mb_intra_h264),
    .mb_pcm              (mb_pcm_h264),
    .mb_i16_no_ac        (mb_i16_no_ac_h264),
    .mb_end              (mb_end_h264),
    .skip_start          (skip_start_h264),
    .skip_first          (skip_first_h264),
    .skip_count          (skip_count_h264),
    .skip_ready          (skip_ready),
    .nbr_ready           (nbr_ready),
    .above_pair_field    (above_pair_field),
    .mb_max_level        (mb_max_level),
    .mb_run_fault        (mb_run_fault),
    .ps_wr_req           (ps_wr_req_h264),
    .ps_wr_pic           (ps_wr_pic_h264),
    .ps_wr_addr          (ps_wr_addr_h264),
    .ps_wr_data          (ps_wr_data_h264),
    .ps_wr_gnt           (ps_wr_gnt),
    .ps_rd_req           (ps_rd_req_h264),
    .ps_rd_pic           (ps_rd_pic_h264),
    .ps_rd_addr          (ps_rd_addr_h264),
    .ps_rd_gnt           (ps_rd_gnt),
    .ps_rd_valid         (ps_rd_valid),
    .ps_rd_data          (ps_rd_data),
    .rec_valid           (rec_valid_h264),
    .rec_early           (rec_early_h264),
    .rec_block_armed     (rec_block_armed_h264),
    .rec                 (rec_h264),
    .rec_take            (rec_take_h264),
    .rec_ready           (rec_ready)
  );

  mpeg2_syntax #(
    .SPS_IDS (SPS_IDS),
    .PPS_IDS (PPS_IDS)
  ) u_mpeg2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_clear          (lane_clear),
    .active              (mpeg2),
    .win_data            (win_data),
    .win_bits            (win_bits),
    .win_end             (win_end),
    .win_first           (win_first),
    .take_len            (take_len_mpeg2),
    .skip_segment        (skip_segment_mpeg2),
    .blk_start           (blk_start_mpeg2),
    .blk_kind            (blk_kind_mpeg2),
    .blk_index           (blk_index_mpeg2),
    .blk_cr              (blk_cr_mpeg2),
    .blk_coded           (blk_coded_mpeg2),
    .m2_intra_vlc_format (m2_intra_vlc_format_mpeg2),
    .blk_busy            (blk_busy),
    .blk_done            (blk_done),
    .blk_total_coeff     (blk_total_coeff),
    .blk_fault           (blk_fault),
    .blk_fault_code      (blk_fault_code),
    .blk_fault_element   (blk_fault_element),
    .coef_take_len       (coef_take_len),
    .pic_start           (pic_start_mpeg2),
    .pic_width_mbs       (pic_width_mbs_mpeg2),
    .pic_mbaff           (pic_mbaff_mpeg2),
    .pic_high_profile    (pic_high_profile_mpeg2),
    .slice_first_mb      (slice_first_mb_mpeg2),
    .mb_start            (mb_start_mpeg2),
    .mb_addr             (mb_addr_mpeg2),
    .mb_field            (mb_field_mpeg2),
    .mb_field_valid      (mb_field_valid_mpeg2),
    .mb_intra            (mb_intra_mpeg2),
    .mb_pcm              (mb_pcm_mpeg2),
    .mb_i16_no_ac        (mb_i16_no_ac_mpeg2),
    .mb_end              (),
    .skip_start          (skip_start_mpeg2),
    .skip_first          (skip_first_mpeg2),
    .skip_count          (skip_count_mpeg2),
    .nbr_ready           (nbr_ready),
    .above_pair_field    (above_pair_field),
    .mb_max_level        (mb_max_level),
    .mb_run_fault        (mb_run_fault),
    .ps_wr_req           (ps_wr_req_mpeg2),
    .ps_wr_pic           (ps_wr_pic_mpeg2),
    .ps_wr_addr          (ps_wr_addr_mpeg2),
    .ps_wr_data          (ps_wr_data_mpeg2),
    .ps_wr_gnt           (ps_wr_gnt),
    .ps_rd_req           (ps_rd_req_mpeg2),
    .ps_rd_pic           (ps_rd_pic_mpeg2),
    .ps_rd_addr          (ps_rd_addr_mpeg2),
    .ps_rd_gnt           (ps_rd_gnt),
    .ps_rd_valid         (ps_rd_valid),
    .ps_rd_data          (ps_rd_data),
    .rec_valid           (rec_valid_mpeg2),
    .rec_early           (rec_early_mpeg2),
    .rec_block_armed     (rec_block_armed_mpeg2),
    .rec_block_last      (rec_block_last_mpeg2),
    .rec                 (rec_mpeg2),
    .rec_take            (rec_take_mpeg2),
    .rec_ready           (rec_ready)
  );

  // The block call hands the window to coef_vld from blk_start to blk_done.
  // The owner comes from registers, so each length passes one AND-OR gate.
  logic owner_coef;
  logic owner_h264;
  logic owner_mpeg2;

  assign owner_coef = blk_start || blk_busy;
  assign owner_h264 = !owner_coef && !mpeg2_select_block;
  assign owner_mpeg2 = !owner_coef && mpeg2_select_block;
  assign take_len = ({6{owner_coef}} & coef_take_len) | ({6{owner_h264}} & take_len_h264) |
                    ({6{owner_mpeg2}} & take_len_mpeg2);

  // Pass the neighbour unit's context from the H.264 module alone
  // coef_vld reads these only in its neighbour unit, which ignores them in
  // MPEG-2 mode, so no select stands between the parser's registers and the
  // neighbour unit's fetch decision.
  assign pic_start = pic_start_h264;
  assign pic_width_mbs = pic_width_mbs_h264;
  assign pic_mbaff = pic_mbaff_h264;
  assign slice_first_mb = slice_first_mb_h264;
  assign mb_addr = mb_addr_h264;
  assign mb_field = mb_field_h264;
  assign mb_field_valid = mb_field_valid_h264;
  assign mb_pcm = mb_pcm_h264;
  assign skip_start = skip_start_h264;
  assign skip_first = skip_first_h264;
  assign skip_count = skip_count_h264;

  // select the active standard
  // The selects are copies of mpeg2 that load with it, so they equal it in
  // every cycle.
  assign skip_segment = mpeg2_select_block ? skip_segment_mpeg2 : skip_segment_h264;
  assign blk_start = mpeg2_select_block ? blk_start_mpeg2 : blk_start_h264;
  assign blk_kind = mpeg2_select_block ? blk_kind_mpeg2 : blk_kind_h264;
  assign blk_index = mpeg2_select_block ? blk_index_mpeg2 : blk_index_h264;
  assign blk_cr = mpeg2_select_block ? blk_cr_mpeg2 : blk_cr_h264;
  assign blk_coded = mpeg2_select_block ? blk_coded_mpeg2 : blk_coded_h264;
  assign m2_intra_vlc_format = mpeg2_select_block ? m2_intra_vlc_format_mpeg2 : m2_intra_vlc_format_h264;
  assign pic_high_profile = mpeg2_select_block ? pic_high_profile_mpeg2 : pic_high_profile_h264;
  assign mb_start = mpeg2_select_block ? mb_start_mpeg2 : mb_start_h264;
  assign mb_intra = mpeg2_select_block ? mb_intra_mpeg2 : mb_intra_h264;
  assign mb_i16_no_ac = mpeg2_select_block ? mb_i16_no_ac_mpeg2 : mb_i16_no_ac_h264;
  assign ps_wr_req = mpeg2_select_record ? ps_wr_req_mpeg2 : ps_wr_req_h264;
  assign ps_wr_pic = mpeg2_select_record ? ps_wr_pic_mpeg2 : ps_wr_pic_h264;
  assign ps_wr_addr = mpeg2_select_record ? ps_wr_addr_mpeg2 : ps_wr_addr_h264;
  assign ps_wr_data = mpeg2_select_record ? ps_wr_data_mpeg2 : ps_wr_data_h264;
  assign ps_rd_req = mpeg2_select_record ? ps_rd_req_mpeg2 : ps_rd_req_h264;
  assign ps_rd_pic = mpeg2_select_record ? ps_rd_pic_mpeg2 : ps_rd_pic_h264;
  assign ps_rd_addr = mpeg2_select_record ? ps_rd_addr_mpeg2 : ps_rd_addr_h264;
  assign rec = mpeg2_select_record ? rec_mpeg2 : rec_h264;
  assign rec_take = mpeg2_select_record ? rec_take_mpeg2 : rec_take_h264;

  // Combine the record valid flags without a select
  // Each module's flag is low while it is inactive, so the OR equals the
  // active module's flag. A block's record is completed here from the armed
  // flags and blk_done, which equals each module's own rec_valid, so the block
  // end passes two gates on its way into the record FIFO's entry register.
  assign rec_valid = rec_early_h264 || rec_early_mpeg2 ||
                     (blk_done && ((rec_block_armed_h264 && !blk_fault) ||
                                   (rec_block_armed_mpeg2 && (blk_fault || rec_block_last_mpeg2))));

  // Pass the H.264 macroblock end alone, because coef_vld reads it only in
  // H.264 mode. The MPEG-2 end follows the block decode and would reach the
  // neighbour unit's registers through the shell's multiplexer.
  assign mb_end = mb_end_h264;

endmodule
