// Record arbiter and legality unit bench

module legality_tb;
  import vld_pkg::*;

  localparam int LANES = 4;
`ifdef BAD_INPUT
  localparam int LANE0_COUNT = 43;
`else
  localparam int LANE0_COUNT = 42;
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [LANES-1:0]        lane_valid = '0;
  logic [LANES-1:0]        lane_valid_next = '0;
  lane_rec_t [LANES-1:0]   lane_rec;
  logic [LANES-1:0]        lane_ready;
  logic                    arb_valid;
  lane_rec_t               arb_rec;
  logic [2:0]              arb_lane;
  logic                    arb_ready;
  logic [LANES-1:0]        lane_enable = '1;
  logic [LANES-1:0]        enable_next = '1;
  logic [LANES-1:0][16:0]  level_limit;
  logic [LANES-1:0][15:0]  mb_bits_limit;
  logic                    event_valid;
  logic                    event_ready = 1'b1;
  logic [2:0]              event_lane;
  logic [7:0]              event_code;
  logic [19:0]             event_picture;
  logic [12:0]             event_mb;
  logic [17:0]             event_detail;
  logic [LANES-1:0][31:0]  mb_count;

  always #5 clk = ~clk;

  rec_arb #(
    .LANES (LANES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next     (enable_next),
    .lane_valid_next (lane_valid_next),
    .lane_rec    (lane_rec),
    .lane_ready  (lane_ready),
    .out_valid   (arb_valid),
    .out_rec     (arb_rec),
    .out_lane    (arb_lane),
    .out_ready   (arb_ready)
  );

  legality #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lane_enable   (lane_enable),
    .level_limit   (level_limit),
    .mb_bits_limit (mb_bits_limit),
    .rec_valid     (arb_valid),
    .rec           (arb_rec),
    .rec_lane      (arb_lane),
    .rec_ready     (arb_ready),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .event_lane    (event_lane),
    .event_code    (event_code),
    .event_picture (event_picture),
    .event_mb      (event_mb),
    .event_detail  (event_detail),
    .mb_count      (mb_count)
  );

  // Records waiting at each lane, and events expected from each lane
  lane_rec_t   records[LANES][$];
  logic [58:0] expected[LANES][$];
  int          errors = 0;
  int          cycle = 0;
  int          offered_cycle[LANES];
  int          worst_latency = 0;
  int          grants[LANES];

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // Drive the lane FIFO outputs and pop on each transfer
  // The head of a lane's queue stands for its output register, and the arbiter
  // grants from a register, so it is told one cycle ahead what the register holds.
  // The enable is a register that loads enable_next, as in the block.
  always @(posedge clk) begin
    lane_enable <= enable_next;
    cycle <= cycle + 1;
    for (int n = 0; n < LANES; n++) begin
      if (lane_valid[n] && lane_ready[n]) begin
        void'(records[n].pop_front());
        grants[n]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      lane_valid[n] = records[n].size() != 0;
      lane_rec[n] = (records[n].size() != 0) ? records[n][0] : '0;
      lane_valid_next[n] = records[n].size() > ((lane_valid[n] && lane_ready[n]) ? 1 : 0);
    end
  end


  // Measure from the record's transfer to its event
  logic probe = 1'b0;
  int   probe_taken = -1;
  int   probe_latency = -1;

  always @(posedge clk) begin
    if (probe && lane_valid[2] && lane_ready[2]) begin
      probe_taken = cycle;
    end
    if (probe && event_valid && probe_taken >= 0 && probe_latency < 0) begin
      probe_latency = cycle - probe_taken;
    end
  end

  // Check each event against the lane's expected list
  always @(posedge clk) begin
    if (rst_n && event_valid && event_ready) begin
      if (expected[event_lane].size() == 0) begin
        fail($sformatf("unexpected event lane %0d code %h mb %0d detail %0d", event_lane, event_code,
                       event_mb, event_detail));
      end else if (expected[event_lane][0] != {event_code, event_picture, event_mb, event_detail}) begin
        fail($sformatf("lane %0d: event code %h picture %0d mb %0d detail %0d, expected code %h picture %0d mb %0d detail %0d",
                       event_lane, event_code, event_picture, event_mb, event_detail,
                       expected[event_lane][0][58:51], expected[event_lane][0][50:31],
                       expected[event_lane][0][30:18], expected[event_lane][0][17:0]));
        void'(expected[event_lane].pop_front());
      end else begin
        void'(expected[event_lane].pop_front());
      end
    end
  end

  // Check that a refused event stays in its register and holds the records back
  logic        refused = 1'b0;
  logic [61:0] refused_event;

  always @(posedge clk) begin
    if (rst_n && refused && (!event_valid
                             || {event_lane, event_code, event_picture, event_mb, event_detail} != refused_event)) begin
      fail("refused event changed before the queue took it");
    end
    if (rst_n && event_valid && !event_ready && arb_valid && arb_ready) begin
      fail($sformatf("lane %0d record taken while an event waits", arb_lane));
    end
    refused = rst_n && event_valid && !event_ready;
    refused_event = {event_lane, event_code, event_picture, event_mb, event_detail};
  end

  function automatic lane_rec_t mb_record(input int mb, input int level, input logic run, input int bits,
                                          input int picture = 7);
    lane_rec_t value;
    value = '0;
    value.kind = REC_MB;
    value.pic_count = 20'(picture);
    value.mb_addr = 13'(mb);
    value.mb_bits = 16'(bits);
    value.max_level = 17'(level);
    value.run_fault = run;
    return value;
  endfunction

  function automatic lane_rec_t slice_record(input int first_mb, input logic new_picture, input int picture = 7);
    lane_rec_t value;
    value = '0;
    value.kind = REC_SLICE;
    value.pic_count = 20'(picture);
    value.mb_addr = 13'(first_mb);
    value.new_picture = new_picture;
    return value;
  endfunction

  function automatic lane_rec_t fault_record(input logic [7:0] code, input int mb, input int detail);
    lane_rec_t value;
    value = '0;
    value.kind = REC_FAULT;
    value.pic_count = 20'd9;
    value.mb_addr = 13'(mb);
    value.code = code;
    value.detail = 18'(detail);
    return value;
  endfunction

  function automatic logic [58:0] ev(input logic [7:0] code, input int picture, input int mb, input int detail);
    return {code, 20'(picture), 13'(mb), 18'(detail)};
  endfunction

  task automatic settle();
    int waited;
    waited = 0;
    while (waited < 200) begin
      @(negedge clk);
      waited++;
      if (records[0].size() + records[1].size() + records[2].size() + records[3].size() == 0) begin
        break;
      end
    end
    repeat (4) @(negedge clk);
    for (int n = 0; n < LANES; n++) begin
      if (expected[n].size() != 0) begin
        fail($sformatf("lane %0d: %0d expected events missing", n, expected[n].size()));
        expected[n].delete();
      end
    end
  endtask

  initial begin
    for (int n = 0; n < LANES; n++) begin
      level_limit[n] = 17'(2047 - n);
      mb_bits_limit[n] = 16'(3200 + n);
    end
    $display("legality_tb: reset");
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Latency from the lane output register to the event register
    $display("legality_tb: event one cycle after the record");
    probe = 1'b1;
    records[2].push_back(mb_record(11, 5000, 1'b0, 100));
    expected[2].push_back(ev(EV_COEF_RANGE, 7, 11, 5000));
    settle();
    probe = 1'b0;
    if (probe_latency != 1) begin
      fail($sformatf("COEF_RANGE %0d cycles after the record was taken, expected 1", probe_latency));
    end

    // Three faults of one record in code order, holding the arbiter
    $display("legality_tb: three faults of one macroblock");
    records[0].push_back(mb_record(20, 2048, 1'b1, 3201));
    records[1].push_back(mb_record(30, 2047, 1'b0, 3202));
    records[0].push_back(mb_record(21, 2047, 1'b0, 3200));
    expected[0].push_back(ev(EV_COEF_RANGE, 7, 20, 2048));
    expected[0].push_back(ev(EV_RUN_RANGE, 7, 20, 0));
    expected[0].push_back(ev(EV_MB_BITS, 7, 20, 3201));
    expected[1].push_back(ev(EV_COEF_RANGE, 7, 30, 2047));
    expected[1].push_back(ev(EV_MB_BITS, 7, 30, 3202));
    settle();

    // Limits at their edges
    $display("legality_tb: limits per lane");
    records[3].push_back(mb_record(1, 2044, 1'b0, 3203));
    records[3].push_back(mb_record(2, 2045, 1'b0, 3204));
    expected[3].push_back(ev(EV_COEF_RANGE, 7, 2, 2045));
    expected[3].push_back(ev(EV_MB_BITS, 7, 2, 3204));
    records[2].push_back(mb_record(3, 0, 1'b1, 0));
    expected[2].push_back(ev(EV_RUN_RANGE, 7, 3, 0));
    settle();

    // Macroblock address order across slices
    $display("legality_tb: macroblock address order");
    records[1].push_back(slice_record(5, 1'b1));
    records[1].push_back(mb_record(5, 0, 1'b0, 10));
    records[1].push_back(mb_record(6, 0, 1'b0, 10));
    records[1].push_back(slice_record(3, 1'b0));
    records[1].push_back(mb_record(3, 0, 1'b0, 10));
    records[1].push_back(mb_record(4, 0, 1'b0, 10));
    records[1].push_back(slice_record(5, 1'b0));
    records[1].push_back(slice_record(5, 1'b0));
    records[1].push_back(slice_record(0, 1'b1, 8));
    records[1].push_back(slice_record(2, 1'b0, 8));
    records[1].push_back(mb_record(2, 0, 1'b0, 10, 8));
    records[1].push_back(slice_record(2, 1'b0, 8));
    expected[1].push_back(ev(EV_MB_ADDRESS, 7, 3, 6));
    expected[1].push_back(ev(EV_MB_ADDRESS, 8, 2, 2));
    settle();

    // Syntax faults pass through
    $display("legality_tb: fault records");
    records[0].push_back(fault_record(EV_SYNTAX_VLC, 44, 8'h52));
    records[0].push_back(fault_record(EV_UNSUPPORTED, 8191, 1));
    expected[0].push_back(ev(EV_SYNTAX_VLC, 9, 44, 8'h52));
    expected[0].push_back(ev(EV_UNSUPPORTED, 9, 8191, 1));
    settle();

    // Round-robin with every lane loaded
    $display("legality_tb: round-robin over four lanes");
    for (int i = 0; i < 40; i++) begin
      for (int n = 0; n < LANES; n++) begin
        records[n].push_back(mb_record(100 + i, 0, 1'b0, 10));
      end
    end
    // Count from the first granted cycle, which follows the cycle in which the
    // arbiter first sees the queued records, because it grants from a register.
    @(negedge clk);
    for (int n = 0; n < LANES; n++) begin
      grants[n] = 0;
    end
    repeat (20) @(negedge clk);
    for (int n = 0; n < LANES; n++) begin
      if (grants[n] != 5) begin
        fail($sformatf("lane %0d had %0d grants in 20 cycles, expected 5", n, grants[n]));
      end
    end
    settle();

    // Macroblock counts and their clear
    $display("legality_tb: MB_COUNT");
    if (mb_count[0] != LANE0_COUNT) begin
      fail($sformatf("lane 0 MB_COUNT %0d, expected %0d", mb_count[0], LANE0_COUNT));
    end
    enable_next[0] = 1'b0;
    repeat (2) @(negedge clk);
    enable_next[0] = 1'b1;
    repeat (2) @(negedge clk);
    if (mb_count[0] != 0 || mb_count[1] != 46) begin
      fail($sformatf("MB_COUNT after disabling lane 0 is %0d and %0d, expected 0 and 46", mb_count[0], mb_count[1]));
    end

    // Faulty macroblocks that finish together on three and four lanes while the queue refuses
    // Lane 0's record breaks two rules, and every lane has a second record waiting behind it.
    for (int lanes = 3; lanes <= 4; lanes++) begin
      int waited;
      $display("legality_tb: faulty macroblocks on %0d lanes with the event queue refusing", lanes);
      event_ready = 1'b0;
      for (int round = 0; round < 2; round++) begin
        for (int n = 0; n < lanes; n++) begin
          records[n].push_back(mb_record(200 + 10 * round + n, 2100, 1'b0, (n == 0) ? 4000 : 10, 9));
          expected[n].push_back(ev(EV_COEF_RANGE, 9, 200 + 10 * round + n, 2100));
          if (n == 0) begin
            expected[n].push_back(ev(EV_MB_BITS, 9, 200 + 10 * round + n, 4000));
          end
        end
      end
      repeat (6) @(negedge clk);
      waited = 0;
      while (waited < 200 && expected[0].size() + expected[1].size() + expected[2].size()
                                + expected[3].size() != 0) begin
        event_ready = (waited % 3) == 0;
        @(negedge clk);
        waited++;
      end
      event_ready = 1'b1;
      settle();
    end

    if (errors == 0) begin
      $display("legality_tb: PASS");
    end else begin
      $display("legality_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("legality_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
