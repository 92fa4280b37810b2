// Ellwangen-VLD top level

module vld
  import vld_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                stc_clk,
  input  logic                stc_rst_n,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  input  logic [LANES-1:0]    es_valid,
  output logic [LANES-1:0]    es_ready,
  input  logic [32*LANES-1:0] es_data,
  input  logic [2*LANES-1:0]  es_bytes,
  input  logic [LANES-1:0]    es_dts_valid,
  input  logic [33*LANES-1:0] es_dts,

  output logic                ev_valid,
  input  logic                ev_ready,
  output logic [31:0]         ev_data,

  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data
);

  localparam int SPS_IDS = (LANES <= 4) ? 32 : 16;
  localparam int PPS_IDS = (LANES <= 4) ? 128 : 64;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n;
  logic ring_reset_n;
  logic stc_reset_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  reset_sync u_stc_reset (
    .clk       (stc_clk),
    .rst_n_in  (stc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (stc_reset_n)
  );

  // Configuration
  logic [LANES-1:0]        lane_enable;
  logic [LANES-1:0]        lane_enable_next;
  logic [LANES-1:0]        checks_enable;
  logic [LANES-1:0]        buffer_enable;
  logic [LANES-1:0]        store_enable;
  logic [LANES-1:0]        lane_mpeg2;
  logic [LANES-1:0][32:0]  time_offset;
  logic [LANES-1:0]        time_offset_written;
  logic [LANES-1:0][31:0]  buffer_size;
  logic [LANES-1:0]        buffer_size_written;
  logic [LANES-1:0][15:0]  mb_bits_limit;
  logic [LANES-1:0][16:0]  level_limit;
  logic [LANES-1:0][31:0]  mb_count;
  logic [LANES-1:0][19:0]  picture_count;
  logic [8:0]              queue_level;

  // Register access from the ring
  logic        access_valid;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_bad_address;

  // Lane outputs
  logic [LANES-1:0]        bm_valid;
  logic [LANES-1:0][5:0]   bm_bits;
  logic [LANES-1:0]        bm_au_start;
  logic [LANES-1:0][32:0]  bm_au_dts;

  logic [LANES-1:0]        ps_wr_req;
  logic [LANES-1:0]        ps_wr_pic;
  logic [LANES-1:0][6:0]   ps_wr_addr;
  logic [LANES-1:0][31:0]  ps_wr_data;
  logic [LANES-1:0]        ps_wr_gnt;
  logic [LANES-1:0]        ps_rd_req;
  logic [LANES-1:0]        ps_rd_pic;
  logic [LANES-1:0][6:0]   ps_rd_addr;
  logic [LANES-1:0]        ps_rd_gnt;
  logic [LANES-1:0]        ps_rd_valid;
  logic [LANES-1:0][31:0]  ps_rd_data;

  logic [LANES-1:0]        rec_valid;
  logic [LANES-1:0]        rec_valid_next;
  lane_rec_t [LANES-1:0]   rec;
  logic [LANES-1:0]        rec_ready;

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane

    logic        stream_valid;
    logic        stream_ready;
    logic [31:0] stream_data;
    logic [1:0]  stream_bytes;
    logic        stream_dts_valid;
    logic [32:0] stream_dts;

    // Register the stream port at the pins
    // The lane sees es_valid one edge late and es_ready leaves one edge late, and it accounts for both.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stream_valid <= 1'b0;
        es_ready[i] <= 1'b0;
      end else begin
        stream_valid <= es_valid[i];
        es_ready[i] <= stream_ready;
      end
    end

    always_ff @(posedge clk) begin
      stream_data <= es_data[32*i +: 32];
      stream_bytes <= es_bytes[2*i +: 2];
      stream_dts_valid <= es_dts_valid[i];
      stream_dts <= es_dts[33*i +: 33];
    end

    vld_lane #(
      .SPS_IDS (SPS_IDS),
      .PPS_IDS (PPS_IDS)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .lane_enable    (lane_enable[i]),
      .mpeg2          (lane_mpeg2[i]),
      .es_valid       (stream_valid),
      .es_ready       (stream_ready),
      .es_data        (stream_data),
      .es_bytes       (stream_bytes),
      .es_dts_valid   (stream_dts_valid),
      .es_dts         (stream_dts),
      .bm_valid       (bm_valid[i]),
      .bm_bits        (bm_bits[i]),
      .bm_au_start    (bm_au_start[i]),
      .bm_au_dts      (bm_au_dts[i]),
      .ps_wr_req      (ps_wr_req[i]),
      .ps_wr_pic      (ps_wr_pic[i]),
      .ps_wr_addr     (ps_wr_addr[i]),
      .ps_wr_data     (ps_wr_data[i]),
      .ps_wr_gnt      (ps_wr_gnt[i]),
      .ps_rd_req      (ps_rd_req[i]),
      .ps_rd_pic      (ps_rd_pic[i]),
      .ps_rd_addr     (ps_rd_addr[i]),
      .ps_rd_gnt      (ps_rd_gnt[i]),
      .ps_rd_valid    (ps_rd_valid[i]),
      .ps_rd_data     (ps_rd_data[i]),
      .rec_valid      (rec_valid[i]),
      .rec_valid_next (rec_valid_next[i]),
      .rec            (rec[i]),
      .rec_ready      (rec_ready[i]),
      .picture_count  (picture_count[i])
    );

  end

  // Record arbiter
  logic       arb_valid;
  lane_rec_t  arb_rec;
  logic [2:0] arb_lane;
  logic       arb_ready;

  // The arbiter grants one cycle ahead, so it reads the enables of the next
  // cycle and never grants a lane in its clear cycle.
  rec_arb #(
    .LANES (LANES)
  ) u_rec_arb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable_next     (lane_enable_next),
    .lane_valid_next (rec_valid_next),
    .lane_rec        (rec),
    .lane_ready      (rec_ready),
    .out_valid       (arb_valid),
    .out_rec         (arb_rec),
    .out_lane        (arb_lane),
    .out_ready       (arb_ready)
  );

  // Legality checks
  logic        check_valid;
  logic        check_ready;
  logic [2:0]  check_lane;
  logic [7:0]  check_code;
  logic [19:0] check_picture;
  logic [12:0] check_mb;
  logic [17:0] check_detail;

  legality #(
    .LANES (LANES)
  ) u_legality (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_enable    (checks_enable),
    .level_limit    (level_limit),
    .mb_bits_limit  (mb_bits_limit),
    .rec_valid      (arb_valid),
    .rec            (arb_rec),
    .rec_lane       (arb_lane),
    .rec_ready      (arb_ready),
    .event_valid    (check_valid),
    .event_ready    (check_ready),
    .event_lane     (check_lane),
    .event_code     (check_code),
    .event_picture  (check_picture),
    .event_mb       (check_mb),
    .event_detail   (check_detail),
    .mb_count       (mb_count)
  );

  // System time
  logic        time_valid;
  logic [32:0] time_base;
  logic        time_restart;

  stc_time u_stc_time (
    .stc_clk      (stc_clk),
    .stc_rst_n    (stc_reset_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .time_valid   (time_valid),
    .time_base    (time_base),
    .time_restart (time_restart)
  );

  // Buffer models
  logic        bucket_event_valid;
  logic        bucket_event_ready;
  logic [2:0]  bucket_event_lane;
  logic [7:0]  bucket_event_code;
  logic [17:0] bucket_event_detail;

  buf_model #(
    .LANES (LANES)
  ) u_buf_model (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lane_enable  (buffer_enable),
    .time_offset  (time_offset),
    .time_offset_written (time_offset_written),
    .buffer_size  (buffer_size),
    .buffer_size_written (buffer_size_written),
    .bm_valid     (bm_valid),
    .bm_bits      (bm_bits),
    .bm_au_start  (bm_au_start),
    .bm_au_dts    (bm_au_dts),
    .time_valid   (time_valid),
    .time_base    (time_base),
    .time_restart (time_restart),
    .event_valid  (bucket_event_valid),
    .event_ready  (bucket_event_ready),
    .event_lane   (bucket_event_lane),
    .event_code   (bucket_event_code),
    .event_detail (bucket_event_detail)
  );

  // Parameter-set stores
  ps_store #(
    .LANES (LANES)
  ) u_ps_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lane_enable (store_enable),
    .wr_req      (ps_wr_req),
    .wr_pic      (ps_wr_pic),
    .wr_addr     (ps_wr_addr),
    .wr_data     (ps_wr_data),
    .wr_gnt      (ps_wr_gnt),
    .rd_req      (ps_rd_req),
    .rd_pic      (ps_rd_pic),
    .rd_addr     (ps_rd_addr),
    .rd_gnt      (ps_rd_gnt),
    .rd_valid    (ps_rd_valid),
    .rd_data     (ps_rd_data)
  );

  // Event queue
  event_queue u_event_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .check_valid      (check_valid),
    .check_ready      (check_ready),
    .check_lane       (check_lane),
    .check_code       (check_code),
    .check_picture    (check_picture),
    .check_mb         (check_mb),
    .check_detail     (check_detail),
    .bucket_valid     (bucket_event_valid),
    .bucket_ready     (bucket_event_ready),
    .bucket_lane      (bucket_event_lane),
    .bucket_code      (bucket_event_code),
    .bucket_detail    (bucket_event_detail),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_data          (ev_data),
    .queue_level      (queue_level)
  );

  // Copy LANE_ENABLE for each shared unit
  // Every copy loads the register's next value, so it equals LANE_ENABLE in every
  // cycle. The register itself drives the lanes. Separate instances keep
  // synthesis from merging the copies.
  config_copy #(
    .WIDTH (LANES)
  ) u_enable_checks (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (lane_enable_next),
    .q     (checks_enable)
  );

  config_copy #(
    .WIDTH (LANES)
  ) u_enable_buffer (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (lane_enable_next),
    .q     (buffer_enable)
  );

  config_copy #(
    .WIDTH (LANES)
  ) u_enable_store (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (lane_enable_next),
    .q     (store_enable)
  );

  // Register ring node
  ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .access_valid       (access_valid),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_bad_address (access_bad_address)
  );

  // Configuration and status registers
  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_bad_address (access_bad_address),
    .lane_enable        (lane_enable),
    .lane_enable_next   (lane_enable_next),
    .lane_mpeg2         (lane_mpeg2),
    .time_offset        (time_offset),
    .time_offset_written (time_offset_written),
    .buffer_size        (buffer_size),
    .buffer_size_written (buffer_size_written),
    .mb_bits_limit      (mb_bits_limit),
    .level_limit        (level_limit),
    .queue_level        (queue_level),
    .mb_count           (mb_count),
    .picture_count      (picture_count)
  );

endmodule
