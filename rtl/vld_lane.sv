// Decoder lane

module vld_lane
  import vld_pkg::*;
#(
  parameter int SPS_IDS = 32,
  parameter int PPS_IDS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // configuration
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
  output logic        rec_valid_next,
  output lane_rec_t   rec,
  input  logic        rec_ready,
  // status
  output logic [19:0] picture_count
);

  // lane enable and clear
  logic enabled_q;
  logic lane_clear;
  logic unit_enable;

  // unit clocks
  logic frontend_clk;
  logic parser_clk;
  logic coef_clk;
  logic rec_clk;

  // bit window
  logic [63:0] win_data;
  logic [6:0]  win_block_bits;
  logic [63:0] win_next_data;
  logic [6:0]  win_next_bits;
  logic        win_next_empty;
  logic        win_next_first;
  logic        win_end;
  logic        win_first;
  logic        win_tail_taken;
  logic        win_tail_dropped;
  logic        win_show_tail;
  logic [5:0]  take_len;
  logic        skip_segment;

  // residual block call
  logic        blk_start;
  logic [3:0]  blk_kind;
  logic [3:0]  blk_index;
  logic        blk_cr;
  logic        blk_coded;
  logic        m2_intra_vlc_format;
  logic        blk_busy;
  logic [5:0]  coef_take_len;
  logic        blk_done;
  logic [4:0]  blk_total_coeff;
  logic        blk_fault;
  logic [7:0]  blk_fault_code;
  logic [7:0]  blk_fault_element;

  // macroblock context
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

  // parser records
  logic       parser_rec_valid;
  lane_rec_t  parser_rec;
  logic [5:0] parser_rec_take;
  logic       parser_rec_ready;

  // neighbour row
  logic        nbr_p0_en;
  logic        nbr_p0_we;
  logic [3:0]  nbr_p0_wmask;
  logic [8:0]  nbr_p0_addr;
  logic [31:0] nbr_p0_wdata;
  logic [31:0] nbr_p0_rdata;
  logic        nbr_p1_en;
  logic [8:0]  nbr_p1_addr;
  logic [31:0] nbr_p1_rdata;

  // Clear the units in the first cycle after the lane is disabled, with their
  // clocks still running, so that a disabled lane rests in its reset state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
    end else begin
      enabled_q <= lane_enable;
    end
  end

  assign lane_clear = enabled_q && !lane_enable;
  assign unit_enable = lane_enable || enabled_q;

  // Register the standard once for each unit
  // The bit drives the selects of every unit. Each unit gets its own copy on the
  // ungated clock, so that no single flop drives the buffer trees of all three.
  // The copies are separate instances, which synthesis does not merge. A change
  // of LANE_CONFIG reaches the units one cycle later.
  logic mpeg2_frontend;
  logic mpeg2_parser;
  logic mpeg2_coef;

  config_copy u_mpeg2_frontend (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mpeg2),
    .q     (mpeg2_frontend)
  );

  config_copy u_mpeg2_parser (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mpeg2),
    .q     (mpeg2_parser)
  );

  config_copy u_mpeg2_coef (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mpeg2),
    .q     (mpeg2_coef)
  );

  // Select the parser shell's outputs from copies of their own
  // The shell's multiplexers toward coef_vld and toward the store and record
  // FIFO each take a copy, so the syntax modules' active inputs keep theirs.
  logic mpeg2_select_block;
  logic mpeg2_select_record;

  config_copy u_mpeg2_select_block (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mpeg2),
    .q     (mpeg2_select_block)
  );

  config_copy u_mpeg2_select_record (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mpeg2),
    .q     (mpeg2_select_record)
  );

  // Give coef_vld's skip and neighbour handshakes a copy of their own
  // Both reach the H.264 parser's acceptance, which the buffer tree of the
  // unit's own copy would delay.
  logic mpeg2_handshake;

  config_copy u_mpeg2_handshake (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mpeg2),
    .q     (mpeg2_handshake)
  );

  // one clock gate for each unit
  clk_gate u_gate_frontend (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (frontend_clk)
  );

  clk_gate u_gate_parser (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  clk_gate u_gate_coef (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  clk_gate u_gate_rec (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  bs_frontend u_frontend (
    .clk          (frontend_clk),
    .free_clk     (clk),
    .rst_n        (rst_n),
    .lane_clear   (lane_clear),
    .lane_enable  (lane_enable),
    .mpeg2        (mpeg2_frontend),
    .es_valid     (es_valid),
    .es_ready     (es_ready),
    .es_data      (es_data),
    .es_bytes     (es_bytes),
    .es_dts_valid (es_dts_valid),
    .es_dts       (es_dts),
    .bm_valid     (bm_valid),
    .bm_bits      (bm_bits),
    .bm_au_start  (bm_au_start),
    .bm_au_dts    (bm_au_dts),
    .win_data     (win_data),
    .win_bits     (),
    .win_block_bits (win_block_bits),
    .win_next_data (win_next_data),
    .win_next_bits (win_next_bits),
    .win_next_empty (win_next_empty),
    .win_next_first (win_next_first),
    .win_end      (win_end),
    .win_first    (win_first),
    .win_tail_taken   (win_tail_taken),
    .win_tail_dropped (win_tail_dropped),
    .win_show_tail    (win_show_tail),
    .take_len     (take_len),
    .skip_segment (skip_segment)
  );

  hdr_parser #(
    .SPS_IDS (SPS_IDS),
    .PPS_IDS (PPS_IDS)
  ) u_parser (
    .clk                 (parser_clk),
    .rst_n               (rst_n),
    .lane_clear          (lane_clear),
    .mpeg2               (mpeg2_parser),
    .mpeg2_select_block  (mpeg2_select_block),
    .mpeg2_select_record (mpeg2_select_record),
    .win_next_data       (win_next_data),
    .win_next_bits       (win_next_bits),
    .win_next_empty      (win_next_empty),
    .win_next_first      (win_next_first),
    .win_end             (win_end),
    .win_first           (win_first),
    .win_tail_taken      (win_tail_taken),
    .win_tail_dropped    (win_tail_dropped),
    .win_show_tail       (win_show_tail),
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
    .skip_ready          (skip_ready),
    .nbr_ready           (nbr_ready),
    .above_pair_field    (above_pair_field),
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
    .rec_valid           (parser_rec_valid),
    .rec                 (parser_rec),
    .rec_take            (parser_rec_take),
    .rec_ready           (parser_rec_ready)
  );

  coef_vld u_coef (
    .clk                 (coef_clk),
    .rst_n               (rst_n),
    .lane_clear          (lane_clear),
    .mpeg2               (mpeg2_coef),
    .mpeg2_handshake     (mpeg2_handshake),
    .win_data            (win_data),
    .win_block_bits      (win_block_bits),
    .win_end             (win_end),
    .win_first           (win_first),
    .blk_start           (blk_start),
    .blk_kind            (blk_kind),
    .blk_index           (blk_index),
    .blk_cr              (blk_cr),
    .blk_coded           (blk_coded),
    .m2_intra_vlc_format (m2_intra_vlc_format),
    .blk_busy            (blk_busy),
    .coef_take_len       (coef_take_len),
    .blk_done            (blk_done),
    .blk_total_coeff     (blk_total_coeff),
    .blk_fault           (blk_fault),
    .blk_fault_code      (blk_fault_code),
    .blk_fault_element   (blk_fault_element),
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
    .skip_ready          (skip_ready),
    .nbr_ready           (nbr_ready),
    .above_pair_field    (above_pair_field),
    .mb_max_level        (mb_max_level),
    .mb_run_fault        (mb_run_fault),
    .nbr_p0_en           (nbr_p0_en),
    .nbr_p0_we           (nbr_p0_we),
    .nbr_p0_wmask        (nbr_p0_wmask),
    .nbr_p0_addr         (nbr_p0_addr),
    .nbr_p0_wdata        (nbr_p0_wdata),
    .nbr_p0_rdata        (nbr_p0_rdata),
    .nbr_p1_en           (nbr_p1_en),
    .nbr_p1_addr         (nbr_p1_addr),
    .nbr_p1_rdata        (nbr_p1_rdata)
  );

  lane_rec u_rec (
    .clk            (rec_clk),
    .rst_n          (rst_n),
    .lane_clear     (lane_clear),
    .in_valid       (parser_rec_valid),
    .in_rec         (parser_rec),
    .in_take        (parser_rec_take),
    .in_ready       (parser_rec_ready),
    .mb_max_level   (mb_max_level),
    .mb_run_fault   (mb_run_fault),
    .rec_valid      (rec_valid),
    .rec_valid_next (rec_valid_next),
    .rec            (rec),
    .rec_ready      (rec_ready),
    .picture_count  (picture_count)
  );

  sram_512x32 u_nbr (
    .clk      (coef_clk),
    .p0_en    (nbr_p0_en),
    .p0_we    (nbr_p0_we),
    .p0_wmask (nbr_p0_wmask),
    .p0_addr  (nbr_p0_addr),
    .p0_wdata (nbr_p0_wdata),
    .p0_rdata (nbr_p0_rdata),
    .p1_en    (nbr_p1_en),
    .p1_addr  (nbr_p1_addr),
    .p1_rdata (nbr_p1_rdata)
  );

endmodule
