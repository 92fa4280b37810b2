// Coefficient VLC decoder unit testbench

`timescale 1ns / 100ps

module coef_vld_tb;
  import vld_pkg::*;

  // ITU-T H.264 Table 9-5 by 4 * TotalCoeff + TrailingOnes, for nC classes 0 to 3 and then nC = -1

  localparam int CT_LEN [5][68] = '{
    '{1, 0, 0, 0, 6, 2, 0, 0, 8, 6, 3, 0, 9, 8, 7, 5, 10, 9, 8, 6, 11, 10, 9, 7, 13, 11, 10, 8, 13, 13, 11, 9, 13, 13, 13, 10, 14, 14, 13, 11, 14, 14, 14, 13, 15, 15, 14, 14, 15, 15, 15, 14, 16, 15, 15, 15, 16, 16, 16, 15, 16, 16, 16, 16, 16, 16, 16, 16},
    '{2, 0, 0, 0, 6, 2, 0, 0, 6, 5, 3, 0, 7, 6, 6, 4, 8, 6, 6, 4, 8, 7, 7, 5, 9, 8, 8, 6, 11, 9, 9, 6, 11, 11, 11, 7, 12, 11, 11, 9, 12, 12, 12, 11, 12, 12, 12, 11, 13, 13, 13, 12, 13, 13, 13, 13, 13, 14, 13, 13, 14, 14, 14, 13, 14, 14, 14, 14},
    '{4, 0, 0, 0, 6, 4, 0, 0, 6, 5, 4, 0, 6, 5, 5, 4, 7, 5, 5, 4, 7, 5, 5, 4, 7, 6, 6, 4, 7, 6, 6, 4, 8, 7, 7, 5, 8, 8, 7, 6, 9, 8, 8, 7, 9, 9, 8, 8, 9, 9, 9, 8, 10, 9, 9, 9, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10},
    '{6, 0, 0, 0, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6},
    '{2, 0, 0, 0, 6, 1, 0, 0, 6, 6, 3, 0, 6, 7, 7, 6, 6, 8, 8, 7, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}
  };

  localparam int CT_BITS [5][68] = '{
    '{1, 0, 0, 0, 5, 1, 0, 0, 7, 4, 1, 0, 7, 6, 5, 3, 7, 6, 5, 3, 7, 6, 5, 4, 15, 6, 5, 4, 11, 14, 5, 4, 8, 10, 13, 4, 15, 14, 9, 4, 11, 10, 13, 12, 15, 14, 9, 12, 11, 10, 13, 8, 15, 1, 9, 12, 11, 14, 13, 8, 7, 10, 9, 12, 4, 6, 5, 8},
    '{3, 0, 0, 0, 11, 2, 0, 0, 7, 7, 3, 0, 7, 10, 9, 5, 7, 6, 5, 4, 4, 6, 5, 6, 7, 6, 5, 8, 15, 6, 5, 4, 11, 14, 13, 4, 15, 10, 9, 4, 11, 14, 13, 12, 8, 10, 9, 8, 15, 14, 13, 12, 11, 10, 9, 12, 7, 11, 6, 8, 9, 8, 10, 1, 7, 6, 5, 4},
    '{15, 0, 0, 0, 15, 14, 0, 0, 11, 15, 13, 0, 8, 12, 14, 12, 15, 10, 11, 11, 11, 8, 9, 10, 9, 14, 13, 9, 8, 10, 9, 8, 15, 14, 13, 13, 11, 14, 10, 12, 15, 10, 13, 12, 11, 14, 9, 12, 8, 10, 13, 8, 13, 7, 9, 12, 9, 12, 11, 10, 5, 8, 7, 6, 1, 4, 3, 2},
    '{3, 0, 0, 0, 0, 1, 0, 0, 4, 5, 6, 0, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60, 61, 62, 63},
    '{1, 0, 0, 0, 7, 1, 0, 0, 4, 6, 1, 0, 3, 3, 2, 5, 2, 3, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}
  };

  // ITU-T H.264 Tables 9-7 and 9-8 by tzVlcIndex - 1 and total_zeros

  localparam int TZ_LEN [15][16] = '{
    '{1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9},
    '{3, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 6, 6, 6, 6, 0},
    '{4, 3, 3, 3, 4, 4, 3, 3, 4, 5, 5, 6, 5, 6, 0, 0},
    '{5, 3, 4, 4, 3, 3, 3, 4, 3, 4, 5, 5, 5, 0, 0, 0},
    '{4, 4, 4, 3, 3, 3, 3, 3, 4, 5, 4, 5, 0, 0, 0, 0},
    '{6, 5, 3, 3, 3, 3, 3, 3, 4, 3, 6, 0, 0, 0, 0, 0},
    '{6, 5, 3, 3, 3, 2, 3, 4, 3, 6, 0, 0, 0, 0, 0, 0},
    '{6, 4, 5, 3, 2, 2, 3, 3, 6, 0, 0, 0, 0, 0, 0, 0},
    '{6, 6, 4, 2, 2, 3, 2, 5, 0, 0, 0, 0, 0, 0, 0, 0},
    '{5, 5, 3, 2, 2, 2, 4, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{4, 4, 3, 3, 1, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{4, 4, 2, 1, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{3, 3, 1, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{2, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}
  };

  localparam int TZ_BITS [15][16] = '{
    '{1, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 1},
    '{7, 6, 5, 4, 3, 5, 4, 3, 2, 3, 2, 3, 2, 1, 0, 0},
    '{5, 7, 6, 5, 4, 3, 4, 3, 2, 3, 2, 1, 1, 0, 0, 0},
    '{3, 7, 5, 4, 6, 5, 4, 3, 3, 2, 2, 1, 0, 0, 0, 0},
    '{5, 4, 3, 7, 6, 5, 4, 3, 2, 1, 1, 0, 0, 0, 0, 0},
    '{1, 1, 7, 6, 5, 4, 3, 2, 1, 1, 0, 0, 0, 0, 0, 0},
    '{1, 1, 5, 4, 3, 3, 2, 1, 1, 0, 0, 0, 0, 0, 0, 0},
    '{1, 1, 1, 3, 3, 2, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 0, 1, 3, 2, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 0, 1, 3, 2, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 1, 1, 2, 1, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}
  };

  // ITU-T H.264 Table 9-9 (a)

  localparam int CTZ_LEN [3][4] = '{
    '{1, 2, 3, 3},
    '{1, 2, 2, 0},
    '{1, 1, 0, 0}
  };

  localparam int CTZ_BITS [3][4] = '{
    '{1, 1, 1, 0},
    '{1, 1, 0, 0},
    '{1, 0, 0, 0}
  };

  // ITU-T H.264 Table 9-10 by min(zerosLeft, 7) - 1 and run_before

  localparam int RB_LEN [7][15] = '{
    '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{2, 2, 2, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{2, 2, 2, 3, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{2, 2, 3, 3, 3, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{2, 3, 3, 3, 3, 3, 3, 0, 0, 0, 0, 0, 0, 0, 0},
    '{3, 3, 3, 3, 3, 3, 3, 4, 5, 6, 7, 8, 9, 10, 11}
  };

  localparam int RB_BITS [7][15] = '{
    '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{3, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{3, 2, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{3, 2, 3, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{3, 0, 1, 3, 2, 5, 4, 0, 0, 0, 0, 0, 0, 0, 0},
    '{7, 6, 5, 4, 3, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1}
  };

  // ISO/IEC 13818-2 Tables B.14 and B.15, with 111 run and level pairs, then escape and end of block

  localparam int DCT_RUN [111] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 5, 5, 5, 6, 6, 6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13, 14, 14, 15, 15, 16, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31};

  localparam int DCT_LEVEL [111] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 1, 2, 3, 4, 5, 1, 2, 3, 4, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};

  localparam int B14_CODE [113] = '{3, 4, 5, 6, 38, 33, 10, 29, 24, 19, 16, 26, 25, 24, 23, 31, 30, 29, 28, 27, 26, 25, 24, 23, 22, 21, 20, 19, 18, 17, 16, 24, 23, 22, 21, 20, 19, 18, 17, 16, 3, 6, 37, 12, 27, 22, 21, 31, 30, 29, 28, 27, 26, 25, 19, 18, 17, 16, 5, 4, 11, 20, 20, 7, 36, 28, 19, 6, 15, 18, 7, 9, 18, 5, 30, 20, 4, 21, 7, 17, 5, 17, 39, 16, 35, 26, 34, 25, 32, 24, 14, 23, 13, 22, 8, 21, 31, 26, 25, 23, 22, 31, 30, 29, 28, 27, 31, 30, 29, 28, 27, 1, 2};

  localparam int B14_LEN [113] = '{2, 4, 5, 7, 8, 8, 10, 12, 12, 12, 12, 13, 13, 13, 13, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 15, 15, 15, 15, 15, 15, 15, 15, 15, 3, 6, 8, 10, 12, 13, 13, 15, 15, 15, 15, 15, 15, 15, 16, 16, 16, 16, 4, 7, 10, 12, 13, 5, 8, 12, 13, 5, 10, 12, 6, 10, 13, 6, 12, 16, 6, 12, 7, 12, 7, 13, 8, 13, 8, 16, 8, 16, 8, 16, 10, 16, 10, 16, 10, 16, 12, 12, 12, 12, 12, 13, 13, 13, 13, 13, 16, 16, 16, 16, 16, 6, 2};

  localparam int B15_CODE [113] = '{2, 6, 7, 28, 29, 5, 4, 123, 124, 35, 34, 250, 251, 254, 255, 31, 30, 29, 28, 27, 26, 25, 24, 23, 22, 21, 20, 19, 18, 17, 16, 24, 23, 22, 21, 20, 19, 18, 17, 16, 2, 6, 121, 39, 32, 22, 21, 31, 30, 29, 28, 27, 26, 25, 19, 18, 17, 16, 5, 7, 252, 12, 20, 7, 38, 28, 19, 6, 253, 18, 7, 4, 18, 6, 30, 20, 4, 21, 5, 17, 120, 17, 122, 16, 33, 26, 37, 25, 36, 24, 5, 23, 7, 22, 13, 21, 31, 26, 25, 23, 22, 31, 30, 29, 28, 27, 31, 30, 29, 28, 27, 1, 6};

  localparam int B15_LEN [113] = '{2, 3, 4, 5, 5, 6, 6, 7, 7, 8, 8, 8, 8, 8, 8, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 14, 15, 15, 15, 15, 15, 15, 15, 15, 15, 3, 5, 7, 8, 8, 13, 13, 15, 15, 15, 15, 15, 15, 15, 16, 16, 16, 16, 5, 7, 8, 10, 13, 5, 8, 12, 13, 6, 8, 12, 6, 9, 13, 7, 12, 16, 7, 12, 7, 12, 7, 13, 7, 13, 8, 16, 8, 16, 8, 16, 9, 16, 9, 16, 10, 16, 12, 12, 12, 12, 12, 13, 13, 13, 13, 13, 16, 16, 16, 16, 16, 6, 4};

  // ISO/IEC 13818-2 Tables B.12 and B.13 by dct_dc_size

  localparam int DCL_CODE [12] = '{4, 0, 1, 5, 6, 14, 30, 62, 126, 254, 510, 511};

  localparam int DCL_LEN [12] = '{3, 2, 2, 3, 3, 4, 5, 6, 7, 8, 9, 9};

  localparam int DCC_CODE [12] = '{0, 1, 2, 6, 14, 30, 62, 126, 254, 510, 1022, 1023};

  localparam int DCC_LEN [12] = '{2, 2, 2, 3, 4, 5, 6, 7, 8, 9, 10, 10};

  localparam int MAX_BITS = 1 << 22;
  localparam int MAX_MBS = 8192;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6.25 clk = ~clk;

  // design ports
  logic         lane_clear = 1'b0;
  logic         mpeg2 = 1'b0;
  logic         mpeg2_handshake;
  logic [6:0]   win_block_bits;
  logic [63:0]  win_data;
  logic [6:0]   win_bits;
  logic         win_end;
  // Each block's bits belong to one segment, so the next segment's first bit never shows
  logic         win_first = 1'b0;
  logic         blk_start = 1'b0;
  logic [3:0]   blk_kind = '0;
  logic [3:0]   blk_index = '0;
  logic         blk_cr = 1'b0;
  logic         blk_coded = 1'b0;
  logic         m2_intra_vlc_format = 1'b0;
  logic         blk_busy;
  logic [5:0]   coef_take_len;
  logic         blk_done;
  logic [4:0]   blk_total_coeff;
  logic         blk_fault;
  logic [7:0]   blk_fault_code;
  logic [7:0]   blk_fault_element;
  logic         pic_start = 1'b0;
  logic [6:0]   pic_width_mbs = 7'd1;
  logic         pic_mbaff = 1'b0;
  logic         pic_high_profile = 1'b0;
  logic [12:0]  slice_first_mb = '0;
  logic         mb_start = 1'b0;
  logic [12:0]  mb_addr = '0;
  logic         mb_field = 1'b0;
  logic         mb_field_valid = 1'b0;
  logic         mb_intra = 1'b0;
  logic         mb_pcm = 1'b0;
  logic         mb_i16_no_ac = 1'b0;
  logic         mb_end;
  logic         mb_end_late = 1'b0;
  logic         last_block = 1'b0;
  logic         skip_start = 1'b0;
  logic [12:0]  skip_first = '0;
  logic [12:0]  skip_count = '0;
  logic         skip_ready;
  logic         nbr_ready;
  logic [119:0] above_pair_field;
  logic [16:0]  mb_max_level;
  logic         mb_run_fault;
  logic         nbr_p0_en;
  logic         nbr_p0_we;
  logic [3:0]   nbr_p0_wmask;
  logic [8:0]   nbr_p0_addr;
  logic [31:0]  nbr_p0_wdata;
  logic [31:0]  nbr_p0_rdata;
  logic         nbr_p1_en;
  logic [8:0]   nbr_p1_addr;
  logic [31:0]  nbr_p1_rdata;

  // The macroblock ends in the cycle of its last block's last codeword.
  assign mb_end = mb_end_late || (last_block && blk_done);

  // Drive the lane's copies of the standard bit and the block count
  assign mpeg2_handshake = mpeg2;
  assign win_block_bits = win_first ? 7'd0 : win_bits;

  coef_vld dut (.*);

  // Count the entry writes that overtake a skip run's zero writes
  // Bit 9 of the entry's address is counted apart, because the drop moves the writer by its weight.
  int chases = 0;
  int chases_bit9_clear = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_neighbours.chase) begin
      chases++;
      if (!dut.u_neighbours.write_mb[9])
        chases_bit9_clear++;
    end
  end

  // Count the entries that wait for a column more than 4,096 units ahead of the column tracker
  int far_entries = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_neighbours.end_write && !dut.u_neighbours.cur_col_valid &&
        int'(dut.u_neighbours.cur_addr) - int'(dut.u_neighbours.pos_unit) >= 4096)
      far_entries++;
  end

  // Count the slice starts that find an entry still waiting for its column
  int waiting_at_slice = 0;

  always @(posedge clk) begin
    if (rst_n && pic_start && dut.u_neighbours.write_pending && !dut.u_neighbours.write_addr_ok)
      waiting_at_slice++;
  end

  // Model the neighbour row SRAM
  // The address is taken at a rising edge, and the data follows 3 ns after the next falling edge.
  logic [31:0] sram [512];
  logic [8:0]  read_addr;
  logic        read_pending = 1'b0;
  int          errors = 0;
  int          checks = 0;

  always @(posedge clk) begin
    if (nbr_p0_en && nbr_p0_we)
      sram[nbr_p0_addr] <= nbr_p0_wdata;
    if (nbr_p0_en && nbr_p0_we && nbr_p1_en && nbr_p0_addr == nbr_p1_addr) begin
      $display("ERROR %0t: read and write of neighbour word %0d in one cycle", $time, nbr_p1_addr);
      errors++;
    end
    if (nbr_p1_en && nbr_p1_addr >= 9'd240) begin
      $display("ERROR %0t: neighbour read beyond 240 words at %0d", $time, nbr_p1_addr);
      errors++;
    end
    read_pending <= nbr_p1_en;
    read_addr <= nbr_p1_addr;
    nbr_p1_rdata <= 'x;
  end

  // Check that every read takes the word of the current macroblock's column
  int column_reads = 0;

  always @(posedge clk) begin
    int column;
    if (rst_n && nbr_p1_en && !mpeg2) begin
      column = (pic_mbaff ? int'(mb_addr) / 2 : int'(mb_addr)) % int'(pic_width_mbs);
      column_reads++;
      if (int'(nbr_p1_addr[8:1]) != column) begin
        if (errors < 20)
          $display("ERROR %0t: neighbour read of macroblock %0d at column %0d, expected column %0d", $time, mb_addr,
                   nbr_p1_addr[8:1], column);
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    if (read_pending)
      nbr_p1_rdata <= #3 sram[read_addr];
  end

  assign nbr_p0_rdata = '0;

  // Bit window over the generated stream
  bit   stream [MAX_BITS];
  int   total_bits;
  int   read_ptr;
  int   delivered;
  int   pace;

  function automatic void put_bits(input int value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      stream[total_bits] = value[i];
      total_bits++;
    end
  endfunction

  function automatic void put_string(input string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "0" || text[i] == "1") begin
        stream[total_bits] = text[i] == "1";
        total_bits++;
      end
    end
  endfunction

  always_comb begin
    int avail;
    avail = delivered - read_ptr;
    if (avail > 64)
      avail = 64;
    win_data = '0;
    for (int i = 0; i < 64; i++)
      if (i < avail)
        win_data[63 - i] = stream[read_ptr + i];
    win_bits = 7'(avail);
    win_end = delivered == total_bits && total_bits - read_ptr <= 64;
  end

  // Reference counts per 4x4 block (luma 0-15, Cb 16-19, Cr 20-23) and pair field flags
  int  counts [MAX_MBS][24];
  bit  pair_field [MAX_MBS];
  int  width;
  bit  mbaff_on;
  bit  high_on;
  int  slice_first;

  // Locate a neighbouring sample (ITU-T H.264, 6.4.12), giving its macroblock and position in it
  function automatic void locate(input int curr, input int xn, input int yn, input int max_w, input int max_h,
                                 output bit avail, output int mb, output int xw, output int yw);
    int  ym;
    int  pair;
    int  addr_a;
    int  addr_b;
    bit  avail_a;
    bit  avail_b;
    bit  frame;
    bit  top;
    avail = 1'b0;
    mb = curr;
    ym = yn;
    if (!mbaff_on) begin
      if (xn < 0 && yn >= 0) begin
        mb = curr - 1;
        avail = curr % width != 0 && mb >= slice_first;
      end
      else if (xn >= 0 && yn < 0) begin
        mb = curr - width;
        avail = mb >= slice_first && mb >= 0;
      end
      else
        avail = 1'b1;
    end
    else begin
      pair = curr / 2;
      addr_a = 2 * (pair - 1);
      addr_b = 2 * (pair - width);
      avail_a = pair % width != 0 && addr_a >= slice_first;
      avail_b = pair >= width && addr_b >= slice_first;
      frame = !pair_field[curr];
      top = curr % 2 == 0;
      if (xn < 0 && yn >= 0) begin
        avail = avail_a;
        if (frame && top) begin
          if (!pair_field[addr_a]) begin mb = addr_a; ym = yn; end
          else begin mb = addr_a + (yn % 2); ym = yn >> 1; end
        end
        else if (frame) begin
          if (!pair_field[addr_a]) begin mb = addr_a + 1; ym = yn; end
          else begin mb = addr_a + (yn % 2); ym = (yn + max_h) >> 1; end
        end
        else if (top) begin
          if (!pair_field[addr_a]) begin
            if (yn < max_h / 2) begin mb = addr_a; ym = yn << 1; end
            else begin mb = addr_a + 1; ym = (yn << 1) - max_h; end
          end
          else begin mb = addr_a; ym = yn; end
        end
        else begin
          if (!pair_field[addr_a]) begin
            if (yn < max_h / 2) begin mb = addr_a; ym = (yn << 1) + 1; end
            else begin mb = addr_a + 1; ym = (yn << 1) + 1 - max_h; end
          end
          else begin mb = addr_a + 1; ym = yn; end
        end
      end
      else if (xn >= 0 && yn < 0) begin
        if (frame && top) begin avail = avail_b; mb = addr_b + 1; ym = yn; end
        else if (frame) begin avail = 1'b1; mb = curr - 1; ym = yn; end
        else if (top) begin
          avail = avail_b;
          if (!pair_field[addr_b]) begin mb = addr_b + 1; ym = 2 * yn; end
          else begin mb = addr_b; ym = yn; end
        end
        else begin avail = avail_b; mb = addr_b + 1; ym = yn; end
      end
      else
        avail = 1'b1;
    end
    xw = (xn + max_w) % max_w;
    yw = (ym + max_h) % max_h;
  endfunction

  // Derive nC of a 4x4 block (ITU-T H.264, 9.2.1)
  function automatic int block_nc(input int curr, input bit chroma, input bit cr, input int index);
    int  result;
    int  x;
    int  y;
    int  size;
    int  n [2];
    bit  ok [2];
    int  mb;
    int  xw;
    int  yw;
    int  slot;
    if (chroma) begin
      x = 4 * (index % 2);
      y = 4 * (index / 2);
      size = 8;
    end
    else begin
      x = 8 * ((index / 4) % 2) + 4 * (index % 2);
      y = 8 * (index / 8) + 4 * ((index % 4) / 2);
      size = 16;
    end
    for (int side = 0; side < 2; side++) begin
      if (side == 0)
        locate(curr, x - 1, y, size, size, ok[side], mb, xw, yw);
      else
        locate(curr, x, y - 1, size, size, ok[side], mb, xw, yw);
      if (chroma)
        slot = 16 + 4 * cr + 2 * (yw / 4) + xw / 4;
      else
        slot = 8 * (yw / 8) + 4 * (xw / 8) + 2 * ((yw % 8) / 4) + (xw % 8) / 4;
      n[side] = ok[side] ? counts[mb][slot] : 0;
    end
    if (ok[0] && ok[1])
      result = (n[0] + n[1] + 1) >> 1;
    else if (ok[0])
      result = n[0];
    else
      result = n[1];
    last_nc = result;
    last_mb = curr;
    return result;
  endfunction

  function automatic int table_of(input int nc);
    if (nc < 0) return 4;
    if (nc < 2) return 0;
    if (nc < 4) return 1;
    if (nc < 8) return 2;
    return 3;
  endfunction

  // Find level_prefix for a level, counting the suffix ranges as the standard's levelCode does
  function automatic int level_code_of(input int level, input bit bias);
    int code;
    code = level > 0 ? 2 * level - 2 : -2 * level - 1;
    return bias ? code - 2 : code;
  endfunction

  function automatic int prefix_of(input int level, input int suffix_length, input bit bias, output int suffix,
                                   output int suffix_size);
    int code;
    int prefix;
    code = level_code_of(level, bias);
    prefix = 0;
    forever begin
      suffix_size = suffix_length;
      if (prefix == 14 && suffix_length == 0)
        suffix_size = 4;
      if (prefix >= 15)
        suffix_size = prefix - 3;
      if (code < (1 << suffix_size))
        break;
      code -= 1 << suffix_size;
      prefix++;
    end
    suffix = code;
    return prefix;
  endfunction

  function automatic int abs_of(input int value);
    return value < 0 ? -value : value;
  endfunction

  // Encode one CAVLC block with random content (ITU-T H.264, 7.3.5.3.2 and 9.2)
  function automatic void encode_h264(input int nc, input int max_coeff, output int total, output int max_mag,
                                      output bit run_fault);
    int levels [16];
    int ones;
    int suffix_length;
    int prefix;
    int suffix;
    int suffix_size;
    int zeros;
    int left;
    int run;
    int table_index;
    int mag;
    int limit;
    bit bias;
    case ($urandom_range(0, 9))
      0, 1:    total = 0;
      2, 3, 4: total = $urandom_range(1, max_coeff < 3 ? max_coeff : 3);
      5, 6:    total = $urandom_range(1, max_coeff < 8 ? max_coeff : 8);
      7, 8:    total = $urandom_range(0, max_coeff);
      default: total = max_coeff;
    endcase
    ones = $urandom_range(0, total < 3 ? total : 3);
    limit = high_on ? 17 : 15;
    for (int i = 0; i < total; i++) begin
      if (i < ones)
        mag = 1;
      else begin
        case ($urandom_range(0, 9))
          0, 1, 2, 3, 4, 5: mag = $urandom_range(1, 3);
          6, 7:             mag = $urandom_range(1, 40);
          8:                mag = $urandom_range(1, 3000);
          default:          mag = $urandom_range(1, 15000);
        endcase
        if (i == ones && ones < 3 && mag < 2)
          mag = 2;
      end
      levels[i] = $urandom_range(0, 1) ? -mag : mag;
    end
    table_index = table_of(nc);
    put_bits(CT_BITS[table_index][4 * total + ones], CT_LEN[table_index][4 * total + ones]);
    for (int i = 0; i < ones; i++)
      put_bits(levels[i] < 0, 1);
    suffix_length = (total > 10 && ones < 3) ? 1 : 0;
    max_mag = ones > 0 ? 1 : 0;
    for (int i = ones; i < total; i++) begin
      bias = i == ones && ones < 3;
      while (prefix_of(levels[i], suffix_length, bias, suffix, suffix_size) > limit)
        levels[i] = levels[i] / 2;
      if (bias && abs_of(levels[i]) < 2)
        levels[i] = levels[i] < 0 ? -2 : 2;
      prefix = prefix_of(levels[i], suffix_length, bias, suffix, suffix_size);
      put_bits(0, prefix);
      put_bits(1, 1);
      put_bits(suffix, suffix_size);
      mag = abs_of(levels[i]);
      if (mag > max_mag)
        max_mag = mag;
      if (suffix_length == 0)
        suffix_length = 1;
      if (mag > (3 << (suffix_length - 1)) && suffix_length < 6)
        suffix_length++;
    end
    run_fault = 1'b0;
    if (total > 0 && total < max_coeff) begin
      zeros = $urandom_range(0, max_coeff - total);
      if (max_coeff == 4)
        put_bits(CTZ_BITS[total - 1][zeros], CTZ_LEN[total - 1][zeros]);
      else
        put_bits(TZ_BITS[total - 1][zeros], TZ_LEN[total - 1][zeros]);
      left = zeros;
      for (int i = 0; i < total - 1 && left > 0; i++) begin
        run = $urandom_range(0, left);
        put_bits(RB_BITS[(left < 7 ? left : 7) - 1][run], RB_LEN[(left < 7 ? left : 7) - 1][run]);
        left -= run;
      end
    end
  endfunction

  // Encode one MPEG-2 block (ISO/IEC 13818-2, 7.2) with random content
  function automatic void encode_mpeg2(input bit intra, input bit b15, input bit chroma, output int coefficients,
                                       output int max_mag, output bit run_fault);
    int size;
    int count;
    int position;
    int run;
    int mag;
    int entry;
    bit negative;
    coefficients = 0;
    max_mag = 0;
    run_fault = 1'b0;
    position = 0;
    if (intra) begin
      size = $urandom_range(0, 11);
      if (chroma)
        put_bits(DCC_CODE[size], DCC_LEN[size]);
      else
        put_bits(DCL_CODE[size], DCL_LEN[size]);
      put_bits($urandom, size);
      coefficients = 1;
      position = 1;
    end
    count = $urandom_range(intra ? 0 : 1, 12);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 9))
        0, 1, 2, 3, 4: run = $urandom_range(0, 3);
        5, 6, 7:       run = $urandom_range(0, 31);
        default:       run = $urandom_range(0, 63);
      endcase
      case ($urandom_range(0, 9))
        0, 1, 2, 3, 4, 5: mag = $urandom_range(1, 3);
        6, 7, 8:          mag = $urandom_range(1, 40);
        default:          mag = $urandom_range(1, 2047);
      endcase
      negative = $urandom_range(0, 1);
      entry = -1;
      for (int j = 0; j < 111; j++)
        if (DCT_RUN[j] == run && DCT_LEVEL[j] == mag)
          entry = j;
      if ($urandom_range(0, 7) == 0)
        entry = -1;
      if (!intra && i == 0 && run == 0 && mag == 1) begin
        put_bits(1, 1);
        put_bits(negative, 1);
      end
      else if (entry >= 0) begin
        if (b15)
          put_bits(B15_CODE[entry], B15_LEN[entry]);
        else
          put_bits(B14_CODE[entry], B14_LEN[entry]);
        put_bits(negative, 1);
      end
      else begin
        put_bits(1, 6);
        put_bits(run, 6);
        put_bits(negative ? 4096 - mag : mag, 12);
      end
      position += run + 1;
      if (position > 64)
        run_fault = 1'b1;
      if (mag > max_mag)
        max_mag = mag;
      coefficients++;
    end
    if (b15)
      put_bits(B15_CODE[112], B15_LEN[112]);
    else
      put_bits(B14_CODE[112], B14_LEN[112]);
  endfunction

  // Call list of picture starts, skip runs, macroblocks and their blocks
  localparam int EV_PICTURE = 0;
  localparam int EV_SKIP    = 1;
  localparam int EV_MB      = 2;

  typedef struct {
    int kind;
    int index;
    bit cr;
    bit coded;
    bit after_gap;
    int bit_end;
    int total;
    int work;
    int max_after;
    bit run_after;
    bit fault;
    int code;
    int element;
    int nc;
    int mb;
  } block_t;

  typedef struct {
    int what;
    int addr;
    int count;
    bit field;
    bit field_late;
    bit pcm;
    bit intra;
    bit b15;
    int first_block;
    int block_count;
    int delay;
    bit pcm_fast;
  } event_t;

  block_t blocks [$];
  event_t events [$];
  int     mb_max;
  bit     mb_rf;
  int     last_nc;
  int     last_mb;
  bit     verbose;

  function automatic void add_block(input int kind, input int index, input bit cr, input bit coded,
                                    input bit after_gap, input int total, input int work, input int mag,
                                    input bit run_fault);
    block_t b;
    if (mag > mb_max)
      mb_max = mag;
    mb_rf = mb_rf || run_fault;
    b.kind = kind;
    b.index = index;
    b.cr = cr;
    b.coded = coded;
    b.after_gap = after_gap;
    b.bit_end = total_bits;
    b.total = total;
    b.work = work;
    b.max_after = mb_max;
    b.run_after = mb_rf;
    b.fault = 1'b0;
    b.code = 0;
    b.element = 0;
    b.nc = last_nc;
    b.mb = last_mb;
    blocks.push_back(b);
  endfunction

  // Generate the residual blocks of one coded H.264 macroblock
  function automatic void gen_h264_mb(input int addr, input bit gaps, input bit empty, input bit dense, output bit pcm);
    int  total;
    int  mag;
    bit  rf;
    int  cbp_luma;
    int  cbp_chroma;
    bit  i16;
    bit  gap;
    int  nc;
    mb_max = 0;
    mb_rf = 1'b0;
    for (int i = 0; i < 24; i++)
      counts[addr][i] = 0;
    pcm = !empty && !dense && $urandom_range(0, 39) == 0;
    if (pcm) begin
      for (int i = 0; i < 24; i++)
        counts[addr][i] = 16;
      return;
    end
    i16 = !empty && !dense && $urandom_range(0, 4) == 0;
    cbp_luma = empty ? 0 : dense ? 15 : $urandom_range(0, 15);
    cbp_chroma = empty ? 0 : $urandom_range(0, 2);
    gap = 1'b0;
    if (i16) begin
      nc = block_nc(addr, 1'b0, 1'b0, 0);
      encode_h264(nc, 16, total, mag, rf);
      add_block(BLK_H264_I16_DC, 0, 1'b0, 1'b1, 1'b0, total, total, mag, rf);
      if ($urandom_range(0, 1)) begin
        for (int i = 0; i < 16; i++) begin
          nc = block_nc(addr, 1'b0, 1'b0, i);
          encode_h264(nc, 15, total, mag, rf);
          counts[addr][i] = total;
          add_block(BLK_H264_I16_AC, i, 1'b0, 1'b1, 1'b0, total, total, mag, rf);
        end
      end
    end
    else begin
      for (int i = 0; i < 16; i++) begin
        if (cbp_luma[i / 4]) begin
          nc = block_nc(addr, 1'b0, 1'b0, i);
          encode_h264(nc, 16, total, mag, rf);
          counts[addr][i] = total;
          add_block(BLK_H264_LUMA4X4, i, 1'b0, 1'b1, gap, total, total, mag, rf);
          gap = 1'b0;
        end
        else if (!gaps)
          add_block(BLK_H264_LUMA4X4, i, 1'b0, 1'b0, 1'b0, 0, 0, 0, 1'b0);
        else
          gap = 1'b1;
      end
    end
    if (cbp_chroma != 0) begin
      for (int c = 0; c < 2; c++) begin
        encode_h264(-1, 4, total, mag, rf);
        add_block(BLK_H264_CHROMA_DC, 0, c[0], 1'b1, 1'b0, total, total, mag, rf);
      end
    end
    if (cbp_chroma == 2) begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 4; i++) begin
          nc = block_nc(addr, 1'b1, c[0], i);
          encode_h264(nc, 15, total, mag, rf);
          counts[addr][16 + 4 * c + i] = total;
          add_block(BLK_H264_CHROMA_AC, i, c[0], 1'b1, 1'b0, total, total, mag, rf);
        end
      end
    end
  endfunction

  // Generate one H.264 picture as slices of skipped and coded macroblocks
  // With long_runs, skip runs of up to two rows alternate with one to three coded macroblocks, half of them empty.
  // A macroblock after a skip run starts skip_gap_min to skip_gap_max idle cycles after the run when
  // skip_gap_max is above 0.
  int stale_above;
  int skip_gap_min = 0;
  int skip_gap_max = 0;

  function automatic void gen_h264_picture(input int columns, input int rows, input bit mbaff, input bit high,
                                           input int skip_percent, input bit gaps, input bit long_runs);
    int     mbs;
    int     addr;
    int     run_first;
    int     run_count;
    int     first_block;
    bit     pcm;
    bit     skipped;
    bit     new_slice;
    bit     empty;
    int     row_mbs;
    int     run_left;
    int     coded_left;
    bit     skipped_at [MAX_MBS];
    bit     after_skip;
    event_t e;
    width = columns;
    mbaff_on = mbaff;
    high_on = high;
    mbs = columns * rows * (mbaff ? 2 : 1);
    row_mbs = columns * (mbaff ? 2 : 1);
    run_count = 0;
    run_left = 0;
    coded_left = 0;
    for (addr = 0; addr < mbs; addr++) begin
      new_slice = addr == 0 || (!mbaff || addr % 2 == 0) && $urandom_range(0, 99) == 0;
      if (new_slice) begin
        if (run_count > 0) begin
          e = '{what: EV_SKIP, addr: run_first, count: run_count, default: 0};
          events.push_back(e);
          run_count = 0;
        end
        slice_first = addr;
        e = '{what: EV_PICTURE, addr: addr, default: 0};
        events.push_back(e);
      end
      if (mbaff && addr % 2 == 0)
        pair_field[addr] = $urandom_range(0, 1);
      else if (mbaff)
        pair_field[addr] = pair_field[addr - 1];
      else
        pair_field[addr] = 1'b0;
      if (!long_runs)
        skipped = $urandom_range(0, 99) < skip_percent;
      else begin
        if (run_left == 0 && coded_left == 0) begin
          run_left = $urandom_range(1, 2 * row_mbs);
          coded_left = $urandom_range(1, 3);
        end
        skipped = run_left > 0;
        if (skipped)
          run_left--;
        else
          coded_left--;
      end
      skipped_at[addr] = skipped;
      if (skipped) begin
        for (int i = 0; i < 24; i++)
          counts[addr][i] = 0;
        if (run_count == 0)
          run_first = addr;
        run_count++;
        continue;
      end
      after_skip = run_count > 0;
      if (run_count > 0) begin
        e = '{what: EV_SKIP, addr: run_first, count: run_count, default: 0};
        events.push_back(e);
        run_count = 0;
      end
      // Count coded macroblocks below a skipped one whose column held a nonzero bottom row before
      if (addr >= 2 * row_mbs && skipped_at[addr - row_mbs] && slice_first <= addr - 2 * row_mbs &&
          counts[addr - 2 * row_mbs][10] + counts[addr - 2 * row_mbs][11] + counts[addr - 2 * row_mbs][14] +
          counts[addr - 2 * row_mbs][15] + counts[addr - 2 * row_mbs][18] + counts[addr - 2 * row_mbs][19] > 0)
        stale_above++;
      first_block = blocks.size();
      empty = long_runs && $urandom_range(0, 1);
      gen_h264_mb(addr, gaps, empty, 1'b0, pcm);
      e = '{what: EV_MB, addr: addr, field: pair_field[addr], field_late: mbaff && $urandom_range(0, 3) == 0,
            pcm: pcm, intra: $urandom_range(0, 1), first_block: first_block,
            block_count: blocks.size() - first_block, default: 0};
      if (after_skip && skip_gap_max > 0)
        e.delay = $urandom_range(skip_gap_min, skip_gap_max);
      events.push_back(e);
    end
    if (run_count > 0) begin
      e = '{what: EV_SKIP, addr: run_first, count: run_count, default: 0};
      events.push_back(e);
    end
  endfunction

  // Generate a picture in which I_PCM macroblocks end right after long skip runs
  // Each run starts a new slice or follows a coded stretch, so the column tracker is still far from the run's
  // end when the I_PCM macroblock after it ends. Its entry write then comes before the run's zero writes, and the
  // writer must drop those up to the entry's word and write the rest. The coded macroblocks of the same row
  // read the rest, over words that hold nonzero counts from the rows above.
  function automatic void gen_chase_picture(input int columns, input int rows);
    int     mbs;
    int     addr;
    int     run;
    int     coded_end;
    int     first_block;
    bit     pcm;
    event_t e;
    width = columns;
    mbaff_on = 1'b0;
    high_on = 1'b0;
    mbs = columns * rows;
    slice_first = 0;
    e = '{what: EV_PICTURE, addr: 0, default: 0};
    events.push_back(e);
    addr = 0;
    forever begin
      coded_end = addr + columns + $urandom_range(1, columns);
      for (; addr < coded_end && addr < mbs; addr++) begin
        pair_field[addr] = 1'b0;
        first_block = blocks.size();
        gen_h264_mb(addr, 1'b0, 1'b0, 1'b1, pcm);
        e = '{what: EV_MB, addr: addr, intra: $urandom_range(0, 1), first_block: first_block,
              block_count: blocks.size() - first_block, default: 0};
        events.push_back(e);
      end
      run = $urandom_range(columns + 1, 12 * columns);
      if (addr + run + 2 * columns + 1 > mbs)
        break;
      if ($urandom_range(0, 3) != 0) begin
        slice_first = addr;
        e = '{what: EV_PICTURE, addr: addr, default: 0};
        events.push_back(e);
      end
      e = '{what: EV_SKIP, addr: addr, count: run, default: 0};
      events.push_back(e);
      for (int m = addr; m < addr + run; m++) begin
        pair_field[m] = 1'b0;
        for (int i = 0; i < 24; i++)
          counts[m][i] = 0;
      end
      addr += run;
      pair_field[addr] = 1'b0;
      for (int i = 0; i < 24; i++)
        counts[addr][i] = 16;
      e = '{what: EV_MB, addr: addr, pcm: 1'b1, first_block: blocks.size(), block_count: 0, default: 0};
      events.push_back(e);
      addr++;
    end
  endfunction

  // Generate the last slices of a 120 x 68 frame, the second one starting at first
  // The first slice holds the row above the second one in I_PCM macroblocks, whose words hold counts of 16 where
  // the second slice must see no above neighbour. Its first I_PCM macroblock ends while the column tracker is still
  // more than 4,096 addresses short of it, and its word is read by the first slice's last macroblock.
  function automatic void gen_late_slices(input int first);
    int     first_block;
    bit     pcm;
    event_t e;
    width = 120;
    mbaff_on = 1'b0;
    high_on = 1'b0;
    slice_first = first - 121;
    e = '{what: EV_PICTURE, addr: slice_first, default: 0};
    events.push_back(e);
    for (int addr = first - 121; addr < 120 * 68; addr++) begin
      if (addr == first) begin
        slice_first = first;
        e = '{what: EV_PICTURE, addr: first, default: 0};
        events.push_back(e);
      end
      pair_field[addr] = 1'b0;
      first_block = blocks.size();
      if (addr < first - 1) begin
        for (int i = 0; i < 24; i++)
          counts[addr][i] = 16;
        e = '{what: EV_MB, addr: addr, pcm: 1'b1, first_block: first_block, block_count: 0, default: 0};
        e.pcm_fast = addr == first - 121;
        e.delay = addr == first - 120 ? 30 : 0;
      end
      else begin
        gen_h264_mb(addr, 1'b0, 1'b0, addr == first - 1 || addr == first, pcm);
        e = '{what: EV_MB, addr: addr, pcm: pcm, intra: $urandom_range(0, 1), first_block: first_block,
              block_count: blocks.size() - first_block, default: 0};
      end
      events.push_back(e);
    end
  endfunction

  // Generate a slice of one I_PCM macroblock in row 65, then a slice that starts distance macroblocks before it
  // The I_PCM macroblock ends within four cycles of its slice start, so its entry still waits for its column when
  // the next slice starts. That slice runs to the macroblock below the I_PCM one, which reads the word that the
  // later slice has written over it.
  function automatic void gen_overlap_slices(input int columns, input int distance);
    int     pcm_addr;
    int     first_block;
    bit     pcm;
    event_t e;
    width = columns;
    mbaff_on = 1'b0;
    high_on = 1'b0;
    pcm_addr = 65 * columns + $urandom_range(0, columns - 1);
    slice_first = pcm_addr;
    e = '{what: EV_PICTURE, addr: pcm_addr, default: 0};
    events.push_back(e);
    pair_field[pcm_addr] = 1'b0;
    for (int i = 0; i < 24; i++)
      counts[pcm_addr][i] = 16;
    e = '{what: EV_MB, addr: pcm_addr, pcm: 1'b1, first_block: blocks.size(), block_count: 0, default: 0};
    e.pcm_fast = 1'b1;
    events.push_back(e);

    slice_first = pcm_addr - distance;
    e = '{what: EV_PICTURE, addr: slice_first, default: 0};
    events.push_back(e);
    for (int addr = slice_first; addr <= pcm_addr + columns + 1; addr++) begin
      pair_field[addr] = 1'b0;
      first_block = blocks.size();
      gen_h264_mb(addr, 1'b0, 1'b0, addr == slice_first, pcm);
      e = '{what: EV_MB, addr: addr, pcm: pcm, intra: $urandom_range(0, 1), first_block: first_block,
            block_count: blocks.size() - first_block, default: 0};
      events.push_back(e);
    end
  endfunction

  // Generate MPEG-2 macroblocks of six blocks
  function automatic void gen_mpeg2(input int macroblocks, input bit b15);
    event_t e;
    int     first_block;
    int     total;
    int     mag;
    bit     rf;
    bit     intra;
    int     pattern;
    for (int m = 0; m < macroblocks; m++) begin
      mb_max = 0;
      mb_rf = 1'b0;
      intra = $urandom_range(0, 1);
      pattern = intra ? 63 : $urandom_range(1, 63);
      first_block = blocks.size();
      for (int i = 0; i < 6; i++) begin
        if (pattern[5 - i]) begin
          encode_mpeg2(intra, intra && b15, i >= 4, total, mag, rf);
          add_block(intra ? BLK_M2_INTRA : BLK_M2_NON_INTRA, i, 1'b0, 1'b1, 1'b0, total > 31 ? 31 : total,
                    total, mag, rf);
        end
      end
      e = '{what: EV_MB, addr: m, intra: intra, b15: b15, first_block: first_block,
            block_count: blocks.size() - first_block, default: 0};
      events.push_back(e);
    end
  endfunction

  // Sample the outputs at the end of a cycle, then move the window after the clock edge
  logic        s_done;
  logic        s_fault;
  logic [7:0]  s_code;
  logic [7:0]  s_element;
  logic [4:0]  s_total;
  logic [5:0]  s_take;
  logic [16:0] s_max;
  logic        s_rf;
  logic        s_ready;
  logic        s_mb_end;
  int          cycle_count;

  task automatic step();
    int grow;
    #10.5;
    s_done = blk_done;
    s_fault = blk_fault;
    s_code = blk_fault_code;
    s_element = blk_fault_element;
    s_total = blk_total_coeff;
    s_take = coef_take_len;
    s_max = mb_max_level;
    s_rf = mb_run_fault;
    s_ready = nbr_ready;
    s_mb_end = mb_end;
    if (!blk_start && !blk_busy && coef_take_len != 6'd0) begin
      $display("ERROR %0t: bits taken outside a block", $time);
      errors++;
    end
    @(posedge clk);
    #1;
    cycle_count++;
    read_ptr += int'(s_take);
    grow = pace == 0 ? total_bits : $urandom_range(0, pace);
    delivered = delivered + grow > total_bits ? total_bits : delivered + grow;
  endtask

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0t: %s", $time, what);
    end
  endfunction

  // Run one block call and check its outcome
  int bound_misses;
  int gap_blocks;

  task automatic run_block(input block_t b, input bit last);
    int cycles;
    int bound;
    blk_start = 1'b1;
    blk_kind = 4'(b.kind);
    blk_index = 4'(b.index);
    blk_cr = b.cr;
    blk_coded = b.coded;
    last_block = last;
    cycles = 0;
    forever begin
      step();
      cycles++;
      blk_start = 1'b0;
      if (s_done || cycles > 200)
        break;
    end
    last_block = 1'b0;
    if (verbose)
      $display("  block mb %0d kind %0d index %0d cr %0d nC %0d: done %0d cycles %0d bit %0d/%0d total %0d/%0d",
               b.mb, b.kind, b.index, b.cr, b.nc, s_done, cycles, read_ptr, b.bit_end, s_total, b.total);
    // Check the bound exactly, after a left-out block too
    // A paced window can hold a codeword back for want of input bits, which the bound does not cover, so a
    // paced run only counts the misses.
    bound = 2 * b.work + 2;
    if (pace == 0 && b.after_gap)
      gap_blocks++;
    check(s_done, $sformatf("block kind %0d index %0d never ended", b.kind, b.index));
    if (pace == 0)
      check(cycles <= bound, $sformatf("block kind %0d index %0d took %0d cycles, bound %0d", b.kind, b.index,
                                       cycles, bound));
    if (cycles > bound)
      bound_misses++;
    check(s_fault == b.fault, $sformatf("block kind %0d index %0d fault %0d, expected %0d", b.kind, b.index,
                                        s_fault, b.fault));
    if (b.fault)
      check(s_code == 8'(b.code) && s_element == 8'(b.element),
            $sformatf("fault code %02h element %02h, expected %02h %02h", s_code, s_element, b.code, b.element));
    else begin
      check(s_total == 5'(b.total), $sformatf("block kind %0d index %0d TotalCoeff %0d, expected %0d", b.kind,
                                             b.index, s_total, b.total));
      check(read_ptr == b.bit_end, $sformatf("block kind %0d index %0d ended at bit %0d, expected %0d", b.kind,
                                            b.index, read_ptr, b.bit_end));
    end
    // The largest level and the run fault follow one cycle after the codeword, so they are read after the edge.
    check(mb_max_level == 17'(b.max_after), $sformatf("max level %0d, expected %0d", mb_max_level, b.max_after));
    check(mb_run_fault == b.run_after, $sformatf("run fault %0d, expected %0d", mb_run_fault, b.run_after));
    if (last)
      check(s_mb_end, "macroblock end missing");
  endtask

  // Drive the call list as the syntax module would
  // nbr_ready must rise by the third cycle after mb_start when the macroblock follows the previous one.
  int ready_latency_max;
  int plain_ready_max;
  int skip_stalls;
  int skip_wait;

  task automatic drive_events(input bit standard_mpeg2, input int columns, input bit mbaff, input bit high);
    event_t e;
    int     latency;
    int     previous;
    int     skip_end;
    bit     plain;
    mpeg2 = standard_mpeg2;
    previous = -2;
    skip_end = -1000000;
    foreach (events[n]) begin
      e = events[n];
      case (e.what)
        EV_PICTURE: begin
          pic_start = 1'b1;
          pic_width_mbs = 7'(columns);
          pic_mbaff = mbaff;
          pic_high_profile = high;
          slice_first_mb = 13'(e.addr);
          step();
          pic_start = 1'b0;
          previous = -2;
        end
        EV_SKIP: begin
          while (!skip_ready && skip_wait < 100000) begin
            step();
            skip_wait++;
            skip_stalls++;
          end
          check(skip_ready, "skip_ready never rose");
          skip_wait = 0;
          skip_start = 1'b1;
          skip_first = 13'(e.addr);
          skip_count = 13'(e.count);
          step();
          skip_start = 1'b0;
          skip_end = e.addr + e.count;
        end
        default: begin
          // An above entry whose zero write is still pending may hold nbr_ready, so the row after a run is left out.
          plain = e.addr == previous + 1 && !e.field_late && !e.pcm && e.addr >= skip_end + columns * (mbaff ? 2 : 1);
          previous = e.addr;
          repeat (e.delay)
            step();
          mb_start = 1'b1;
          mb_addr = 13'(e.addr);
          mb_field = e.field_late ? !e.field : e.field;
          mb_intra = e.intra;
          m2_intra_vlc_format = e.b15;
          step();
          mb_start = 1'b0;
          latency = 1;
          if (e.field_late) begin
            mb_field = e.field;
            mb_field_valid = 1'b1;
            step();
            mb_field_valid = 1'b0;
            latency = 1;
          end
          if (e.pcm) begin
            mb_pcm = 1'b1;
            step();
            mb_pcm = 1'b0;
            latency++;
          end
          repeat (e.pcm_fast ? 0 : $urandom_range(0, 2)) begin
            step();
            latency++;
          end
          if (e.block_count == 0) begin
            mb_end_late = 1'b1;
            step();
            mb_end_late = 1'b0;
            check(s_max == 17'd0 && !s_rf, "macroblock without blocks reports levels");
          end
          else begin
            if (!standard_mpeg2) begin
              while (!s_ready && latency < 200) begin
                step();
                latency++;
              end
              check(s_ready, "nbr_ready never rose");
              if (latency - 1 > ready_latency_max)
                ready_latency_max = latency - 1;
              if (plain && latency - 1 > plain_ready_max)
                plain_ready_max = latency - 1;
            end
            for (int i = 0; i < e.block_count; i++) begin
              run_block(blocks[e.first_block + i], i == e.block_count - 1);
              if ($urandom_range(0, 7) == 0)
                step();
            end
          end
        end
      endcase
    end
    repeat (4)
      step();
  endtask

  task automatic new_stream();
    total_bits = 0;
    read_ptr = 0;
    delivered = 0;
    blocks.delete();
    events.delete();
  endtask

  // Run one hand-built block at the start of a slice, where nC is 0
  task automatic directed(input string name, input bit standard_mpeg2, input int kind, input bit high,
                          input bit truncate, input bit fault, input int code, input int element, input int total,
                          input int mag, input bit run_fault);
    block_t b;
    int     end_bit;
    end_bit = total_bits;
    if (!truncate)
      put_bits(-1, 32);
    delivered = total_bits;
    $display("  directed: %s", name);
    mpeg2 = standard_mpeg2;
    m2_intra_vlc_format = 1'b0;
    pic_start = !standard_mpeg2;
    pic_width_mbs = 7'd4;
    pic_mbaff = 1'b0;
    pic_high_profile = high;
    slice_first_mb = '0;
    step();
    pic_start = 1'b0;
    mb_start = 1'b1;
    mb_addr = '0;
    mb_field = 1'b0;
    step();
    mb_start = 1'b0;
    repeat (4)
      step();
    b = '{kind: kind, index: 0, cr: 1'b0, coded: 1'b1, after_gap: 1'b0, bit_end: end_bit, total: total,
          work: total > 0 ? total : 1, max_after: mag, run_after: run_fault, fault: fault, code: code,
          element: element, nc: 0, mb: 0};
    run_block(b, 1'b1);
    repeat (2)
      step();
    new_stream();
  endtask

  // Put a block of count coefficients of magnitude 1, coded with the table for 0 <= nC < 2
  function automatic void put_unit_block(input int count);
    int ones;
    ones = count < 3 ? count : 3;
    put_bits(CT_BITS[0][4 * count + ones], CT_LEN[0][4 * count + ones]);
    put_bits(0, ones);
    for (int i = ones; i < count; i++)
      put_string(i == ones ? "1" : "10");
    put_bits(TZ_BITS[count - 1][0], TZ_LEN[count - 1][0]);
  endfunction

  // Record the nC class of the block that ends
  logic [1:0] done_class;

  always @(posedge clk)
    if (blk_done)
      done_class <= dut.nc_class;

  // Run a faulty coeff_token in luma block 1 of a slice's first macroblock
  // Block 0 holds nc coefficients and is block 1's only neighbour there, so it sets nC of block 1.
  task automatic token_after_left(input int nc, input string token, input bit truncate, input int code);
    block_t left;
    block_t b;
    int     left_end;
    string  name;
    put_unit_block(nc);
    left_end = total_bits;
    put_string(token);
    if (truncate)
      name = $sformatf("nC %0d, %s, %0d bits left", nc, token, total_bits - left_end);
    else begin
      name = $sformatf("nC %0d, %s, segment goes on", nc, token);
      put_bits(-1, 32);
    end
    delivered = total_bits;
    $display("  token no-match near segment end: %s", name);
    mpeg2 = 1'b0;
    pic_start = 1'b1;
    pic_width_mbs = 7'd4;
    pic_mbaff = 1'b0;
    pic_high_profile = 1'b0;
    slice_first_mb = '0;
    step();
    pic_start = 1'b0;
    mb_start = 1'b1;
    mb_addr = '0;
    mb_field = 1'b0;
    step();
    mb_start = 1'b0;
    repeat (4)
      step();

    // Decode block 0, then the token
    left = '{kind: BLK_H264_LUMA4X4, index: 0, cr: 1'b0, coded: 1'b1, after_gap: 1'b0, bit_end: left_end,
             total: nc, work: nc, max_after: 1, run_after: 1'b0, fault: 1'b0, code: 0, element: 0, nc: 0, mb: 0};
    run_block(left, 1'b0);
    b = '{kind: BLK_H264_LUMA4X4, index: 1, cr: 1'b0, coded: 1'b1, after_gap: 1'b0, bit_end: total_bits, total: 0,
          work: 1, max_after: 1, run_after: 1'b0, fault: 1'b1, code: code, element: EL_COEFF_TOKEN, nc: nc, mb: 0};
    run_block(b, 1'b1);
    check(done_class == 2'(table_of(nc)), $sformatf("%s: nC class %0d, expected %0d", name, done_class,
                                                   table_of(nc)));
    repeat (2)
      step();
    new_stream();
  endtask

  // Tests
  localparam int LATE_FIRSTS [7] = '{8071, 8072, 8073, 8100, 8131, 8158, 8159};
  localparam int OVERLAP_COLUMNS [8] = '{64, 64, 65, 65, 97, 97, 120, 120};

  int seed;
  int pictures;
  int errors_before;
  int far_before;
  int waiting_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("coef_vld_tb: seed %0d", seed);
    new_stream();
    pace = 0;
    repeat (3)
      @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Random H.264 pictures, frame and MBAFF, narrow and wide, dense and sparse
    pictures = 0;
    for (int p = 0; p < 14; p++) begin
      int  columns;
      int  rows;
      bit  mbaff;
      bit  high;
      int  skips;
      bit  gaps;
      case (p % 7)
        0: begin columns = 4;   rows = 3; end
        1: begin columns = 1;   rows = 6; end
        2: begin columns = 2;   rows = 4; end
        3: begin columns = 11;  rows = 3; end
        4: begin columns = 120; rows = 2; end
        5: begin columns = 7;   rows = 5; end
        default: begin columns = 3; rows = 9; end
      endcase
      mbaff = p >= 7;
      high = p % 3 == 1;
      skips = (p % 4) * 25;
      gaps = p % 5 == 3;
      pace = p % 3 == 2 ? 24 : 0;
      new_stream();
      gen_h264_picture(columns, rows, mbaff, high, skips, gaps, 1'b0);
      $display("  picture %0d: %0d x %0d %s, %0d%% skipped, %0d blocks, %0d bits, gaps %0d, paced %0d", p,
               columns, rows, mbaff ? "MBAFF pairs" : "macroblocks", skips, blocks.size(), total_bits, gaps,
               pace != 0);
      drive_events(1'b0, columns, mbaff, high);
      pictures++;
    end

    // Long skip runs with back-pressure on skip_ready, and coded macroblocks below skipped ones
    for (int p = 0; p < 4; p++) begin
      int columns;
      int stalls_before;
      columns = p % 2 == 0 ? 120 : 13;
      pace = 0;
      new_stream();
      stalls_before = skip_stalls;
      gen_h264_picture(columns, p % 2 == 0 ? 3 : 8, p >= 2, 1'b0, 0, 1'b0, 1'b1);
      $display("  skip runs %0d: %0d x %0d %s, %0d blocks, %0d bits", p, columns, p % 2 == 0 ? 3 : 8,
               p >= 2 ? "MBAFF pairs" : "macroblocks", blocks.size(), total_bits);
      drive_events(1'b0, columns, p >= 2, 1'b0);
      $display("  skip runs %0d: skip_ready held a run for %0d cycles", p, skip_stalls - stalls_before);
    end
    check(skip_stalls > 0, "skip_ready never held a skip run");
    check(stale_above > 0, "no coded macroblock below a skipped one over a stale entry");
    $display("coef_vld_tb: skip_ready low for %0d cycles in all, %0d coded macroblocks below a skipped one over a nonzero entry",
             skip_stalls, stale_above);

    // Entry writes ahead of a skip run's zero writes, below and above macroblock address 512
    for (int p = 0; p < 6; p++) begin
      int columns;
      int rows;
      int chases_before;
      columns = p % 3 == 0 ? 2 : p % 3 == 1 ? 4 : 16;
      rows = 68;
      pace = 0;
      new_stream();
      chases_before = chases;
      gen_chase_picture(columns, rows);
      $display("  chase %0d: %0d x %0d macroblocks, %0d blocks, %0d bits", p, columns, rows, blocks.size(),
               total_bits);
      drive_events(1'b0, columns, 1'b0, 1'b0);
      $display("  chase %0d: %0d entry writes overtook zero writes", p, chases - chases_before);
    end
    check(chases_bit9_clear > 0 && chases > chases_bit9_clear,
          $sformatf("%0d entry writes overtook zero writes, %0d of them at addresses with bit 9 clear", chases,
                    chases_bit9_clear));
    $display("coef_vld_tb: %0d entry writes overtook zero writes, %0d at addresses with bit 9 clear", chases,
             chases_bit9_clear);

    // Random MPEG-2 macroblocks with Table B.14 and B.15
    for (int p = 0; p < 2; p++) begin
      pace = p == 1 ? 16 : 0;
      new_stream();
      gen_mpeg2(120, p == 1);
      $display("  MPEG-2 run %0d: %0d blocks, %0d bits, intra table %s", p, blocks.size(), total_bits,
               p == 1 ? "B.15" : "B.14");
      drive_events(1'b1, 1, 1'b0, 1'b0);
    end
    pace = 0;

    // Macroblocks that start long after a skip run, as under slow input
    for (int p = 0; p < 6; p++) begin
      int  columns;
      int  rows;
      bit  mbaff;
      case (p)
        0, 1:    begin columns = 5;   rows = 6; end
        2:       begin columns = 13;  rows = 8; end
        3:       begin columns = 120; rows = 3; end
        4:       begin columns = 7;   rows = 5; end
        default: begin columns = 13;  rows = 8; end
      endcase
      mbaff = p == 2 || p == 4;
      skip_gap_min = p == 0 || p == 4 ? 140 : 0;
      skip_gap_max = p == 0 || p == 4 ? 140 : 160;
      new_stream();
      gen_h264_picture(columns, rows, mbaff, 1'b0, 30, 1'b0, p == 5);
      $display("  gaps %0d: %0d x %0d %s, %0d blocks, %0d bits, %0d to %0d idle cycles after each skip run", p,
               columns, rows, mbaff ? "MBAFF pairs" : "macroblocks", blocks.size(), total_bits, skip_gap_min,
               skip_gap_max);
      errors_before = errors;
      drive_events(1'b0, columns, mbaff, 1'b0);
      $display("  gaps %0d: %0d errors", p, errors - errors_before);
    end
    skip_gap_min = 0;
    skip_gap_max = 0;

    // Slices that start in the last row of a 120 x 68 frame
    far_before = far_entries;
    foreach (LATE_FIRSTS[n]) begin
      new_stream();
      gen_late_slices(LATE_FIRSTS[n]);
      $display("  late slice at %0d: %0d blocks, %0d bits", LATE_FIRSTS[n], blocks.size(), total_bits);
      errors_before = errors;
      drive_events(1'b0, 120, 1'b0, 1'b0);
      $display("  late slice at %0d: %0d errors", LATE_FIRSTS[n], errors - errors_before);
    end
    check(far_entries - far_before == $size(LATE_FIRSTS),
          $sformatf("%0d of %0d late slices began with an entry far ahead of the column tracker",
                    far_entries - far_before, $size(LATE_FIRSTS)));

    // Slices that start less than a row before the waiting entry of the slice before them, 64 to 120 wide
    waiting_before = waiting_at_slice;
    foreach (OVERLAP_COLUMNS[n]) begin
      int columns;
      int distance;
      columns = OVERLAP_COLUMNS[n];
      distance = n % 2 == 0 ? columns - 1 : (columns > 64 ? columns - 64 : 1);
      new_stream();
      gen_overlap_slices(columns, distance);
      $display("  overlap %0d: %0d x 68 macroblocks, slice %0d macroblocks before the entry, %0d blocks, %0d bits", n,
               columns, distance, blocks.size(), total_bits);
      errors_before = errors;
      drive_events(1'b0, columns, 1'b0, 1'b0);
      $display("  overlap %0d: %0d errors", n, errors - errors_before);
    end
    check(waiting_at_slice - waiting_before == $size(OVERLAP_COLUMNS),
          $sformatf("%0d of %0d overlapping slices started with an entry waiting for its column",
                    waiting_at_slice - waiting_before, $size(OVERLAP_COLUMNS)));

    // Faults and run faults
    $display("  fault cases");
    put_bits(0, 16);
    directed("coeff_token matches no code", 1'b0, BLK_H264_LUMA4X4, 1'b0, 1'b0, 1'b1, EV_SYNTAX_VLC,
             EL_COEFF_TOKEN, 0, 0, 1'b0);
    put_bits(CT_BITS[0][64], CT_LEN[0][64]);
    directed("TotalCoeff 16 in a 15-coefficient block", 1'b0, BLK_H264_I16_AC, 1'b0, 1'b0, 1'b1,
             EV_SYNTAX_RANGE, EL_COEFF_TOKEN, 0, 0, 1'b0);
    put_bits(CT_BITS[0][4], CT_LEN[0][4]);
    put_bits(0, 16);
    put_bits(1, 1);
    directed("level_prefix 16 outside the High profile", 1'b0, BLK_H264_LUMA4X4, 1'b0, 1'b0, 1'b1,
             EV_SYNTAX_RANGE, EL_LEVEL_PREFIX, 0, 0, 1'b0);
    put_bits(CT_BITS[0][4], CT_LEN[0][4]);
    put_bits(0, 18);
    put_bits(1, 1);
    directed("level_prefix 18 in the High profile", 1'b0, BLK_H264_LUMA4X4, 1'b1, 1'b0, 1'b1,
             EV_SYNTAX_RANGE, EL_LEVEL_PREFIX, 0, 0, 1'b0);
    put_bits(CT_BITS[0][4], CT_LEN[0][4]);
    put_bits(0, 17);
    put_bits(1, 1);
    put_bits(16383, 14);
    put_bits(TZ_BITS[0][0], TZ_LEN[0][0]);
    directed("level_prefix 17 in the High profile is legal", 1'b0, BLK_H264_LUMA4X4, 1'b1, 1'b0, 1'b0, 0, 0,
             1, 14352, 1'b0);
    put_bits(CT_BITS[0][5], CT_LEN[0][5]);
    put_bits(0, 1);
    put_bits(0, 9);
    directed("total_zeros matches no code", 1'b0, BLK_H264_LUMA4X4, 1'b0, 1'b0, 1'b1, EV_SYNTAX_VLC,
             EL_TOTAL_ZEROS, 0, 1, 1'b0);
    put_bits(CT_BITS[0][15], CT_LEN[0][15]);
    put_bits(0, 3);
    put_bits(TZ_BITS[2][10], TZ_LEN[2][10]);
    put_bits(0, 11);
    directed("run_before matches no code", 1'b0, BLK_H264_LUMA4X4, 1'b0, 1'b0, 1'b1, EV_SYNTAX_VLC,
             EL_RUN_BEFORE, 0, 1, 1'b0);
    put_bits(CT_BITS[0][5], CT_LEN[0][5]);
    put_bits(0, 1);
    put_bits(TZ_BITS[0][15], TZ_LEN[0][15]);
    directed("total_zeros above maxNumCoeff - TotalCoeff", 1'b0, BLK_H264_I16_AC, 1'b0, 1'b0, 1'b0, 0, 0, 1, 1,
             1'b1);
    put_bits(CT_BITS[0][15], CT_LEN[0][15]);
    put_bits(0, 3);
    put_bits(TZ_BITS[2][7], TZ_LEN[2][7]);
    put_bits(RB_BITS[6][14], RB_LEN[6][14]);
    directed("run_before above zerosLeft", 1'b0, BLK_H264_LUMA4X4, 1'b0, 1'b0, 1'b0, 0, 0, 3, 1, 1'b1);
    put_bits(0, 3);
    directed("segment ends inside coeff_token", 1'b0, BLK_H264_LUMA4X4, 1'b0, 1'b1, 1'b1, EV_SYNTAX_TRUNCATED,
             EL_COEFF_TOKEN, 0, 0, 1'b0);
    put_bits(CT_BITS[0][4], CT_LEN[0][4]);
    put_bits(0, 4);
    directed("segment ends inside a level", 1'b0, BLK_H264_LUMA4X4, 1'b0, 1'b1, 1'b1, EV_SYNTAX_TRUNCATED,
             EL_LEVEL_PREFIX, 0, 0, 1'b0);
    put_bits(0, 16);
    directed("DCT coefficient matches no code", 1'b1, BLK_M2_NON_INTRA, 1'b0, 1'b0, 1'b1, EV_SYNTAX_VLC,
             EL_M2_DCT_COEFFICIENT, 0, 0, 1'b0);
    put_bits(1, 6);
    put_bits(3, 6);
    put_bits(0, 12);
    directed("escape level 0", 1'b1, BLK_M2_NON_INTRA, 1'b0, 1'b0, 1'b1, EV_SYNTAX_RANGE, EL_M2_ESCAPE_LEVEL, 0,
             0, 1'b0);
    put_bits(1, 6);
    put_bits(0, 6);
    put_bits(2048, 12);
    directed("escape level -2048", 1'b1, BLK_M2_NON_INTRA, 1'b0, 1'b0, 1'b1, EV_SYNTAX_RANGE,
             EL_M2_ESCAPE_LEVEL, 0, 0, 1'b0);
    put_bits(1, 7);
    directed("segment ends inside a DCT coefficient", 1'b1, BLK_M2_NON_INTRA, 1'b0, 1'b1, 1'b1,
             EV_SYNTAX_TRUNCATED, EL_M2_DCT_COEFFICIENT, 0, 0, 1'b0);
    put_bits(15, 4);
    directed("segment ends inside dct_dc_size", 1'b1, BLK_M2_INTRA, 1'b0, 1'b1, 1'b1, EV_SYNTAX_TRUNCATED,
             EL_M2_DCT_DC_SIZE, 0, 0, 1'b0);
    put_bits(DCL_CODE[0], DCL_LEN[0]);
    put_bits(1, 6);
    put_bits(63, 6);
    put_bits(5, 12);
    put_bits(B14_CODE[112], B14_LEN[112]);
    directed("run past coefficient 63", 1'b1, BLK_M2_INTRA, 1'b0, 1'b0, 1'b0, 0, 0, 2, 5, 1'b1);

    // Judge a coeff_token that matches no code on the longest code of its own table
    // No code of the table for 2 <= nC < 4 begins with 13 zeros, nor one for 4 <= nC < 8 with 10 zeros, so
    // the segment end after the stop bit leaves no doubt. Cut codes of those tables stay truncations.
    $display("  token no-match near segment end");
    for (int align = 0; align <= 4; align++) begin
      string token;
      token = align > 0 ? "0000000000 1 " : "0000000000 1";
      repeat (align)
        token = {token, "0"};
      token_after_left(5, token, 1'b1, EV_SYNTAX_VLC);
    end
    token_after_left(4, "0000000000 1", 1'b1, EV_SYNTAX_VLC);
    token_after_left(7, "0000000000 1 0000", 1'b1, EV_SYNTAX_VLC);
    for (int nc = 2; nc <= 3; nc++) begin
      token_after_left(nc, "0000000000000 1", 1'b1, EV_SYNTAX_VLC);
      token_after_left(nc, "0000000000000 1 0", 1'b1, EV_SYNTAX_VLC);
    end

    // Check the same patterns with 16 bits or more left, and codes cut by the segment end
    token_after_left(5, "0000000000 1 00000", 1'b1, EV_SYNTAX_VLC);
    token_after_left(5, "0000000000 1", 1'b0, EV_SYNTAX_VLC);
    token_after_left(2, "0000000000000 1 00", 1'b1, EV_SYNTAX_VLC);
    token_after_left(3, "0000000000000 1", 1'b0, EV_SYNTAX_VLC);
    token_after_left(1, "0000000000000000", 1'b1, EV_SYNTAX_VLC);
    token_after_left(1, "0000000000000000 1", 1'b0, EV_SYNTAX_VLC);
    token_after_left(2, "0000000000010", 1'b1, EV_SYNTAX_TRUNCATED);
    token_after_left(3, "0000000000010", 1'b1, EV_SYNTAX_TRUNCATED);
    token_after_left(5, "000000000", 1'b1, EV_SYNTAX_TRUNCATED);

    $display("coef_vld_tb: %0d H.264 pictures, nbr_ready at most %0d cycles after mb_start (%0d after the next address), %0d cycles simulated",
             pictures, ready_latency_max, plain_ready_max, cycle_count);
    check(plain_ready_max <= 3, $sformatf("nbr_ready %0d cycles after mb_start of the next address", plain_ready_max));
    $display("coef_vld_tb: %0d neighbour reads at the current macroblock's column", column_reads);
    check(column_reads > 0, "no neighbour read was checked for its column");
    $display("coef_vld_tb: %0d blocks beyond 2k+2 cycles under a paced window", bound_misses);
    $display("coef_vld_tb: %0d blocks after a left-out block checked against 2k+2 cycles", gap_blocks);
    check(gap_blocks > 0, "no block after a left-out block ran under an unpaced window");
    if (errors == 0 && checks > 1000)
      $display("PASS coef_vld_tb: %0d checks", checks);
    else
      $display("FAIL coef_vld_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200ms;
    $display("FAIL coef_vld_tb: watchdog");
    $finish;
  end

endmodule
