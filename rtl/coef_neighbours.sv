// Neighbour counts and nC

module coef_neighbours (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_clear,
  input  logic         mpeg2,
  // the same standard bit, from a copy that drives only the parser's handshakes
  input  logic         mpeg2_handshake,

  // macroblock context
  input  logic         pic_start,
  input  logic [6:0]   pic_width_mbs,
  input  logic         pic_mbaff,
  input  logic [12:0]  slice_first_mb,
  input  logic         mb_start,
  input  logic [12:0]  mb_addr,
  input  logic         mb_field,
  input  logic         mb_field_valid,
  input  logic         mb_pcm,
  input  logic         mb_end,
  input  logic         skip_start,
  input  logic [12:0]  skip_first,
  input  logic [12:0]  skip_count,
  output logic         skip_ready,
  output logic         nbr_ready,
  output logic [119:0] above_pair_field,

  // block counts and nC
  input  logic         count_armed,
  input  logic         token_fits,
  input  logic         token_match,
  input  logic [4:0]   token_count,
  input  logic         token_ac,
  input  logic [5:0]   count_key,
  input  logic [3:0]   count_value,
  input  logic [5:0]   want_key,
  output logic [1:0]   nc_class,
  output logic [5:0]   nc_key,
  output logic         nc_valid,

  // neighbour row SRAM
  output logic         nbr_p0_en,
  output logic         nbr_p0_we,
  output logic [3:0]   nbr_p0_wmask,
  output logic [8:0]   nbr_p0_addr,
  output logic [31:0]  nbr_p0_wdata,
  output logic         nbr_p1_en,
  output logic [8:0]   nbr_p1_addr,
  input  logic [31:0]  nbr_p1_rdata
);

  // picture parameters
  logic [6:0]   width;
  logic         mbaff;
  logic [12:0]  slice_unit;
  logic [13:0]  slice_unit_above;

  // current macroblock
  logic [12:0]  cur_addr;
  logic         cur_valid;
  logic         cur_field;
  logic [3:0]   luma [16];
  logic [3:0]   chroma [8];
  logic [31:0]  cur_bottom_row;
  logic [31:0]  cur_right_column;

  // left pair and top of the current pair
  logic [31:0]  left_top;
  logic [31:0]  left_bottom;
  logic         left_field;
  logic [31:0]  pair_top_right;
  logic [31:0]  pair_top_bottom;

  // above entry and availability
  logic [31:0]  above_row;
  logic         above_avail;
  logic         left_avail;
  logic [6:0]   cur_col;
  logic         cur_col_valid;
  logic         fetch_pending;
  logic         nbr_ok;
  logic         nbr_seen;

  // column tracker
  logic [12:0]  pos_unit;
  logic [6:0]   pos_col;
  logic [6:0]   next_col;
  logic [12:0]  target_unit;
  logic [12:0]  track_delta;
  logic [9:0]   width_x8;
  logic [7:0]   track_sum;
  logic [6:0]   track_col;

  // zero entries of a skip run, from the oldest column
  logic         zero_valid;
  logic         zero_resolved;
  logic [12:0]  zero_next;
  logic [12:0]  zero_end;
  logic [6:0]   zero_col;
  logic [13:0]  row_mbs;
  logic         end_zero_queued;

  // entry write
  logic         write_pending;
  logic         write_addr_ok;
  logic [8:0]   write_addr;
  logic [31:0]  write_data;
  logic [12:0]  write_unit;
  logic [12:0]  write_mb;
  logic         write_bottom;
  logic         write_field;

  // Register the picture parameters
  // The first unit of the row below the slice start takes 14 bits, because a slice can start at 8072 or later in a
  // frame 120 macroblocks wide.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= 7'd1;
      mbaff <= 1'b0;
      slice_unit <= '0;
      slice_unit_above <= '0;
    end
    else if (lane_clear) begin
      width <= 7'd1;
      mbaff <= 1'b0;
      slice_unit <= '0;
      slice_unit_above <= '0;
    end
    else if (pic_start && !mpeg2) begin
      width <= pic_width_mbs;
      mbaff <= pic_mbaff;
      slice_unit <= pic_mbaff ? {1'b0, slice_first_mb[12:1]} : slice_first_mb;
      slice_unit_above <= {1'b0, pic_mbaff ? {1'b0, slice_first_mb[12:1]} : slice_first_mb} + {7'd0, pic_width_mbs};
    end
  end

  // Gather the edges of the current macroblock
  // Both vectors use the entry layout, with luma x or y 0 to 3 in bits 15:0, Cb in 23:16 and Cr in 31:24.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cur_bottom_row[4*i +: 4] = luma[12 + i];
      cur_right_column[4*i +: 4] = luma[4*i + 3];
    end
    for (int i = 0; i < 2; i++) begin
      cur_bottom_row[16 + 4*i +: 4] = chroma[2 + i];
      cur_bottom_row[24 + 4*i +: 4] = chroma[6 + i];
      cur_right_column[16 + 4*i +: 4] = chroma[2*i + 1];
      cur_right_column[24 + 4*i +: 4] = chroma[4 + 2*i + 1];
    end
  end

  // Decode the incoming macroblock address
  logic         event_start;
  logic [12:0]  start_unit;
  logic         start_bottom;
  logic         same_pair_top;
  logic         left_in_pair;

  assign event_start = mb_start && !mpeg2;
  assign start_unit = mbaff ? {1'b0, mb_addr[12:1]} : mb_addr;
  assign start_bottom = mbaff && mb_addr[0];
  assign same_pair_top = start_bottom && cur_valid && cur_addr == mb_addr - 13'd1;
  assign left_in_pair = cur_valid && (mbaff ? {1'b0, cur_addr[12:1]} : cur_addr) == start_unit - 13'd1;

  // Complete the count write from the token table
  // This is the decoder's take in K_TOKEN. Forming it here keeps the other
  // tables off the path into the counts.
  logic count_write;

  assign count_write = count_armed && token_fits && token_match && !(token_count == 5'd16 && token_ac) &&
                       token_count != 5'd0;

  // Keep the counts of the current macroblock
  // Counts saturate at 15, which gives the same coeff_token table as 16 for every neighbour pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++)
        luma[i] <= '0;
      for (int i = 0; i < 8; i++)
        chroma[i] <= '0;
    end
    else if (lane_clear || event_start) begin
      for (int i = 0; i < 16; i++)
        luma[i] <= '0;
      for (int i = 0; i < 8; i++)
        chroma[i] <= '0;
    end
    else if (mb_pcm && !mpeg2) begin
      for (int i = 0; i < 16; i++)
        luma[i] <= 4'd15;
      for (int i = 0; i < 8; i++)
        chroma[i] <= 4'd15;
    end
    else if (count_write) begin
      if (count_key[5])
        chroma[{count_key[4], count_key[1:0]}] <= count_value;
      else
        luma[{count_key[3], count_key[1], count_key[2], count_key[0]}] <= count_value;
    end
  end

  // Take over the left pair and the top of the current pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_addr <= '0;
      cur_valid <= 1'b0;
      cur_field <= 1'b0;
      left_top <= '0;
      left_bottom <= '0;
      left_field <= 1'b0;
      pair_top_right <= '0;
      pair_top_bottom <= '0;
    end
    else if (lane_clear || (pic_start && !mpeg2)) begin
      cur_valid <= 1'b0;
      cur_field <= 1'b0;
    end
    else if (event_start) begin
      cur_addr <= mb_addr;
      cur_valid <= 1'b1;
      cur_field <= mbaff && mb_field;
      if (start_bottom) begin
        pair_top_right <= same_pair_top ? cur_right_column : '0;
        pair_top_bottom <= same_pair_top ? cur_bottom_row : '0;
      end
      if (!same_pair_top) begin
        if (left_in_pair && mbaff && cur_addr[0]) begin
          left_top <= pair_top_right;
          left_bottom <= cur_right_column;
        end
        else if (left_in_pair) begin
          left_top <= cur_right_column;
          left_bottom <= '0;
        end
        else begin
          left_top <= '0;
          left_bottom <= '0;
        end
        left_field <= left_in_pair && cur_field;
      end
    end
    else if (mb_field_valid && !mpeg2) begin
      cur_field <= mbaff && mb_field;
    end
  end

  // Move the column tracker towards its goal
  // The tracker keeps one address whose column is known and steps by eight rows, then by rows, so no divider is needed.
  // The last macroblock of a skip run whose first column is not known yet is the goal before any macroblock, so the
  // tracker never passes it. The target moves to that macroblock when the run is taken, so the goal stays at or ahead
  // of the tracker once the run's column is found. A goal behind the tracker would wrap the distance and send the
  // tracker round the whole address space.
  logic        zero_waits_column;
  logic [12:0] zero_last;
  logic [12:0] zero_last_unit;
  logic [12:0] goal_unit;
  logic        skip_take;
  logic [12:0] skip_end;
  logic [12:0] skip_last;
  logic [12:0] skip_last_unit;

  assign skip_take = skip_start && !mpeg2 && !zero_valid && skip_count != 13'd0;
  assign skip_end = skip_first + skip_count;
  assign skip_last = skip_end - 13'd1;
  assign skip_last_unit = mbaff ? {1'b0, skip_last[12:1]} : skip_last;
  assign row_mbs = mbaff ? {6'd0, width, 1'b0} : {7'd0, width};
  assign zero_last = zero_end - 13'd1;
  assign zero_last_unit = mbaff ? {1'b0, zero_last[12:1]} : zero_last;
  assign zero_waits_column = zero_valid && !zero_resolved;
  assign goal_unit = zero_waits_column ? zero_last_unit : target_unit;
  assign track_delta = goal_unit - pos_unit;
  assign width_x8 = {width, 3'b000};
  assign track_sum = {1'b0, pos_col} + {1'b0, track_delta[6:0]};
  assign track_col = track_sum >= {1'b0, width} ? 7'(track_sum - {1'b0, width}) : track_sum[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_unit <= '0;
      pos_col <= '0;
      next_col <= '0;
      target_unit <= '0;
    end
    else if (lane_clear) begin
      pos_unit <= '0;
      pos_col <= '0;
      next_col <= '0;
      target_unit <= '0;
    end
    else if (pic_start && !mpeg2) begin
      pos_unit <= '0;
      pos_col <= '0;
      next_col <= pic_width_mbs == 7'd1 ? 7'd0 : 7'd1;
      target_unit <= pic_mbaff ? {1'b0, slice_first_mb[12:1]} : slice_first_mb;
    end
    else begin
      if (track_delta != 13'd0 && track_delta < {6'd0, width}) begin
        pos_unit <= goal_unit;
        pos_col <= track_col;
        next_col <= track_col == width - 7'd1 ? 7'd0 : track_col + 7'd1;
      end
      else if (track_delta >= {3'd0, width_x8})
        pos_unit <= pos_unit + {3'd0, width_x8};
      else if (track_delta != 13'd0)
        pos_unit <= pos_unit + {6'd0, width};
      if (event_start)
        target_unit <= start_unit;
      else if (skip_take)
        target_unit <= skip_last_unit;
    end
  end

  // Decide the above entry of the current macroblock
  // The decision is formed for the incoming and the current macroblock, each as frame and as field, from registered
  // state only. mb_start and mb_field come late from the parser's state decode, so they only select the outcome.
  logic         fetch_go;
  logic         fetch_event;
  logic         fetch_field;
  logic [1:0]   fetch_case;
  logic         col_known;
  logic [6:0]   fetch_col;
  logic         fetch_above_avail;
  logic         fetch_left_avail;
  logic         frame_bottom;
  logic [8:0]   word_addr;
  logic         end_write;
  logic [8:0]   end_write_addr;
  logic         fetch_forward;
  logic         fetch_read;
  logic         fetch_done;

  logic [12:0]  case_unit [2];
  logic         case_bottom [2];
  logic         case_col_known [2];
  logic [6:0]   case_col [2];
  logic         case_unit_above [2];
  logic         case_left_avail [2];
  logic         case_above_field [2];
  logic [12:0]  case_above_unit [2];
  logic         case_frame_bottom [4];
  logic         case_above_avail [4];
  logic         case_word_bottom [4];
  logic [8:0]   case_word_addr [4];
  logic [12:0]  case_above_mb [4];
  logic         case_above_waits [4];
  logic         case_forward [4];
  logic         case_defer [4];
  logic         case_done [4];
  logic         case_read [4];

  // Never read an entry in the cycle in which it is written
  // The fetch waits for a write that starts now and takes a queued one from the write register. A word whose
  // zero write is still pending is waited for, and read once it is written.
  assign end_write = mb_end && !mpeg2 && cur_valid && !end_zero_queued;
  assign end_write_addr = {1'b0, cur_col, mbaff && cur_addr[0]};

  // Look up both columns that a macroblock can take, from registers
  // A macroblock lies in the tracker's column or the next one. The above pair's field flag and the column
  // compares with the write register and the macroblock end are formed for both, so the incoming address only
  // selects between them.
  logic [6:0]   alt_col [2];
  logic         alt_field [2];
  logic         alt_write_col [2];
  logic         alt_end_col [2];
  logic         case_at_pos [2];

  always_comb begin
    alt_col[0] = pos_col;
    alt_col[1] = next_col;
    for (int a = 0; a < 2; a++) begin
      alt_write_col[a] = !write_addr[8] && write_addr[7:1] == alt_col[a];
      alt_field[a] = (write_pending && write_addr_ok && write_addr[7:1] == alt_col[a]) ? write_field
                                                                                      : above_pair_field[alt_col[a]];
      alt_end_col[a] = cur_col == alt_col[a];
    end
  end

  // Place the current macroblock (case 0) and the incoming one (case 1)
  // A field top macroblock takes the top of a field pair above, every other one the bottom. The field flag of an
  // entry still in the write register is taken from there.
  always_comb begin
    case_unit[0] = mbaff ? {1'b0, cur_addr[12:1]} : cur_addr;
    case_bottom[0] = mbaff && cur_addr[0];
    case_unit[1] = start_unit;
    case_bottom[1] = start_bottom;
    for (int e = 0; e < 2; e++) begin
      case_at_pos[e] = case_unit[e] == pos_unit;
      case_col_known[e] = case_at_pos[e] || case_unit[e] == pos_unit + 13'd1;
      case_col[e] = case_at_pos[e] ? pos_col : next_col;
      case_unit_above[e] = {1'b0, case_unit[e]} >= slice_unit_above;
      case_left_avail[e] = case_col[e] != 7'd0 && case_unit[e] > slice_unit;
      case_above_field[e] = case_at_pos[e] ? alt_field[0] : alt_field[1];
      case_above_unit[e] = case_unit[e] - {6'd0, width};
    end
  end

  // Decide each case as frame (even index) and as field macroblock (odd index)
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case_frame_bottom[c] = case_bottom[c / 2] && !(c % 2 == 1);
      case_above_avail[c] = case_frame_bottom[c] || case_unit_above[c / 2];
      case_word_bottom[c] = mbaff && !(c % 2 == 1 && !case_bottom[c / 2] && case_above_field[c / 2]);
      case_word_addr[c] = {1'b0, case_col[c / 2], case_word_bottom[c]};
      case_above_mb[c] = mbaff ? 13'({case_above_unit[c / 2], case_word_bottom[c]}) : case_above_unit[c / 2];
      case_above_waits[c] = zero_valid && case_above_mb[c] >= zero_next && case_above_mb[c] < zero_end;
      case_forward[c] = write_pending && write_addr_ok && write_addr[0] == case_word_bottom[c] &&
                        (case_at_pos[c / 2] ? alt_write_col[0] : alt_write_col[1]);
      case_defer[c] = (end_write && cur_col_valid && end_write_addr[0] == case_word_bottom[c] &&
                       (case_at_pos[c / 2] ? alt_end_col[0] : alt_end_col[1])) ||
                      (write_pending && !write_addr_ok) ||
                      (case_above_avail[c] && !case_frame_bottom[c] && !case_forward[c] && case_above_waits[c]);
      case_done[c] = case_col_known[c / 2] && !case_defer[c];
      case_read[c] = case_above_avail[c] && !case_frame_bottom[c] && !case_forward[c];
    end
  end

  // Select the case with the macroblock start and the field flag
  assign fetch_go = !mpeg2 && (event_start || (mb_field_valid && cur_valid) || fetch_pending);
  assign fetch_event = event_start;
  assign fetch_field = (event_start || mb_field_valid) ? mbaff && mb_field : cur_field;
  assign fetch_case = {fetch_event, fetch_field};
  assign col_known = case_col_known[fetch_event];
  assign fetch_col = case_col[fetch_event];
  assign fetch_left_avail = case_left_avail[fetch_event];
  assign frame_bottom = case_frame_bottom[fetch_case];
  assign fetch_above_avail = case_above_avail[fetch_case];
  assign word_addr = case_word_addr[fetch_case];
  assign fetch_forward = case_forward[fetch_case];
  assign fetch_done = fetch_go && case_done[fetch_case];
  assign fetch_read = fetch_done && case_read[fetch_case];

  assign nbr_p1_en = fetch_read;
  assign nbr_p1_addr = word_addr;

  // Register the fetch outcome and load the above entry one cycle later
  // mb_start and mb_field arrive late, so the fetch cycle registers only which source the entry comes from.
  // The entry is loaded in the next cycle from registers or the macro's read data, which is the cycle of the
  // read data in every case.
  logic        load_pending;
  logic        load_read;
  logic        load_pair;
  logic        load_forward;
  logic [31:0] forward_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_avail <= 1'b0;
      left_avail <= 1'b0;
      cur_col <= '0;
      cur_col_valid <= 1'b0;
      fetch_pending <= 1'b0;
      load_pending <= 1'b0;
      load_read <= 1'b0;
      load_pair <= 1'b0;
      load_forward <= 1'b0;
      nbr_ok <= 1'b0;
    end
    else if (lane_clear || (pic_start && !mpeg2)) begin
      cur_col_valid <= 1'b0;
      fetch_pending <= 1'b0;
      load_pending <= 1'b0;
      nbr_ok <= 1'b0;
    end
    else begin
      if (fetch_go && !fetch_done) begin
        fetch_pending <= 1'b1;
        load_pending <= 1'b0;
        nbr_ok <= 1'b0;
        if (col_known) begin
          cur_col <= fetch_col;
          cur_col_valid <= 1'b1;
        end
        else if (event_start)
          cur_col_valid <= 1'b0;
      end
      else if (fetch_done) begin
        fetch_pending <= 1'b0;
        load_pending <= 1'b1;
        load_read <= fetch_read;
        load_pair <= frame_bottom;
        load_forward <= !frame_bottom && fetch_above_avail && fetch_forward;
        nbr_ok <= 1'b0;
        cur_col <= fetch_col;
        cur_col_valid <= 1'b1;
        above_avail <= fetch_above_avail;
        left_avail <= fetch_left_avail;
      end
      else if (load_pending) begin
        load_pending <= 1'b0;
        nbr_ok <= 1'b1;
      end
    end
  end

  // Keep the write register's entry for a forwarded fetch
  // A new entry write can start in the fetch cycle, so the forwarded word is held one cycle.
  always_ff @(posedge clk) begin
    forward_data <= write_data;
  end

  // Load the above entry from registered selects
  // A frame bottom macroblock takes the top of its pair, which pair_top_bottom holds from the fetch cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      above_row <= '0;
    else if (load_pending && !lane_clear) begin
      if (load_read)
        above_row <= nbr_p1_rdata;
      else if (load_pair)
        above_row <= pair_top_bottom;
      else if (load_forward)
        above_row <= forward_data;
      else
        above_row <= '0;
    end
  end

  // Queue the entry of a coded macroblock
  // A macroblock without blocks can end before its column is known. Its entry then waits until the tracker is
  // within a row of it, and is dropped once a newer macroblock of the same column has passed. The distance takes a
  // sign bit above the 13 address bits, because the tracker can be more than 4,096 units short of the entry.
  logic [13:0] write_delta;
  logic [12:0] write_back;
  logic        write_behind;
  logic        write_resolved;
  logic        write_obsolete;
  logic [7:0]  write_sum;
  logic [6:0]  write_col;

  assign write_delta = {1'b0, write_unit} - {1'b0, pos_unit};
  assign write_back = pos_unit - write_unit;
  assign write_behind = write_delta[13];
  assign write_resolved = write_behind ? write_back <= {6'd0, width} : write_delta < {7'd0, width};
  assign write_obsolete = write_behind && write_back > {6'd0, width};

  always_comb begin
    if (write_behind) begin
      write_sum = {1'b0, pos_col} - write_back[7:0];
      write_col = write_sum[7] ? 7'(write_sum + {1'b0, width}) : write_sum[6:0];
    end
    else begin
      write_sum = {1'b0, pos_col} + write_delta[7:0];
      write_col = write_sum >= {1'b0, width} ? 7'(write_sum - {1'b0, width}) : write_sum[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_addr_ok <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_unit <= '0;
      write_mb <= '0;
      write_bottom <= 1'b0;
      write_field <= 1'b0;
    end
    else if (lane_clear) begin
      write_pending <= 1'b0;
      write_addr_ok <= 1'b0;
    end
    else if (end_write) begin
      write_pending <= 1'b1;
      write_addr_ok <= cur_col_valid;
      write_addr <= end_write_addr;
      write_data <= cur_bottom_row;
      write_unit <= mbaff ? {1'b0, cur_addr[12:1]} : cur_addr;
      write_mb <= cur_addr;
      write_bottom <= mbaff && cur_addr[0];
      write_field <= cur_field;
    end
    else if (write_pending && !write_addr_ok) begin
      if (write_resolved) begin
        write_addr_ok <= 1'b1;
        write_addr <= {1'b0, write_col, write_bottom};
      end
      else if (write_obsolete)
        write_pending <= 1'b0;
    end
    else
      write_pending <= 1'b0;
  end


  // Write the zero entries of a skip run, oldest column first, when port 0 is free
  // Only the last picture row of a run stays above a neighbour. An entry written over a word whose zero write is
  // still pending is newer than every pending zero write below it, so those writes are dropped.
  logic        entry_write;
  logic        zero_write;
  logic        zero_extend;
  logic [12:0] chase_next;
  logic        chase;
  logic [6:0]  write_col_next;
  logic [6:0]  zero_col_next;
  logic [12:0] zero_span;
  logic [7:0]  resolve_sum;

  assign entry_write = write_pending && write_addr_ok;
  assign zero_write = zero_valid && zero_resolved && !entry_write;
  assign skip_ready = mpeg2_handshake || !zero_valid;

  // Queue a zero entry whose column is not known yet as a one-macroblock run, or add it to the run it follows
  assign zero_extend = zero_waits_column && zero_end == cur_addr;
  assign end_zero_queued = mb_end && !mpeg2 && cur_valid && !cur_col_valid && cur_bottom_row == 32'd0 &&
                           (!zero_valid || zero_extend);

  assign write_col_next = write_addr[7:1] == width - 7'd1 ? 7'd0 : write_addr[7:1] + 7'd1;
  assign zero_col_next = zero_col == width - 7'd1 ? 7'd0 : zero_col + 7'd1;
  assign chase_next = write_mb - row_mbs[12:0] + 13'd1;
  assign chase = entry_write && zero_valid && {1'b0, write_mb} >= {1'b0, zero_next} + row_mbs;
  assign zero_span = zero_last_unit - (mbaff ? {1'b0, zero_next[12:1]} : zero_next);
  assign resolve_sum = {1'b0, pos_col} - zero_span[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_valid <= 1'b0;
      zero_resolved <= 1'b0;
      zero_next <= '0;
      zero_end <= '0;
      zero_col <= '0;
    end
    else if (lane_clear || (pic_start && !mpeg2)) begin
      zero_valid <= 1'b0;
    end
    else if (skip_take) begin
      zero_valid <= 1'b1;
      zero_resolved <= 1'b0;
      zero_next <= {1'b0, skip_count} > row_mbs ? skip_end - row_mbs[12:0] : skip_first;
      zero_end <= skip_end;
    end
    else if (end_zero_queued) begin
      zero_valid <= 1'b1;
      zero_resolved <= 1'b0;
      zero_end <= cur_addr + 13'd1;
      if (!zero_valid)
        zero_next <= cur_addr;
      else if ({1'b0, cur_addr + 13'd1 - zero_next} > row_mbs)
        zero_next <= zero_next + 13'd1;
    end
    else if (chase) begin
      zero_valid <= chase_next < zero_end;
      zero_resolved <= 1'b1;
      zero_next <= chase_next;
      zero_col <= (mbaff && !write_mb[0]) ? write_addr[7:1] : write_col_next;
    end
    else if (zero_write) begin
      zero_valid <= zero_next + 13'd1 != zero_end;
      zero_next <= zero_next + 13'd1;
      if (!mbaff || zero_next[0])
        zero_col <= zero_col_next;
    end
    else if (zero_waits_column && pos_unit == zero_last_unit) begin
      zero_resolved <= 1'b1;
      zero_col <= resolve_sum[7] ? 7'(resolve_sum + {1'b0, width}) : resolve_sum[6:0];
    end
  end

  // Drive port 0 with the entry write, else a zero write
  assign nbr_p0_en = entry_write || zero_write;
  assign nbr_p0_we = entry_write || zero_write;
  assign nbr_p0_wmask = 4'b1111;
  assign nbr_p0_addr = entry_write ? write_addr : {1'b0, zero_col, mbaff && zero_next[0]};
  assign nbr_p0_wdata = entry_write ? write_data : 32'd0;

  // Record the field flag of each coded pair with its entry write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      above_pair_field <= '0;
    else if (lane_clear)
      above_pair_field <= '0;
    else if (entry_write && mbaff)
      above_pair_field[write_addr[7:1]] <= write_field;
  end

  // Form the class of every block from registers
  // The wanted key comes late from the block call, so the class of each of the 24 blocks is formed ahead of it and
  // the key only selects one. The key is not registered first, because a block after a left-out block would then
  // wait two cycles for its class and miss the 2k + 2 bound.
  logic [1:0] block_class [24];

  always_comb begin
    logic [5:0]  key;
    logic        chroma_block;
    logic [1:0]  block_x;
    logic [1:0]  block_y;
    logic        left_from_bottom;
    logic [1:0]  left_row;
    logic [31:0] left_column;
    logic [3:0]  count_a;
    logic [3:0]  count_b;
    logic        avail_a;
    logic        avail_b;
    logic [4:0]  count_sum;
    logic [4:0]  nc_value;

    for (int b = 0; b < 24; b++) begin
      key = b < 16 ? 6'(b) : {1'b1, 1'((b - 16) / 4), 2'b00, 2'((b - 16) % 4)};
      chroma_block = key[5];
      block_x = chroma_block ? {1'b0, key[0]} : {key[2], key[0]};
      block_y = chroma_block ? {1'b0, key[1]} : {key[3], key[1]};

      // Map the block row onto the left pair
      left_from_bottom = 1'b0;
      left_row = block_y;
      if (mbaff) begin
        if (!cur_field && !cur_addr[0]) begin
          left_row = left_field ? (chroma_block ? 2'd0 : {1'b0, block_y[1]}) : block_y;
        end
        else if (!cur_field) begin
          left_from_bottom = !left_field;
          left_row = left_field ? (chroma_block ? 2'd1 : {1'b1, block_y[1]}) : block_y;
        end
        else if (left_field) begin
          left_from_bottom = cur_addr[0];
        end
        else begin
          left_from_bottom = chroma_block ? block_y[0] : block_y[1];
          left_row = chroma_block ? 2'd0 : {block_y[0], 1'b0};
        end
      end
      left_column = left_from_bottom ? left_bottom : left_top;

      // Find nA and nB
      if (chroma_block) begin
        if (block_x != 2'd0) begin
          count_a = chroma[{key[4], block_y[0], 1'b0}];
          avail_a = 1'b1;
        end
        else begin
          count_a = left_column[{1'b1, key[4], left_row[0]} * 4 +: 4];
          avail_a = left_avail;
        end
        if (block_y != 2'd0) begin
          count_b = chroma[{key[4], 1'b0, block_x[0]}];
          avail_b = 1'b1;
        end
        else begin
          count_b = above_row[{1'b1, key[4], block_x[0]} * 4 +: 4];
          avail_b = above_avail;
        end
      end
      else begin
        if (block_x != 2'd0) begin
          count_a = luma[{block_y, block_x - 2'd1}];
          avail_a = 1'b1;
        end
        else begin
          count_a = left_column[{3'b000, left_row} * 4 +: 4];
          avail_a = left_avail;
        end
        if (block_y != 2'd0) begin
          count_b = luma[{block_y - 2'd1, block_x}];
          avail_b = 1'b1;
        end
        else begin
          count_b = above_row[{3'b000, block_x} * 4 +: 4];
          avail_b = above_avail;
        end
      end

      // Form nC and its table class
      count_sum = {1'b0, count_a} + {1'b0, count_b} + 5'd1;
      if (avail_a && avail_b)
        nc_value = count_sum >> 1;
      else if (avail_a)
        nc_value = {1'b0, count_a};
      else if (avail_b)
        nc_value = {1'b0, count_b};
      else
        nc_value = '0;
      if (nc_value >= 5'd8)
        block_class[b] = 2'd3;
      else if (nc_value >= 5'd4)
        block_class[b] = 2'd2;
      else if (nc_value >= 5'd2)
        block_class[b] = 2'd1;
      else
        block_class[b] = 2'd0;
    end
  end

  // Select the wanted block's class
  logic [4:0] want_index;

  assign want_index = want_key[5] ? 5'(16 + {want_key[4], want_key[1:0]}) : {1'b0, want_key[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nc_class <= '0;
      nc_key <= '0;
      nc_valid <= 1'b0;
      nbr_seen <= 1'b0;
    end
    else if (lane_clear) begin
      nc_valid <= 1'b0;
      nbr_seen <= 1'b0;
    end
    else begin
      nc_key <= want_key;
      nc_class <= block_class[want_index];
      nc_valid <= nbr_ok && !count_write && !mb_pcm && !event_start && !mb_field_valid;
      nbr_seen <= nbr_ok && !event_start && !mb_field_valid && !(pic_start && !mpeg2);
    end
  end

  assign nbr_ready = mpeg2_handshake || (nbr_seen && !event_start && !mb_field_valid);

endmodule
