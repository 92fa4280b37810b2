// Coefficient VLC decoder

module coef_vld
  import vld_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_clear,
  input  logic         mpeg2,
  input  logic         mpeg2_handshake,

  // bit window
  input  logic [63:0]  win_data,
  // window count, zero while the window shows the next segment's first bit
  input  logic [6:0]   win_block_bits,
  input  logic         win_end,
  input  logic         win_first,

  // residual block call
  input  logic         blk_start,
  input  logic [3:0]   blk_kind,
  input  logic [3:0]   blk_index,
  input  logic         blk_cr,
  input  logic         blk_coded,
  input  logic         m2_intra_vlc_format,
  output logic         blk_busy,
  output logic [5:0]   coef_take_len,
  output logic         blk_done,
  output logic [4:0]   blk_total_coeff,
  output logic         blk_fault,
  output logic [7:0]   blk_fault_code,
  output logic [7:0]   blk_fault_element,

  // macroblock context
  input  logic         pic_start,
  input  logic [6:0]   pic_width_mbs,
  input  logic         pic_mbaff,
  input  logic         pic_high_profile,
  input  logic [12:0]  slice_first_mb,
  input  logic         mb_start,
  input  logic [12:0]  mb_addr,
  input  logic         mb_field,
  input  logic         mb_field_valid,
  input  logic         mb_intra,
  input  logic         mb_pcm,
  input  logic         mb_i16_no_ac,
  input  logic         mb_end,
  input  logic         skip_start,
  input  logic [12:0]  skip_first,
  input  logic [12:0]  skip_count,
  output logic         skip_ready,
  output logic         nbr_ready,
  output logic [119:0] above_pair_field,
  output logic [16:0]  mb_max_level,
  output logic         mb_run_fault,

  // neighbour row SRAM
  output logic         nbr_p0_en,
  output logic         nbr_p0_we,
  output logic [3:0]   nbr_p0_wmask,
  output logic [8:0]   nbr_p0_addr,
  output logic [31:0]  nbr_p0_wdata,
  input  logic [31:0]  nbr_p0_rdata,
  output logic         nbr_p1_en,
  output logic [8:0]   nbr_p1_addr,
  input  logic [31:0]  nbr_p1_rdata
);

  // codeword kinds
  localparam logic [2:0] K_IDLE  = 3'd0;
  localparam logic [2:0] K_TOKEN = 3'd1;
  localparam logic [2:0] K_SIGNS = 3'd2;
  localparam logic [2:0] K_LEVEL = 3'd3;
  localparam logic [2:0] K_ZEROS = 3'd4;
  localparam logic [2:0] K_RUN   = 3'd5;
  localparam logic [2:0] K_DC    = 3'd6;
  localparam logic [2:0] K_COEF  = 3'd7;

  // block keys for nC (chroma, Cr, block index)
  localparam logic [5:0] KEY_CB0 = 6'b10_0000;
  localparam logic [5:0] KEY_CR3 = 6'b11_0011;

  // block state
  logic [2:0]  kind;
  logic        blk_chroma_dc;
  logic        blk_ac;
  logic        blk_counted;
  logic        blk_luma_dc;
  logic [5:0]  blk_key;
  logic [4:0]  total_coeff;
  logic [1:0]  trailing_ones;
  logic [4:0]  levels_left;
  logic [2:0]  suffix_length;
  logic        one_bias;
  logic [4:0]  zeros_left;
  logic [3:0]  runs_left;
  logic        m2_first;
  logic        m2_b15;
  logic        m2_chroma;
  logic [6:0]  m2_position;
  logic [4:0]  m2_count;

  // macroblock accumulators
  logic [16:0] max_level;
  logic        run_fault;

  // nC from the neighbour unit
  logic [5:0]  want_key;
  logic [1:0]  nc_class;
  logic [5:0]  nc_key;
  logic        nc_valid;
  logic [3:0]  count_value;

  // Take the block parameters from the call in its first cycle
  logic        starting;
  logic        start_h264;
  logic [2:0]  eff_kind;
  logic        eff_chroma_dc;
  logic        eff_ac;
  logic        eff_counted;
  logic        eff_luma_dc;
  logic [5:0]  eff_key;
  logic        eff_first;
  logic        eff_b15;
  logic        eff_m2_chroma;
  logic [5:0]  start_key;

  assign starting = blk_start && kind == K_IDLE;
  assign start_h264 = blk_kind <= BLK_H264_CHROMA_AC;
  assign start_key = blk_kind == BLK_H264_CHROMA_AC ? {1'b1, blk_cr, 2'b00, blk_index[1:0]} :
                     blk_kind == BLK_H264_I16_DC ? 6'd0 : {2'b00, blk_index};

  always_comb begin
    if (starting) begin
      if (!blk_coded)
        eff_kind = K_IDLE;
      else if (start_h264)
        eff_kind = K_TOKEN;
      else if (blk_kind == BLK_M2_INTRA)
        eff_kind = K_DC;
      else
        eff_kind = K_COEF;
      eff_chroma_dc = blk_kind == BLK_H264_CHROMA_DC;
      eff_ac = blk_kind == BLK_H264_I16_AC || blk_kind == BLK_H264_CHROMA_AC;
      eff_counted = blk_kind == BLK_H264_LUMA4X4 || eff_ac;
      eff_luma_dc = blk_kind == BLK_H264_I16_DC;
      eff_key = start_key;
      eff_first = blk_kind == BLK_M2_NON_INTRA;
      eff_b15 = blk_kind == BLK_M2_INTRA && m2_intra_vlc_format;
      eff_m2_chroma = blk_index >= 4'd4;
    end
    else begin
      eff_kind = kind;
      eff_chroma_dc = blk_chroma_dc;
      eff_ac = blk_ac;
      eff_counted = blk_counted;
      eff_luma_dc = blk_luma_dc;
      eff_key = blk_key;
      eff_first = m2_first;
      eff_b15 = m2_b15;
      eff_m2_chroma = m2_chroma;
    end
  end

  // Select the decode parameters with the registered idle kind
  // blk_start only qualifies the decode at the end, so the block call's fanout
  // stays off the table inputs. While idle without a call, decode_active is low.
  logic        idle;
  logic [2:0]  start_kind;
  logic [2:0]  decode_kind;
  logic        decode_active;
  logic        decode_chroma_dc;
  logic        decode_ac;
  logic [5:0]  decode_key;
  logic        decode_first;
  logic        decode_b15;
  logic        decode_m2_chroma;

  assign idle = kind == K_IDLE;

  always_comb begin
    if (start_h264)
      start_kind = K_TOKEN;
    else if (blk_kind == BLK_M2_INTRA)
      start_kind = K_DC;
    else
      start_kind = K_COEF;
    if (idle) begin
      decode_kind = start_kind;
      decode_active = blk_start && blk_coded;
      decode_chroma_dc = blk_kind == BLK_H264_CHROMA_DC;
      decode_ac = blk_kind == BLK_H264_I16_AC || blk_kind == BLK_H264_CHROMA_AC;
      decode_key = start_key;
      decode_first = blk_kind == BLK_M2_NON_INTRA;
      decode_b15 = blk_kind == BLK_M2_INTRA && m2_intra_vlc_format;
      decode_m2_chroma = blk_index >= 4'd4;
    end
    else begin
      decode_kind = kind;
      decode_active = 1'b1;
      decode_chroma_dc = blk_chroma_dc;
      decode_ac = blk_ac;
      decode_key = blk_key;
      decode_first = m2_first;
      decode_b15 = m2_b15;
      decode_m2_chroma = m2_chroma;
    end
  end

  // Treat a window that shows the next segment as an empty, ended one
  // The window shows a spent segment for one cycle only, which a block can
  // miss while it waits for nC, and a block never starts at a segment's first
  // bit. The window gives its count as zero in that cycle from a register.
  logic [6:0] block_bits;
  logic       block_end;

  always_comb begin
    block_bits = win_block_bits;
    block_end = win_end || win_first;
  end

  // Compare the count with every codeword length once
  logic [32:0] room;

  always_comb begin
    for (int n = 0; n <= 32; n++)
      room[n] = block_bits >= 7'(n);
  end

  // Decode every codeword kind in parallel from the leading window bits
  logic        token_fits;
  logic        token_match;
  logic [4:0]  token_length;
  logic [4:0]  token_count;
  logic [1:0]  token_ones;
  logic        level_fits;
  logic [5:0]  level_length;
  logic        level_range;
  logic [2:0]  level_next_suffix;
  logic [15:0] level_magnitude;
  logic [17:0] level_prefix;
  logic        zeros_fits;
  logic        zeros_match;
  logic [3:0]  zeros_length;
  logic [4:0]  zeros_value;
  logic        run_fits;
  logic        run_match;
  logic [3:0]  run_length;
  logic [3:0]  run_value;
  logic        dct_fits;
  logic        dct_match;
  logic [4:0]  dct_length;
  logic        dct_eob;
  logic [5:0]  dct_run;
  logic [10:0] dct_magnitude;
  logic        dct_escape_fault;

  coef_token_table u_token (
    .bits          (win_data[63:48]),
    .nc_class      (nc_class),
    .chroma_dc     (decode_chroma_dc),
    .room          (room[16:0]),
    .fits          (token_fits),
    .match         (token_match),
    .length        (token_length),
    .total_coeff   (token_count),
    .trailing_ones (token_ones)
  );

  coef_level_decode u_level (
    .bits               (win_data[63:32]),
    .win_bits           (block_bits),
    .suffix_length      (suffix_length),
    .one_bias           (one_bias),
    .high_profile       (pic_high_profile),
    .fits               (level_fits),
    .length             (level_length),
    .range_fault        (level_range),
    .next_suffix_length (level_next_suffix),
    .prefix_hot         (level_prefix)
  );

  // The value has a module of its own, because synthesis maps each module
  // against its own worst path and the length must not wait for the adder.
  coef_level_value u_level_value (
    .bits          (win_data[63:32]),
    .prefix_hot    (level_prefix),
    .suffix_length (suffix_length),
    .one_bias      (one_bias),
    .magnitude     (level_magnitude)
  );

  coef_total_zeros u_zeros (
    .bits        (win_data[63:55]),
    .total_coeff (total_coeff[3:0]),
    .chroma_dc   (blk_chroma_dc),
    .room        (room[9:0]),
    .fits        (zeros_fits),
    .match       (zeros_match),
    .length      (zeros_length),
    .total_zeros (zeros_value)
  );

  coef_run_before u_run (
    .bits       (win_data[63:53]),
    .zeros_left (zeros_left[4:3] != 2'd0 ? 4'd15 : zeros_left[3:0]),
    .room       (room[11:0]),
    .fits       (run_fits),
    .match      (run_match),
    .length     (run_length),
    .run        (run_value)
  );

  coef_mpeg2_dct u_dct (
    .bits         (win_data[63:40]),
    .intra_dc     (decode_kind == K_DC),
    .chroma       (decode_m2_chroma),
    .first        (decode_first),
    .table_b15    (decode_b15),
    .room         (room[24:0]),
    .fits         (dct_fits),
    .match        (dct_match),
    .length       (dct_length),
    .end_of_block (dct_eob),
    .run          (dct_run),
    .magnitude    (dct_magnitude),
    .escape_fault (dct_escape_fault)
  );

  // Check that the neighbour counts of this block are registered
  logic nc_hit;
  logic token_ready;

  assign nc_hit = nc_valid && nc_key == decode_key;
  assign token_ready = decode_chroma_dc || nc_hit;

  // Select the fits bit and the faults of the current kind
  // A code that matches nothing needs the table's longest code length to be told from a short window.
  logic        fits;
  logic        no_match;
  logic        out_of_range;
  logic [7:0]  element;
  logic [4:0]  max_coeff;

  assign max_coeff = decode_chroma_dc ? 5'd4 : decode_ac ? 5'd15 : 5'd16;

  always_comb begin
    fits = 1'b0;
    no_match = 1'b0;
    out_of_range = 1'b0;
    element = EL_COEFF_TOKEN;
    case (decode_kind)
      K_TOKEN: begin
        fits = token_fits;
        no_match = !token_match;
        out_of_range = token_count == 5'd16 && decode_ac;
      end
      K_SIGNS: begin
        fits = room[6'(trailing_ones)];
        element = EL_LEVEL_PREFIX;
      end
      K_LEVEL: begin
        fits = level_fits;
        out_of_range = level_range;
        element = EL_LEVEL_PREFIX;
      end
      K_ZEROS: begin
        fits = zeros_fits;
        no_match = !zeros_match;
        element = EL_TOTAL_ZEROS;
      end
      K_RUN: begin
        fits = run_fits;
        no_match = !run_match;
        element = EL_RUN_BEFORE;
      end
      K_DC: begin
        fits = dct_fits;
        element = EL_M2_DCT_DC_SIZE;
      end
      K_COEF: begin
        fits = dct_fits;
        no_match = !dct_match;
        out_of_range = dct_escape_fault;
        element = (dct_match && dct_escape_fault) ? EL_M2_ESCAPE_LEVEL : EL_M2_DCT_COEFFICIENT;
      end
      default: ;
    endcase
  end

  // Decide whether the codeword is taken, waits or ends the block with a fault
  logic active;
  logic waiting_nc;
  logic truncated;
  logic decodable;
  logic vlc_fault;
  logic range_fault;
  logic take;
  logic fault;

  assign active = decode_active;
  assign waiting_nc = active && decode_kind == K_TOKEN && !token_ready;
  assign truncated = active && !waiting_nc && !fits && block_end;
  assign decodable = active && !waiting_nc && fits;
  assign vlc_fault = decodable && no_match;
  assign range_fault = decodable && !no_match && out_of_range;
  assign take = decodable && !no_match && !out_of_range;
  assign fault = truncated || vlc_fault || range_fault;

  // Form the window's length in a module of its own
  // The decision above also drives the block registers, and synthesis maps each
  // module against its own worst path, so the length repeats it apart from
  // their buffer tree and from the deeper logic of this module.
  coef_length u_length (
    .decode_kind      (decode_kind),
    .decode_active    (decode_active),
    .decode_ac        (decode_ac),
    .token_ready      (token_ready),
    .room             (room[3:0]),
    .token_fits       (token_fits),
    .token_match      (token_match),
    .token_length     (token_length),
    .token_count      (token_count),
    .trailing_ones    (trailing_ones),
    .level_fits       (level_fits),
    .level_length     (level_length),
    .level_range      (level_range),
    .zeros_fits       (zeros_fits),
    .zeros_match      (zeros_match),
    .zeros_length     (zeros_length),
    .run_fits         (run_fits),
    .run_match        (run_match),
    .run_length       (run_length),
    .dct_fits         (dct_fits),
    .dct_match        (dct_match),
    .dct_length       (dct_length),
    .dct_escape_fault (dct_escape_fault),
    .take_len         (coef_take_len)
  );

  // Choose the next kind beside the length
  logic [2:0]  next_kind;
  logic [4:0]  zeros_after_run;
  logic        run_too_long;
  logic        zeros_too_many;
  logic [7:0]  position_sum;
  logic [6:0]  next_position;

  assign run_too_long = {1'b0, run_value} > zeros_left;
  assign zeros_after_run = run_too_long ? 5'd0 : zeros_left - {1'b0, run_value};
  assign zeros_too_many = zeros_value > max_coeff - total_coeff;
  assign position_sum = {1'b0, starting ? 7'd0 : m2_position} + {2'b00, dct_run} + 8'd1;
  assign next_position = position_sum > 8'd64 ? 7'd65 : position_sum[6:0];

  always_comb begin
    next_kind = K_IDLE;
    case (decode_kind)
      K_TOKEN:
        if (token_count == 5'd0)
          next_kind = K_IDLE;
        else if (token_ones != 2'd0)
          next_kind = K_SIGNS;
        else
          next_kind = K_LEVEL;
      K_SIGNS:
        if (levels_left != 5'd0)
          next_kind = K_LEVEL;
        else if (total_coeff < max_coeff)
          next_kind = K_ZEROS;
      K_LEVEL:
        if (levels_left > 5'd1)
          next_kind = K_LEVEL;
        else if (total_coeff < max_coeff)
          next_kind = K_ZEROS;
      K_ZEROS:
        if (zeros_value != 5'd0 && total_coeff > 5'd1)
          next_kind = K_RUN;
      K_RUN:
        if (runs_left > 4'd1 && zeros_after_run != 5'd0)
          next_kind = K_RUN;
      K_DC:
        next_kind = K_COEF;
      K_COEF:
        if (!dct_eob)
          next_kind = K_COEF;
      default: ;
    endcase
  end

  // Report the end of the block
  // Each standard's end is formed from its own kinds, and the mode picks one at
  // the end. The H.264 end therefore never passes the MPEG-2 DCT decode on its
  // way to the parser's call register. Each standard's parser starts only
  // blocks of its own kinds, so both ends equal the combined one.
  logic h264_fits;
  logic h264_stop;
  logic h264_last;
  logic h264_end;
  logic m2_end;

  always_comb begin
    h264_fits = 1'b0;
    h264_stop = 1'b0;
    h264_last = 1'b0;
    case (decode_kind)
      K_TOKEN: begin
        h264_fits = token_fits;
        h264_stop = !token_match || (token_count == 5'd16 && decode_ac);
        h264_last = token_count == 5'd0;
      end
      K_SIGNS: begin
        h264_fits = room[6'(trailing_ones)];
        h264_last = levels_left == 5'd0 && total_coeff >= max_coeff;
      end
      K_LEVEL: begin
        h264_fits = level_fits;
        h264_stop = level_range;
        h264_last = levels_left <= 5'd1 && total_coeff >= max_coeff;
      end
      K_ZEROS: begin
        h264_fits = zeros_fits;
        h264_stop = !zeros_match;
        h264_last = zeros_value == 5'd0 || total_coeff <= 5'd1;
      end
      K_RUN: begin
        h264_fits = run_fits;
        h264_stop = !run_match;
        h264_last = runs_left <= 4'd1 || zeros_after_run == 5'd0;
      end
      default: ;
    endcase
  end

  assign h264_end = active && !waiting_nc && (h264_fits ? (h264_stop || h264_last) : block_end);
  assign m2_end = active && (dct_fits ? (decode_kind == K_COEF && (!dct_match || dct_escape_fault || dct_eob)) :
                                        block_end);

  assign blk_busy = kind != K_IDLE;
  assign blk_done = (starting && !blk_coded) || (mpeg2 ? m2_end : h264_end);
  assign blk_fault = fault;
  assign blk_fault_element = element;

  always_comb begin
    if (truncated)
      blk_fault_code = EV_SYNTAX_TRUNCATED;
    else if (vlc_fault)
      blk_fault_code = EV_SYNTAX_VLC;
    else
      blk_fault_code = EV_SYNTAX_RANGE;
  end

  always_comb begin
    if (starting && !blk_coded)
      blk_total_coeff = '0;
    else if (decode_kind == K_TOKEN)
      blk_total_coeff = token_count;
    else if (decode_kind == K_DC || decode_kind == K_COEF)
      blk_total_coeff = m2_count;
    else
      blk_total_coeff = total_coeff;
  end

  // Register the block state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= K_IDLE;
      blk_chroma_dc <= 1'b0;
      blk_ac <= 1'b0;
      blk_counted <= 1'b0;
      blk_luma_dc <= 1'b0;
      blk_key <= KEY_CR3;
      total_coeff <= '0;
      trailing_ones <= '0;
      levels_left <= '0;
      suffix_length <= '0;
      one_bias <= 1'b0;
      zeros_left <= '0;
      runs_left <= '0;
      m2_first <= 1'b0;
      m2_b15 <= 1'b0;
      m2_chroma <= 1'b0;
      m2_position <= '0;
      m2_count <= '0;
    end
    else if (lane_clear) begin
      kind <= K_IDLE;
      blk_chroma_dc <= 1'b0;
      blk_key <= KEY_CR3;
    end
    else begin
      if (starting) begin
        blk_chroma_dc <= eff_chroma_dc;
        blk_ac <= eff_ac;
        blk_counted <= eff_counted;
        blk_luma_dc <= eff_luma_dc;
        m2_first <= eff_first;
        m2_b15 <= eff_b15;
        m2_chroma <= eff_m2_chroma;
        m2_position <= '0;
        m2_count <= '0;
        if (start_h264)
          blk_key <= start_key;
      end
      else if (mb_start) begin
        blk_key <= KEY_CR3;
        blk_chroma_dc <= 1'b0;
        blk_luma_dc <= 1'b0;
      end

      if (fault)
        kind <= K_IDLE;
      else if (take) begin
        kind <= next_kind;
        case (decode_kind)
          K_TOKEN: begin
            total_coeff <= token_count;
            trailing_ones <= token_ones;
            levels_left <= token_count - {3'd0, token_ones};
            suffix_length <= (token_count > 5'd10 && token_ones != 2'd3) ? 3'd1 : 3'd0;
            one_bias <= token_ones != 2'd3;
          end
          K_LEVEL: begin
            levels_left <= levels_left - 5'd1;
            suffix_length <= level_next_suffix;
            one_bias <= 1'b0;
          end
          K_ZEROS: begin
            zeros_left <= zeros_value;
            runs_left <= total_coeff[3:0] - 4'd1;
          end
          K_RUN: begin
            zeros_left <= zeros_after_run;
            runs_left <= runs_left - 4'd1;
          end
          K_DC: begin
            m2_position <= 7'd1;
            m2_count <= 5'd1;
          end
          K_COEF: begin
            m2_first <= 1'b0;
            if (!dct_eob) begin
              m2_position <= next_position;
              if (starting)
                m2_count <= 5'd1;
              else if (m2_count != 5'd31)
                m2_count <= m2_count + 5'd1;
            end
          end
          default: ;
        endcase
      end
      else if (starting)
        kind <= eff_kind;
    end
  end

  // Hand the new count to the neighbour unit
  // Arm the count write from registers
  // The neighbour unit completes the write from the token table's outputs in
  // a module of its own. Synthesis merges a copy formed here with the decision
  // over every kind, which puts the MPEG-2 table on the path into the counts.
  logic count_armed;

  assign count_armed = active && decode_kind == K_TOKEN && token_ready && eff_counted;
  assign count_value = token_count == 5'd16 ? 4'd15 : token_count[3:0];

  // Ask for the nC of this block while it waits, else of the block that follows it
  // Intra 16x16 AC block 0 shares the neighbours of the DC block, so the DC block asks for its own key.
  logic [5:0] successor;

  always_comb begin
    if (eff_luma_dc)
      successor = eff_key;
    else if (eff_chroma_dc)
      successor = KEY_CB0;
    else if (eff_key[5]) begin
      if (eff_key[1:0] != 2'd3)
        successor = eff_key + 6'd1;
      else if (!eff_key[4])
        successor = 6'b11_0000;
      else
        successor = 6'd0;
    end
    else if (eff_key[3:0] != 4'd15)
      successor = eff_key + 6'd1;
    else
      successor = KEY_CB0;
  end

  assign want_key = waiting_nc ? eff_key : successor;

  coef_neighbours u_neighbours (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_clear       (lane_clear),
    .mpeg2            (mpeg2),
    .mpeg2_handshake  (mpeg2_handshake),
    .pic_start        (pic_start),
    .pic_width_mbs    (pic_width_mbs),
    .pic_mbaff        (pic_mbaff),
    .slice_first_mb   (slice_first_mb),
    .mb_start         (mb_start),
    .mb_addr          (mb_addr),
    .mb_field         (mb_field),
    .mb_field_valid   (mb_field_valid),
    .mb_pcm           (mb_pcm),
    .mb_end           (mb_end),
    .skip_start       (skip_start),
    .skip_first       (skip_first),
    .skip_count       (skip_count),
    .skip_ready       (skip_ready),
    .nbr_ready        (nbr_ready),
    .above_pair_field (above_pair_field),
    .count_armed      (count_armed),
    .token_fits       (token_fits),
    .token_match      (token_match),
    .token_count      (token_count),
    .token_ac         (decode_ac),
    .count_key        (eff_key),
    .count_value      (count_value),
    .want_key         (want_key),
    .nc_class         (nc_class),
    .nc_key           (nc_key),
    .nc_valid         (nc_valid),
    .nbr_p0_en        (nbr_p0_en),
    .nbr_p0_we        (nbr_p0_we),
    .nbr_p0_wmask     (nbr_p0_wmask),
    .nbr_p0_addr      (nbr_p0_addr),
    .nbr_p0_wdata     (nbr_p0_wdata),
    .nbr_p1_en        (nbr_p1_en),
    .nbr_p1_addr      (nbr_p1_addr),
    .nbr_p1_rdata     (nbr_p1_rdata)
  );

  // Register the level and run fault of this cycle's codeword
  // The macroblock's largest level and run fault follow one cycle after the
  // codeword, so the level decode ends at a register and the comparison starts
  // from registers. The record FIFO fills them in one cycle after the record.
  logic        level_now;
  logic [16:0] magnitude_now;
  logic        run_fault_now;
  logic        level_q;
  logic [16:0] magnitude_q;
  logic        run_fault_q;

  always_comb begin
    level_now = take && (decode_kind == K_SIGNS || decode_kind == K_LEVEL || (decode_kind == K_COEF && !dct_eob));
    case (decode_kind)
      K_SIGNS: magnitude_now = 17'd1;
      K_LEVEL: magnitude_now = {1'b0, level_magnitude};
      default: magnitude_now = {6'd0, dct_magnitude};
    endcase
    run_fault_now = take && ((decode_kind == K_ZEROS && zeros_too_many) ||
                             (decode_kind == K_RUN && run_too_long) ||
                             (decode_kind == K_COEF && !dct_eob && position_sum > 8'd64));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= 1'b0;
      run_fault_q <= 1'b0;
    end
    else if (lane_clear || mb_start) begin
      level_q <= 1'b0;
      run_fault_q <= 1'b0;
    end
    else begin
      level_q <= level_now;
      run_fault_q <= run_fault_now;
    end
  end

  // The magnitude is read only with level_q, so it carries no reset.
  always_ff @(posedge clk) begin
    magnitude_q <= magnitude_now;
  end

  assign mb_max_level = (level_q && magnitude_q > max_level) ? magnitude_q : max_level;
  assign mb_run_fault = run_fault || run_fault_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_level <= '0;
      run_fault <= 1'b0;
    end
    else if (lane_clear || mb_start) begin
      max_level <= '0;
      run_fault <= 1'b0;
    end
    else begin
      max_level <= mb_max_level;
      run_fault <= mb_run_fault;
    end
  end

endmodule
