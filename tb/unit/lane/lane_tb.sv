// Lane enable and restart testbench

`timescale 1ns / 1ps

module lane_tb;
  import vld_pkg::*;

  localparam int LANES = 3;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_EVENTS = 1024;
  localparam int IDLE_CYCLES = 3000;
  localparam int TIMEOUT = 400000;
  localparam int STALL_CYCLES = 50000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // configuration, as the registers give it
  // lane_enable is the register and enable_next its next value, which the
  // bench sets in enable_set. The record arbiter reads the next value, because
  // it grants one cycle ahead. disable_on_hold clears lane 2's next value in the
  // cycle in which the checks hold one of its records, so that the disable
  // lands between two events of that record.
  logic [LANES-1:0]       enable_set = '0;
  logic [LANES-1:0]       enable_next;
  logic [LANES-1:0]       lane_enable = '0;
  logic                   disable_on_hold = 1'b0;
  logic [LANES-1:0]       lane_mpeg2 = '0;
  logic [LANES-1:0][15:0] mb_bits_limit;
  logic [LANES-1:0][16:0] level_limit;

  // stream ports and their pin registers
  logic [LANES-1:0]        port_valid = '0;
  logic [LANES-1:0]        port_ready;
  logic [LANES-1:0][31:0]  port_data;
  logic [LANES-1:0][1:0]   port_bytes;
  logic [LANES-1:0]        stream_valid;
  logic [LANES-1:0]        stream_ready;
  logic [LANES-1:0][31:0]  stream_data;
  logic [LANES-1:0][1:0]   stream_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= '0;
      port_ready <= '0;
    end else begin
      stream_valid <= port_valid;
      port_ready <= stream_ready;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= port_data;
    stream_bytes <= port_bytes;
  end

  // lane outputs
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
  logic [LANES-1:0][19:0]  picture_count;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    vld_lane #(
      .SPS_IDS (32),
      .PPS_IDS (128)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .lane_enable   (lane_enable[n]),
      .mpeg2         (lane_mpeg2[n]),
      .es_valid      (stream_valid[n]),
      .es_ready      (stream_ready[n]),
      .es_data       (stream_data[n]),
      .es_bytes      (stream_bytes[n]),
      .es_dts_valid  (1'b0),
      .es_dts        (33'd0),
      .bm_valid      (bm_valid[n]),
      .bm_bits       (bm_bits[n]),
      .bm_au_start   (bm_au_start[n]),
      .bm_au_dts     (bm_au_dts[n]),
      .ps_wr_req     (ps_wr_req[n]),
      .ps_wr_pic     (ps_wr_pic[n]),
      .ps_wr_addr    (ps_wr_addr[n]),
      .ps_wr_data    (ps_wr_data[n]),
      .ps_wr_gnt     (ps_wr_gnt[n]),
      .ps_rd_req     (ps_rd_req[n]),
      .ps_rd_pic     (ps_rd_pic[n]),
      .ps_rd_addr    (ps_rd_addr[n]),
      .ps_rd_gnt     (ps_rd_gnt[n]),
      .ps_rd_valid   (ps_rd_valid[n]),
      .ps_rd_data    (ps_rd_data[n]),
      .rec_valid     (rec_valid[n]),
      .rec_valid_next (rec_valid_next[n]),
      .rec           (rec[n]),
      .rec_ready     (rec_ready[n]),
      .picture_count (picture_count[n])
    );
  end

  // record arbiter and legality checks
  // hold_checks stands in for nothing in the block. It holds the checks
  // back so that the record FIFOs and skid buffers fill before a disable.
  logic       hold_checks = 1'b0;
  logic       arb_valid;
  lane_rec_t  arb_rec;
  logic [2:0] arb_lane;
  logic       check_ready;
  logic       event_valid;
  logic [2:0] event_lane;
  logic [7:0] event_code;
  logic [19:0] event_picture;
  logic [12:0] event_mb;
  logic [17:0] event_detail;
  logic [LANES-1:0][31:0] mb_count;

  rec_arb #(
    .LANES (LANES)
  ) u_rec_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next     (enable_next),
    .lane_valid_next (rec_valid_next),
    .lane_rec    (rec),
    .lane_ready  (rec_ready),
    .out_valid   (arb_valid),
    .out_rec     (arb_rec),
    .out_lane    (arb_lane),
    .out_ready   (check_ready && !hold_checks)
  );

  legality #(
    .LANES (LANES)
  ) u_legality (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lane_enable   (lane_enable),
    .level_limit   (level_limit),
    .mb_bits_limit (mb_bits_limit),
    .rec_valid     (arb_valid && !hold_checks),
    .rec           (arb_rec),
    .rec_lane      (arb_lane),
    .rec_ready     (check_ready),
    .event_valid   (event_valid),
    .event_ready   (1'b1),
    .event_lane    (event_lane),
    .event_code    (event_code),
    .event_picture (event_picture),
    .event_mb      (event_mb),
    .event_detail  (event_detail),
    .mb_count      (mb_count)
  );

  always_comb begin
    enable_next = enable_set;
    if (disable_on_hold && arb_valid && arb_lane == 3'd2 && !check_ready) begin
      enable_next[2] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    lane_enable <= enable_next;
  end

  ps_store #(
    .LANES (LANES)
  ) u_ps_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .lane_enable (lane_enable),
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

  // streams and expected events, loaded per phase
  logic [33:0] words [LANES][MAX_WORDS];
  int          word_wait [LANES][MAX_WORDS];
  int          idle_cycles [LANES];
  int          word_count [LANES];
  int          word_next [LANES];
  bit          feed_on [LANES];
  bit          full_rate [LANES];
  logic [58:0] wanted [LANES][MAX_EVENTS];
  int          wanted_count [LANES];
  logic [58:0] seen [LANES][MAX_EVENTS];
  int          seen_count [LANES];
  string       vectors;
  int          errors = 0;
  int          seed;
  longint      cycle = 0;

  // Offer each lane's words in order, with random gaps, and hold a word until it is taken
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int n = 0; n < LANES; n++) begin
      if (!rst_n) begin
        port_valid[n] <= 1'b0;
      end else begin
        if (port_valid[n] && port_ready[n]) begin
          word_next[n]++;
          idle_cycles[n] = 0;
        end else if (!port_valid[n]) begin
          idle_cycles[n]++;
        end
        if (!port_valid[n] || port_ready[n]) begin
          if (feed_on[n] && word_next[n] < word_count[n] && (full_rate[n] || $urandom_range(7, 0) != 0) &&
              idle_cycles[n] >= word_wait[n][word_next[n]]) begin
            port_valid[n] <= 1'b1;
            port_data[n] <= words[n][word_next[n]][31:0];
            port_bytes[n] <= words[n][word_next[n]][33:32];
          end else begin
            port_valid[n] <= 1'b0;
          end
        end
      end
    end
  end

  // Collect the events of each lane
  always @(posedge clk) begin
    if (rst_n && event_valid) begin
      if (seen_count[event_lane] < MAX_EVENTS) begin
        seen[event_lane][seen_count[event_lane]] = {event_code, event_picture, event_mb, event_detail};
      end
      seen_count[event_lane]++;
    end
  end

  // Check what a disabled lane does at its ports
  int disabled_cycles [LANES];
  int port_errors = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        disabled_cycles[n] <= lane_enable[n] ? 0 : disabled_cycles[n] + 1;
        if (!lane_enable[n] && arb_valid && !hold_checks && arb_lane == 3'(n)) begin
          if (port_errors < 10) begin
            $display("ERROR: cycle %0d: the checks see a record of disabled lane %0d (kind %0d mb %0d, taken %0d)",
                     cycle, n, arb_rec.kind, arb_rec.mb_addr, check_ready);
          end
          port_errors++;
          errors++;
        end
        if (!lane_enable[n] && (ps_wr_gnt[n] || ps_rd_gnt[n])) begin
          if (port_errors < 10) begin
            $display("ERROR: cycle %0d: disabled lane %0d is granted the parameter-set store (write %0d, read %0d)",
                     cycle, n, ps_wr_gnt[n], ps_rd_gnt[n]);
          end
          port_errors++;
          errors++;
        end
        if (!lane_enable[n] && disabled_cycles[n] >= 2 && !port_ready[n]) begin
          if (port_errors < 10) begin
            $display("ERROR: cycle %0d: es_ready of disabled lane %0d is low %0d cycles after the disable",
                     cycle, n, disabled_cycles[n] + 1);
          end
          port_errors++;
          errors++;
        end
        if (!lane_enable[n] && disabled_cycles[n] >= 2 && bm_valid[n]) begin
          if (port_errors < 10) begin
            $display("ERROR: cycle %0d: disabled lane %0d feeds the buffer model", cycle, n);
          end
          port_errors++;
          errors++;
        end
      end
    end
  end

  // file readers
  task automatic load_words(input int lane, input string name);
    int file;
    int count;
    logic [31:0] data;
    int bytes;
    int wait_cycles;
    file = $fopen({vectors, "/", name, ".vec"}, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s/%s.vec", vectors, name);
      $finish;
    end
    void'($fscanf(file, "%d", count));
    if (count > MAX_WORDS) begin
      $display("ERROR: %s has %0d words, more than %0d", name, count, MAX_WORDS);
      $finish;
    end
    for (int i = 0; i < count; i++) begin
      void'($fscanf(file, "%h %d %d", data, bytes, wait_cycles));
      words[lane][i] = {2'(bytes), data};
      word_wait[lane][i] = wait_cycles;
    end
    $fclose(file);
    word_count[lane] = count;
    word_next[lane] = 0;
    idle_cycles[lane] = 0;
  endtask

  task automatic load_events(input int lane, input string name);
    int file;
    int count;
    logic [7:0] code;
    logic [19:0] picture;
    logic [12:0] mb;
    logic [17:0] detail;
    file = $fopen({vectors, "/", name, ".evt"}, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s/%s.evt", vectors, name);
      $finish;
    end
    void'($fscanf(file, "%d", count));
    for (int i = 0; i < count; i++) begin
      void'($fscanf(file, "%h %h %h %h", code, picture, mb, detail));
      wanted[lane][i] = {code, picture, mb, detail};
    end
    $fclose(file);
    wanted_count[lane] = count;
  endtask

  function automatic string event_text(input logic [58:0] value);
    return $sformatf("code %02h picture %0d mb %0d detail %0d", value[58:51], value[50:31], value[30:18],
                     value[17:0]);
  endfunction

  // Compare a lane's events with the expected ones, in full or as a prefix
  task automatic compare(input string phase, input int lane, input bit prefix);
    int mismatches;
    mismatches = 0;
    if (seen_count[lane] > MAX_EVENTS) begin
      $display("ERROR: %s lane %0d: %0d events, more than the bench keeps", phase, lane, seen_count[lane]);
      errors++;
      return;
    end
    if (prefix ? seen_count[lane] > wanted_count[lane] : seen_count[lane] != wanted_count[lane]) begin
      $display("ERROR: %s lane %0d: %0d events, expected %s%0d", phase, lane, seen_count[lane],
               prefix ? "at most " : "", wanted_count[lane]);
      errors++;
    end
    for (int i = 0; i < seen_count[lane] && i < wanted_count[lane]; i++) begin
      if (seen[lane][i] != wanted[lane][i]) begin
        if (mismatches < 5) begin
          $display("ERROR: %s lane %0d event %0d: %s", phase, lane, i, event_text(seen[lane][i]));
          $display("       expected:         %s", event_text(wanted[lane][i]));
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      errors++;
    end
    for (int i = wanted_count[lane]; i < seen_count[lane] && i < wanted_count[lane] + 5; i++) begin
      $display("ERROR: %s lane %0d extra event %0d: %s", phase, lane, i, event_text(seen[lane][i]));
    end
    $display("%s lane %0d: %0d events, %0d expected, %0d mismatches", phase, lane, seen_count[lane],
             wanted_count[lane], mismatches);
  endtask

  // Check PICTURE_COUNT and MB_COUNT of a lane against the named stream's counts
  task automatic check_counts(input string phase, input int lane, input string name);
    int file;
    int pictures;
    int macroblocks;
    file = $fopen({vectors, "/", name, ".cnt"}, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s/%s.cnt", vectors, name);
      $finish;
    end
    void'($fscanf(file, "%d %d", pictures, macroblocks));
    $fclose(file);
    if (picture_count[lane] != 20'(pictures) || mb_count[lane] != 32'(macroblocks)) begin
      $display("ERROR: %s lane %0d: PICTURE_COUNT %0d and MB_COUNT %0d, expected %0d and %0d", phase, lane,
               picture_count[lane], mb_count[lane], pictures, macroblocks);
      errors++;
    end else begin
      $display("%s lane %0d: PICTURE_COUNT %0d and MB_COUNT %0d as expected", phase, lane, pictures, macroblocks);
    end
  endtask

  // Wait until every lane has sent its words and gone quiet
  task automatic wait_idle(input string phase);
    int quiet;
    int cycles;
    int stalled [LANES];
    int taken [LANES];
    bit stuck;
    quiet = 0;
    cycles = 0;
    stuck = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      stalled[n] = 0;
      taken[n] = word_next[n];
    end
    while (quiet < IDLE_CYCLES && cycles < TIMEOUT && !stuck) begin
      @(posedge clk);
      cycles++;
      quiet++;
      for (int n = 0; n < LANES; n++) begin
        if (lane_enable[n] && feed_on[n] && word_next[n] < word_count[n]) begin
          quiet = 0;
        end
      end
      if (rec_valid != '0 || event_valid || arb_valid) begin
        quiet = 0;
      end

      // Stop at a lane that has words left and takes none for STALL_CYCLES
      for (int n = 0; n < LANES; n++) begin
        if (lane_enable[n] && feed_on[n] && word_next[n] < word_count[n] && word_next[n] == taken[n]) begin
          stalled[n]++;
        end else begin
          stalled[n] = 0;
        end
        taken[n] = word_next[n];
        if (stalled[n] == STALL_CYCLES) begin
          $display("ERROR: %s lane %0d took no word in %0d cycles, %0d of %0d words taken, es_ready %0d",
                   phase, n, STALL_CYCLES, word_next[n], word_count[n], port_ready[n]);
          errors++;
          stuck = 1'b1;
        end
      end
    end
    if (cycles >= TIMEOUT) begin
      $display("ERROR: %s timed out with words left %0d %0d %0d", phase, word_count[0] - word_next[0],
               word_count[1] - word_next[1], word_count[2] - word_next[2]);
      errors++;
    end
  endtask

  task automatic configure();
    lane_mpeg2 = 3'b010;
    mb_bits_limit[0] = 16'd3200;
    level_limit[0] = 17'd0;
    mb_bits_limit[1] = 16'd3200;
    level_limit[1] = 17'd0;
    mb_bits_limit[2] = 16'd0;
    level_limit[2] = 17'd0;
  endtask

  task automatic clear_seen();
    for (int n = 0; n < LANES; n++) begin
      seen_count[n] = 0;
    end
  endtask

  // Load the named streams of the given lanes, with none for the others, and enable every lane
  task automatic start_lanes(input string name, input logic [LANES-1:0] lanes);
    // Let every driver give up its last word, which a disabled lane takes at once
    for (int n = 0; n < LANES; n++) begin
      feed_on[n] = 1'b0;
    end
    wait (port_valid == '0);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        load_words(n, $sformatf("lane%0d_%s", n, name));
        load_events(n, $sformatf("lane%0d_%s", n, name));
      end else begin
        word_count[n] = 0;
        word_next[n] = 0;
        wanted_count[n] = 0;
      end
    end
    clear_seen();
    @(posedge clk);
    enable_set <= '1;
    for (int n = 0; n < LANES; n++) begin
      feed_on[n] = 1'b1;
    end
  endtask

  task automatic start_all(input string name);
    start_lanes(name, '1);
  endtask

  // Disable lane 2 in mid-traffic, then enable it for a new program
  // The disable comes while its record FIFO and skid buffer are full and the checks are in the
  // middle of one of its records.
  task automatic phase_disable();
    bit fifo_full;
    bit skid_full;
    int disable_cycle;
    $display("phase 1: disable lane 2 in mid-traffic");
    start_all("a");
    wait (seen_count[2] >= 20);
    @(negedge clk);
    hold_checks = 1'b1;
    repeat (400) @(negedge clk);
    hold_checks = 1'b0;
    disable_on_hold = 1'b1;
    @(posedge clk iff (arb_valid && arb_lane == 3'd2 && !check_ready));
    fifo_full = g_lane[2].u_lane.u_rec.count_q == 2'd3;
    skid_full = g_lane[2].u_lane.u_frontend.skid_count_q == 3'd4;
    enable_set[2] <= 1'b0;
    disable_on_hold = 1'b0;
    disable_cycle = int'(cycle);
    $display("phase 1: lane 2 disabled at cycle %0d, record FIFO full %0d, skid buffer full %0d, %0d events so far",
             disable_cycle, fifo_full, skid_full, seen_count[2]);
    if (!fifo_full || !skid_full) begin
      $display("ERROR: phase 1 did not reach a full record FIFO and skid buffer at the disable");
      errors++;
    end

    // Offer the rest of the old program to the disabled lane
    repeat (300) @(posedge clk);
    feed_on[2] = 1'b0;
    @(posedge clk iff !port_valid[2]);
    $display("phase 1: lane 2 took %0d words of its first program", word_next[2]);
    repeat (5) @(posedge clk);
    compare("phase 1 before the disable", 2, 1'b1);

    // Start the new program on lane 2
    load_words(2, "lane2_b");
    load_events(2, "lane2_b");
    seen_count[2] = 0;
    @(posedge clk);
    enable_set[2] <= 1'b1;
    feed_on[2] = 1'b1;
    wait_idle("phase 1");
    for (int n = 0; n < LANES; n++) begin
      compare(n == 2 ? "phase 1 after the enable" : "phase 1", n, 1'b0);
    end
  endtask

  // Pulse rst_n and send every lane a program that starts without its sets
  task automatic phase_reset();
    $display("phase 2: rst_n, then programs that start before their parameter sets");
    @(negedge clk);
    rst_n = 1'b0;
    enable_set <= '0;
    for (int n = 0; n < LANES; n++) begin
      feed_on[n] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    configure();
    repeat (3) @(posedge clk);
    start_all("b");
    wait_idle("phase 2");
    for (int n = 0; n < LANES; n++) begin
      compare("phase 2", n, 1'b0);
    end
  endtask

  // Disable and enable every lane, then send the same programs again
  task automatic phase_enable();
    $display("phase 3: disable and enable, then programs that start before their parameter sets");
    @(posedge clk);
    enable_set <= '0;
    repeat (50) @(posedge clk);
    start_all("b");
    wait_idle("phase 3");
    for (int n = 0; n < LANES; n++) begin
      compare("phase 3", n, 1'b0);
    end
  endtask

  // Switch LANE_CONFIG of enabled lanes while a segment of the other standard is open
  // Lanes 0 and 2 take the start of an MPEG-2 sequence header or extension and
  // lane 1 the start of an H.264 PPS. After 2,000 cycles each lane is
  // switched to the other standard and sent a program of it, whose events
  // must be the model's for that program alone.
  task automatic phase_switch();
    $display("phase 4: LANE_CONFIG switched with a segment of the other standard open");
    @(posedge clk);
    enable_set <= '0;
    repeat (50) @(posedge clk);
    lane_mpeg2 <= 3'b101;
    start_all("switch_head");
    for (int n = 0; n < LANES; n++) begin
      wait (word_next[n] == word_count[n]);
    end
    repeat (2000) @(posedge clk);
    for (int n = 0; n < LANES; n++) begin
      feed_on[n] = 1'b0;
      $display("phase 4: lane %0d took %0d words of the first standard", n, word_next[n]);
    end
    @(posedge clk);
    lane_mpeg2 <= 3'b010;
    for (int n = 0; n < LANES; n++) begin
      load_words(n, $sformatf("lane%0d_switch_tail", n));
      load_events(n, $sformatf("lane%0d_switch_tail", n));
      feed_on[n] = 1'b1;
    end
    wait_idle("phase 4");
    for (int n = 0; n < LANES; n++) begin
      compare("phase 4", n, 1'b0);
    end
  endtask

  // Send pictures whose first slice is skipped without an event
  // Each follows a picture whose last coded macroblock lies above the first
  // macroblock of its next slice, which must not give MB_ADDRESS.
  task automatic phase_skipped();
    $display("phase 5: pictures whose first slice is skipped without an event");
    @(posedge clk);
    enable_set <= '0;
    repeat (50) @(posedge clk);
    start_lanes("skipped", 3'b101);
    wait_idle("phase 5");
    for (int n = 0; n < LANES; n++) begin
      compare("phase 5", n, 1'b0);
    end
  endtask

  // Switch LANE_CONFIG after counted pictures, and switch it back
  // Lane 0 starts in MPEG-2 and lane 1 in H.264. Each parses two pictures, is
  // switched to the other standard and sent a program of it, and is switched
  // back and sent a program of the first standard. Every switch clears the
  // picture count, so each program's events count from 1, and MB_COUNT goes on.
  task automatic phase_count();
    string part;
    $display("phase 6: picture count and MB_COUNT across switches of LANE_CONFIG");
    @(posedge clk);
    enable_set <= '0;
    repeat (50) @(posedge clk);
    lane_mpeg2 <= 3'b001;
    start_lanes("count_a", 3'b011);
    for (int step = 0; step < 3; step++) begin
      part = step == 0 ? "a" : step == 1 ? "b" : "c";

      // Switch both lanes and send the next program
      if (step != 0) begin
        for (int n = 0; n < LANES; n++) begin
          feed_on[n] = 1'b0;
        end
        @(posedge clk);
        lane_mpeg2 <= lane_mpeg2 ^ 3'b011;
        for (int n = 0; n < 2; n++) begin
          load_words(n, $sformatf("lane%0d_count_%s", n, part));
          load_events(n, $sformatf("lane%0d_count_%s", n, part));
          seen_count[n] = 0;
          feed_on[n] = 1'b1;
        end
      end

      wait_idle($sformatf("phase 6 program %s", part));
      for (int n = 0; n < 2; n++) begin
        compare($sformatf("phase 6 program %s", part), n, 1'b0);
        check_counts($sformatf("phase 6 program %s", part), n, $sformatf("lane%0d_count_%s", n, part));
      end
    end
  endtask

  // Keep the parameter sets across a switch of LANE_CONFIG
  // Lane 2 parses the parameter sets and the first picture of an H.264
  // program, is switched to MPEG-2 for 200 cycles and back, and is sent the
  // rest of the program, whose slices must use the parameter sets from before.
  task automatic phase_sets();
    $display("phase 8: parameter sets across a switch of LANE_CONFIG to MPEG-2 and back");
    @(posedge clk);
    enable_set <= '0;
    repeat (50) @(posedge clk);
    lane_mpeg2 <= 3'b000;
    start_lanes("sets_head", 3'b100);
    wait_idle("phase 8 before the switch");
    compare("phase 8 before the switch", 2, 1'b0);
    feed_on[2] = 1'b0;
    @(posedge clk);
    lane_mpeg2 <= 3'b100;
    repeat (200) @(posedge clk);
    lane_mpeg2 <= 3'b000;
    load_words(2, "lane2_sets_tail");
    load_events(2, "lane2_sets_tail");
    seen_count[2] = 0;
    feed_on[2] = 1'b1;
    wait_idle("phase 8 after the switch");
    compare("phase 8 after the switch", 2, 1'b0);
  endtask

  // Send lane 1 an empty picture start code at each byte of a word, with the words at full rate
  task automatic phase_empty_picture();
    @(posedge clk);
    enable_set <= '0;
    lane_mpeg2 <= 3'b010;
    for (int n = 0; n < LANES; n++) begin
      feed_on[n] = 1'b0;
    end
    for (int phase = 0; phase < 4; phase++) begin
      $display("phase 7: empty picture start code at byte %0d of a word", phase);
      repeat (50) @(posedge clk);
      load_words(1, $sformatf("lane1_empty%0d", phase));
      load_events(1, $sformatf("lane1_empty%0d", phase));
      seen_count[1] = 0;
      full_rate[1] = 1'b1;
      @(posedge clk);
      enable_set[1] <= 1'b1;
      feed_on[1] = 1'b1;
      wait_idle("phase 7");
      compare($sformatf("phase 7 byte %0d", phase), 1, 1'b0);
      @(posedge clk);
      enable_set[1] <= 1'b0;
      feed_on[1] = 1'b0;
    end
    full_rate[1] = 1'b0;
  endtask

  // Send lane 0 units cut short, each ending a word with the next start code's first zero
  // The next word waits 60 cycles, so the window shows that zero meanwhile.
  // The parser may read it into the cut element and go on, and every
  // truncation must still name the element and macroblock in which the unit
  // ends. Stream lane0_cut cuts a slice before its last I_PCM sample, so that
  // the macroblock is completed on the shown zero. The lane0_header streams
  // cut a slice header and a PPS, where the shown zero must complete nothing.
  task automatic phase_paused_cuts();
    string streams [11] = '{"lane0_paused_brief", "lane0_paused_sps", "lane0_paused_pps", "lane0_paused_idr",
                            "lane0_paused_p", "lane0_cut", "lane0_header_slice", "lane0_header_slice_shifted",
                            "lane0_header_slice_faulty", "lane0_header_pps", "lane0_header_pps_split"};
    @(posedge clk);
    enable_set <= '0;
    for (int n = 0; n < LANES; n++) begin
      feed_on[n] = 1'b0;
    end
    foreach (streams[i]) begin
      $display("phase 9: %s, units cut short with the input paused behind a zero", streams[i]);
      repeat (50) @(posedge clk);
      load_words(0, streams[i]);
      load_events(0, streams[i]);
      seen_count[0] = 0;
      full_rate[0] = 1'b1;
      @(posedge clk);
      enable_set[0] <= 1'b1;
      feed_on[0] = 1'b1;
      wait_idle("phase 9");
      compare($sformatf("phase 9 %s", streams[i]), 0, 1'b0);
      @(posedge clk);
      enable_set[0] <= 1'b0;
      feed_on[0] = 1'b0;
    end
    full_rate[0] = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("ERROR: no +vectors=FOLDER");
      $finish;
    end
    void'($urandom(seed));
    for (int n = 0; n < LANES; n++) begin
      word_count[n] = 0;
      word_next[n] = 0;
      feed_on[n] = 1'b0;
      full_rate[n] = 1'b0;
      idle_cycles[n] = 0;
      seen_count[n] = 0;
    end
    configure();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    phase_disable();
    phase_reset();
    phase_enable();
    phase_switch();
    phase_skipped();
    phase_count();
    phase_empty_picture();
    phase_sets();
    phase_paused_cuts();
    if (errors == 0) begin
      $display("PASS lane: seed %0d, %0d cycles", seed, cycle);
    end else begin
      $display("FAIL lane: seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
