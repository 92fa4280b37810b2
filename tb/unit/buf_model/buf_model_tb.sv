// Buffer model unit bench

module buf_model_tb;
  import vld_pkg::*;

`ifdef LANES_FIVE
  localparam int LANES = 5;
`else
  localparam int LANES = 4;
`endif
  localparam logic [LANES-1:0] ALL_LANES = '1;

  // Pending access units that the ring of a lane holds
  localparam int RING = (LANES <= 4) ? 64 : 32;

  // One service of a lane takes 9 cycles, so a lane is served every WINDOW cycles.
  localparam int WINDOW = 9 * LANES;
  localparam int GAP = WINDOW + 8;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [LANES-1:0]        lane_enable = '0;
  logic [LANES-1:0][32:0]  time_offset = '0;
  logic [LANES-1:0][31:0]  buffer_size = '1;
  logic [LANES-1:0]        buffer_size_written = '0;
  logic [LANES-1:0]        bm_valid = '0;
  logic [LANES-1:0][5:0]   bm_bits = '0;
  logic [LANES-1:0]        bm_au_start = '0;
  logic [LANES-1:0][32:0]  bm_au_dts = '0;
  logic                    time_valid = 1'b0;
  logic [32:0]             time_base = '0;
  logic                    time_restart = 1'b0;
  logic [LANES-1:0]        time_offset_written = '0;
  logic                    event_valid;
  logic                    event_ready = 1'b1;
  logic [2:0]              event_lane;
  logic [7:0]              event_code;
  logic [17:0]             event_detail;

  always #5 clk = ~clk;

  buf_model #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .lane_enable  (lane_enable),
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
    .event_valid  (event_valid),
    .event_ready  (event_ready),
    .event_lane   (event_lane),
    .event_code   (event_code),
    .event_detail (event_detail)
  );

  // Registers, for the strobe of the offset's low word
  logic             register_valid = 1'b0;
  logic             register_start = 1'b0;
  logic [15:0]      register_address = '0;
  logic [31:0]      register_data = '0;
  logic [LANES-1:0] register_strobe;
  logic [LANES-1:0] register_size_strobe;
  logic [LANES-1:0] strobes[$];
  logic [LANES-1:0] size_strobes[$];

  cfg_regs #(
    .LANES (LANES)
  ) u_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .access_valid        (register_valid),
    .access_start        (register_start),
    .access_write        (1'b1),
    .access_address      (register_address),
    .access_wdata        (register_data),
    .access_rdata        (),
    .access_bad_address  (),
    .lane_enable         (),
    .lane_mpeg2          (),
    .time_offset         (),
    .time_offset_written (register_strobe),
    .buffer_size         (),
    .buffer_size_written (register_size_strobe),
    .mb_bits_limit       (),
    .level_limit         (),
    .queue_level         ('0),
    .mb_count            ('0),
    .picture_count       ('0)
  );

  always @(posedge clk) begin
    if (register_strobe != '0) begin
      strobes.push_back(register_strobe);
    end
    if (register_size_strobe != '0) begin
      size_strobes.push_back(register_size_strobe);
    end
  end

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    register_start = 1'b1;
    register_address = address;
    register_data = data;
    @(negedge clk);
    register_start = 1'b0;
    register_valid = 1'b1;
    @(negedge clk);
    register_valid = 1'b0;
    idle(1);
  endtask

  // Events seen at the output, as lane, code and detail
  logic [28:0] seen[$];
  int          errors = 0;

  always @(posedge clk) begin
    if (rst_n && event_valid && event_ready) begin
      seen.push_back({event_lane, event_code, event_detail});
    end
  end

  // Print the first 100 faults only, because the sweeps can give thousands
  function automatic void fail(input string message);
    if (errors < 100) begin
      $display("FAIL %0t: %s", $time, message);
    end
    errors++;
  endfunction

  // Compare the events of a phase with the expected list, in order within each lane
  function automatic int compare_events(input string phase, input logic [28:0] expected[$]);
    logic [28:0] got[$];
    logic [28:0] want[$];
    int errors_before;
    errors_before = errors;
    if (seen.size() != expected.size()) begin
      fail($sformatf("%s: %0d events, expected %0d", phase, seen.size(), expected.size()));
    end
    for (int lane = 0; lane < 8; lane++) begin
      got = seen.find(x) with (x[28:26] == 3'(lane));
      want = expected.find(x) with (x[28:26] == 3'(lane));
      for (int i = 0; i < got.size() || i < want.size(); i++) begin
        if (i >= got.size()) begin
          fail($sformatf("%s: lane %0d event %0d missing, expected code %h detail %0d",
                         phase, lane, i, want[i][25:18], want[i][17:0]));
        end else if (i >= want.size()) begin
          fail($sformatf("%s: lane %0d event %0d is code %h detail %0d, expected none",
                         phase, lane, i, got[i][25:18], got[i][17:0]));
        end else if (got[i] != want[i]) begin
          fail($sformatf("%s: lane %0d event %0d is code %h detail %0d, expected code %h detail %0d",
                         phase, lane, i, got[i][25:18], got[i][17:0], want[i][25:18], want[i][17:0]));
        end
      end
    end
    seen.delete();
    return errors - errors_before;
  endfunction

  task automatic expect_events(input string phase, input logic [28:0] expected[$]);
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events(phase, expected));
    $display("buf_model_tb:   %s: %0d events checked", phase, expected.size());
  endtask

  function automatic logic [28:0] ev(input int lane, input logic [7:0] code, input int detail);
    return {3'(lane), code, 18'(detail)};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Step the system time base
  task automatic set_time(input logic [32:0] value, input logic restart);
    @(negedge clk);
    time_base = value;
    time_valid = 1'b1;
    time_restart = restart;
    @(negedge clk);
    time_valid = 1'b0;
    time_restart = 1'b0;
    idle(12);
  endtask

  // Send words of some bytes to some lanes, the first of them starting an access unit
  task automatic send_bytes(input logic [LANES-1:0] lanes, input int words, input int bytes,
                            input logic start, input logic [LANES-1:0][32:0] dts);
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      bm_valid = lanes;
      for (int n = 0; n < LANES; n++) begin
        bm_bits[n] = 6'(8 * bytes);
        bm_au_start[n] = start && w == 0;
        bm_au_dts[n] = dts[n];
      end
    end
    @(negedge clk);
    bm_valid = '0;
    bm_au_start = '0;
  endtask

  task automatic send(input logic [LANES-1:0] lanes, input int words, input logic start,
                      input logic [LANES-1:0][32:0] dts);
    send_bytes(lanes, words, 4, start, dts);
  endtask

  task automatic send_one(input int lane, input int words, input logic start, input logic [32:0] dts);
    logic [LANES-1:0][32:0] all;
    all = '0;
    all[lane] = dts;
    send(LANES'(1) << lane, words, start, all);
  endtask

  // Start an access unit on one lane and leave it a whole service window
  task automatic unit_one(input int lane, input int words, input logic [32:0] dts);
    send_one(lane, words, 1'b1, dts);
    idle(GAP);
  endtask

  // Write a lane's TIME_OFFSET as the host does, ending with the low word
  task automatic write_offset(input int lane, input logic [32:0] value);
    @(negedge clk);
    time_offset[lane] = value;
    time_offset_written[lane] = 1'b1;
    @(negedge clk);
    time_offset_written = '0;
  endtask

  // Write a lane's BUFFER_SIZE as the registers do, with the strobe in the cycle before the new value
  task automatic write_size(input int lane, input logic [31:0] value);
    @(negedge clk);
    buffer_size_written[lane] = 1'b1;
    @(negedge clk);
    buffer_size[lane] = value;
    buffer_size_written = '0;
  endtask

  // Bytes of access unit au of a series, one to three words
  function automatic int unit_bytes(input int au);
    return 4 * (1 + au % 3);
  endfunction

  // Start access units first to last on one lane, with DTS base + step * au
  task automatic series(input int lane, input int first, input int last, input logic [32:0] base,
                        input int step);
    for (int au = first; au <= last; au++) begin
      unit_one(lane, unit_bytes(au) / 4, base + 33'(step * au));
    end
  endtask

  // Start access units on some lanes in consecutive cycles, each with one word
  task automatic starts_in_a_row(input logic [LANES-1:0] lanes, input int starts,
                                 input logic [32:0] first[LANES], input logic [32:0] other[LANES]);
    for (int s = 0; s < starts; s++) begin
      @(negedge clk);
      bm_valid = lanes;
      for (int n = 0; n < LANES; n++) begin
        bm_bits[n] = 6'd32;
        bm_au_start[n] = 1'b1;
        bm_au_dts[n] = (s == 0) ? first[n] : other[n] + 33'(s);
      end
    end
    @(negedge clk);
    bm_valid = '0;
    bm_au_start = '0;
  endtask

  task automatic restart_lanes(input logic [LANES-1:0] lanes);
    lane_enable = '0;
    idle(4);
    lane_enable = lanes;
  endtask

  // Send one access unit of whole words on lane 0 in consecutive cycles
  task automatic words_in_a_row(input int words, input logic [32:0] dts);
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      bm_valid = 1;
      bm_bits[0] = 6'd32;
      bm_au_start[0] = w == 0;
      bm_au_dts[0] = dts;
    end
  endtask

  // Pass the buffer size with the last word of access unit 1, and start access unit 2 some
  // idle cycles after that word
  // Unit 1 holds 1,004 bytes against a size of 1,000. Uncounted words before it move the
  // service's phase. Unit 2 is due once the time steps, so it underflows as the newest.
  // With held set, an underflow of lane 1 waits at the output from before unit 1 until 60
  // cycles after the start of unit 2.
  task automatic overflow_before_start(input int lead, input int gap, input logic step_back,
                                       input logic held);
    logic [28:0] wanted[$];
    logic [32:0] second_dts;
    string       phase;
    restart_lanes(held ? 4'b0011 : 4'b0001);
    time_offset = '0;
    buffer_size[0] = 32'd8000;
    set_time(33'd0, 1'b0);
    second_dts = step_back ? 33'd4000 : 33'd6000;
    if (held) begin
      event_ready = 1'b0;
      send_one(1, 1, 1'b1, 33'd0);
    end
    for (int w = 0; w < lead; w++) begin
      @(negedge clk);
      bm_valid = 1;
      bm_bits[0] = 6'd32;
      bm_au_start[0] = 1'b0;
    end
    words_in_a_row(251, 33'd5000);
    repeat (gap) begin
      @(negedge clk);
      bm_valid = '0;
      bm_au_start = '0;
    end
    words_in_a_row(4, second_dts);
    @(negedge clk);
    bm_valid = '0;
    bm_au_start = '0;
    if (held) begin
      idle(56);
      event_ready = 1'b1;
      wanted.push_back(ev(1, EV_BUF_UNDERFLOW, 1));
    end
    idle(2 * WINDOW);
    set_time(33'd7000, 1'b0);
    wanted.push_back(ev(0, EV_BUF_OVERFLOW, 1));
    if (step_back) begin
      wanted.push_back(ev(0, EV_DTS_ORDER, 2));
    end
    wanted.push_back(ev(0, EV_BUF_UNDERFLOW, 2));
    phase = $sformatf("%0s DTS, output %0s, %0d words ahead, %0d idle cycles before unit 2",
                      step_back ? "falling" : "rising", held ? "held" : "free", lead, gap);
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events(phase, wanted));
  endtask

  // Pass BUFFER_SIZE in access unit 1, then raise the size above the fullness one cycle before
  // access unit 2 starts, and pass the new size with the words of unit 2
  // The start finds the fullness within the size, so the overflow of unit 2 is a new one. Unit 1
  // holds 120 bytes against 100, the new size is 128 bytes and unit 2 brings 40. Idle cycles ahead
  // of the raise move it through the phases of the service.
  task automatic overflow_after_raise(input int lane, input int lead);
    logic [28:0] wanted[$];
    restart_lanes(LANES'(1) << lane);
    time_offset = '0;
    buffer_size[lane] = 32'd800;
    set_time(33'd0, 1'b0);
    send_one(lane, 30, 1'b1, 33'd100000);
    idle(GAP + lead);
    buffer_size[lane] = 32'd1024;
    send_one(lane, 10, 1'b1, 33'd103600);
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 1));
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 2));
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events($sformatf("lane %0d, size raised %0d cycles after the first service window",
                                   lane, lead), wanted));
    buffer_size[lane] = '1;
  endtask

  // Pass BUFFER_SIZE in access unit 1, then write a size that holds the fullness, and pass it with
  // one word some cycles later, before any start or time step
  // Unit 1 holds 1,005 bytes against a size of 8,000 bits, so the fullness is 8,040 bits, and the
  // word brings it to 8,072. The fullness was back within the size between the write and the word,
  // so the word's overflow is a new one.
  task automatic overflow_after_size_write(input int lane, input logic [31:0] size, input int delay);
    logic [28:0] wanted[$];
    restart_lanes(LANES'(1) << lane);
    time_offset = '0;
    buffer_size[lane] = 32'd8000;
    set_time(33'd0, 1'b0);
    send_one(lane, 251, 1'b1, 33'd1000000);
    send_bytes(LANES'(1) << lane, 1, 1, 1'b0, '0);
    idle(300);
    write_size(lane, size);
    idle(delay);
    send_one(lane, 1, 1'b0, 33'd0);
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 1));
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 1));
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events($sformatf("lane %0d, size %0d written %0d cycles before the word", lane, size,
                                   delay), wanted));
    buffer_size[lane] = '1;
  endtask

  // Pass BUFFER_SIZE in access unit 1, write a size above the fullness at a phase of the service,
  // and pass the new size with words of the same access unit
  // Unit 1 holds 120 bytes against 100, the new size is 128 bytes and the words bring 40 more.
  task automatic overflow_after_write(input int lane, input int lead);
    logic [28:0] wanted[$];
    restart_lanes(LANES'(1) << lane);
    time_offset = '0;
    buffer_size[lane] = 32'd800;
    set_time(33'd0, 1'b0);
    send_one(lane, 30, 1'b1, 33'd100000);
    idle(GAP + lead);
    write_size(lane, 32'd1024);
    send_one(lane, 10, 1'b0, 33'd0);
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 1));
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 1));
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events($sformatf("lane %0d, size written %0d cycles after the first service window",
                                   lane, lead), wanted));
    buffer_size[lane] = '1;
  endtask

  // Name a step of the service
  function automatic string step_name(input int step);
    case (step)
      0: return "STEP_TIME";
      1: return "STEP_LANE_TIME";
      2: return "STEP_HEAD_DUE";
      3: return "STEP_TAIL_DUE";
      4: return "STEP_NEXT_COUNT";
      5: return "STEP_NEXT_DTS";
      6: return "STEP_FULLNESS";
      7: return "STEP_COMPARE";
      default: return "STEP_COMMIT";
    endcase
  endfunction

  // Wait until some events have been seen, or fail after a limit
  task automatic wait_for_events(input string phase, input int count, input int limit);
    int cycles;
    cycles = 0;
    while (seen.size() < count && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (seen.size() < count) begin
      fail($sformatf("%s: %0d events within %0d cycles, expected %0d", phase, seen.size(), limit, count));
    end
  endtask

  // Pass BUFFER_SIZE with access unit 1 and wait for the overflow
  // Unit 1 holds 1,005 bytes against a size of 8,000 bits, so the fullness is 8,040 bits.
  task automatic overflow_first(input int lane, input string phase);
    buffer_size[lane] = 32'd8000;
    set_time(33'd0, 1'b0);
    send_one(lane, 251, 1'b1, 33'd1000000);
    send_bytes(LANES'(1) << lane, 1, 1, 1'b0, '0);
    wait_for_events({phase, ", first overflow"}, 1, 4 * WINDOW);
  endtask

  // Pass BUFFER_SIZE, write a size of exactly the fullness in one step of the lane's next
  // service, and pass the new size with one word three service windows later
  // No event may come between the write and the word, whatever size the service loaded.
  task automatic size_write_in_service(input int lane, input int step);
    logic [28:0] wanted[$];
    string       phase;
    int          cycles;
    phase = $sformatf("lane %0d, size written in %0s", lane, step_name(step));
    restart_lanes(LANES'(1) << lane);
    time_offset = '0;
    overflow_first(lane, phase);

    // Find the step while the clock gate is still open after the overflow
    cycles = 0;
    while (!(dut.lane == 3'(lane) && dut.step[step]) && cycles < 2 * WINDOW) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles == 2 * WINDOW) begin
      fail($sformatf("%s: step not reached", phase));
    end

    // Write with the strobe in this cycle, as the registers do
    buffer_size_written[lane] = 1'b1;
    @(negedge clk);
    buffer_size[lane] = 32'd8040;
    buffer_size_written = '0;
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 1));
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events({phase, ", before the word"}, wanted));

    wanted.delete();
    send_one(lane, 1, 1'b0, 33'd0);
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 1));
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events({phase, ", after the word"}, wanted));
    buffer_size[lane] = '1;
  endtask

  // Pass BUFFER_SIZE, hold the output with an underflow of the next lane, start access unit 2 with
  // the DTS of unit 1, and write a size that holds the fullness some cycles after the start word
  // The start finds the fullness before it above the old size while the flag is set, and waits
  // at the engine with its DTS_ORDER until the output is released START_HOLD cycles after its
  // word. The new size of 8,072 bits holds the start word too, so only the word sent three
  // service windows later may give the second overflow.
  localparam int START_HOLD = 12;

  task automatic size_write_at_start(input int lane, input int write_cycle);
    logic [28:0] wanted[$];
    string       phase;
    int          other;
    other = (lane + 1) % LANES;
    phase = $sformatf("lane %0d, size written %0d cycles after the start word", lane, write_cycle);
    restart_lanes((LANES'(1) << lane) | (LANES'(1) << other));
    time_offset = '0;
    overflow_first(lane, phase);
    idle(8);
    event_ready = 1'b0;
    send_one(other, 1, 1'b1, 33'd0);
    idle(8);

    // Drive the start, the write and the release cycle by cycle
    for (int c = 0; c <= START_HOLD + 6; c++) begin
      @(negedge clk);
      bm_valid = (c == 0) ? LANES'(1) << lane : '0;
      bm_bits[lane] = 6'd32;
      bm_au_start[lane] = c == 0;
      bm_au_dts[lane] = 33'd1000000;
      buffer_size_written[lane] = c == write_cycle;
      if (c == write_cycle + 1) begin
        buffer_size[lane] = 32'd8072;
      end
      event_ready = c >= START_HOLD;
    end
    bm_au_start = '0;
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 1));
    wanted.push_back(ev(lane, EV_DTS_ORDER, 2));
    wanted.push_back(ev(other, EV_BUF_UNDERFLOW, 1));
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events({phase, ", before the word"}, wanted));

    wanted.delete();
    send_one(lane, 1, 1'b0, 33'd0);
    wanted.push_back(ev(lane, EV_BUF_OVERFLOW, 2));
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events({phase, ", after the word"}, wanted));
    buffer_size[lane] = '1;
  endtask

  // Make access unit 1 due with a time step right after its words, and start access unit 2
  // some cycles after the step, or before it with a negative gap
  // Unit 1 underflows only when it has no later start as it becomes due. Uncounted words before
  // it move the service's phase.
  task automatic due_before_start(input int lead, input int gap, input logic step_back);
    logic [28:0] wanted[$];
    string       phase;
    restart_lanes(4'b0001);
    time_offset = '0;
    buffer_size[0] = '1;
    set_time(33'd0, 1'b0);
    for (int w = 0; w < lead; w++) begin
      @(negedge clk);
      bm_valid = 1;
      bm_bits[0] = 6'd32;
      bm_au_start[0] = 1'b0;
    end
    words_in_a_row(4, 33'd5000);
    for (int c = (gap < 0) ? gap : 0; c <= ((gap < 0) ? 0 : gap) + 1; c++) begin
      @(negedge clk);
      bm_valid = c == gap || c == gap + 1;
      bm_au_start[0] = c == gap;
      bm_au_dts[0] = step_back ? 33'd4000 : 33'd6000;
      time_valid = c == 0;
      if (c == 0) begin
        time_base = 33'd5000;
      end
    end
    @(negedge clk);
    bm_valid = '0;
    bm_au_start = '0;
    time_valid = 1'b0;
    idle(2 * WINDOW);
    set_time(33'd7000, 1'b0);
    if (gap > 0) begin
      wanted.push_back(ev(0, EV_BUF_UNDERFLOW, 1));
    end
    if (step_back) begin
      wanted.push_back(ev(0, EV_DTS_ORDER, 2));
    end
    wanted.push_back(ev(0, EV_BUF_UNDERFLOW, 2));
    phase = $sformatf("%0s DTS, %0d words ahead, start %0d cycles after the step",
                      step_back ? "falling" : "rising", lead, gap);
    repeat (3 * WINDOW) @(negedge clk);
    void'(compare_events(phase, wanted));
  endtask

  // Start an access unit some cycles into a window whose time-base restart comes in cycle
  // RESTART_CYCLE, then write the offset and send a probe
  // Units 1 and 2 carry DTS 5,000,000, so unit 2 gives DTS_ORDER. The engine finishes a start
  // three cycles after its word, so the starts of cycles RESTART_CYCLE - 3 to
  // RESTART_CYCLE - 1 are still at the engine at the restart.
  localparam int RESTART_CYCLE = 45;

  task automatic start_near_restart(input int cycle, input logic [32:0] raced_dts,
                                    input logic [32:0] probe_dts);
    logic [28:0] wanted[$];
    int          index;
    restart_lanes(4'b0001);
    time_offset = '0;
    buffer_size[0] = '1;
    set_time(33'd0, 1'b0);
    unit_one(0, 2, 33'd5000000);
    unit_one(0, 2, 33'd5000000);
    for (int c = 0; c < 2 * RESTART_CYCLE; c++) begin
      @(negedge clk);
      bm_valid = c == cycle;
      bm_bits[0] = 6'd32;
      bm_au_start[0] = c == cycle;
      bm_au_dts[0] = raced_dts;
      time_valid = c == RESTART_CYCLE;
      time_restart = c == RESTART_CYCLE;
      time_base = '0;
    end
    @(negedge clk);
    bm_valid = '0;
    bm_au_start = '0;
    time_valid = 1'b0;
    time_restart = 1'b0;
    idle(2 * WINDOW);
    write_offset(0, 33'd0);
    unit_one(0, 2, probe_dts);
    idle(2 * WINDOW);

    // List the expected events in the order in which they are found
    wanted.push_back(ev(0, EV_DTS_ORDER, 2));
    index = 3;
    if (cycle <= RESTART_CYCLE - 3 && raced_dts <= 33'd5000000) begin
      wanted.push_back(ev(0, EV_DTS_ORDER, 3));
    end
    wanted.push_back(ev(0, EV_TIME_BASE, 0));
    if (cycle > RESTART_CYCLE - 3 && cycle != RESTART_CYCLE && raced_dts <= 33'd5000000) begin
      wanted.push_back(ev(0, EV_DTS_ORDER, 3));
    end
    if (cycle != RESTART_CYCLE) begin
      index = 4;
    end
    if (probe_dts <= ((cycle == RESTART_CYCLE) ? 33'd5000000 : raced_dts)) begin
      wanted.push_back(ev(0, EV_DTS_ORDER, index));
    end
    void'(compare_events($sformatf("start in cycle %0d, DTS %0d then %0d", cycle, raced_dts, probe_dts),
                         wanted));
  endtask

  // Starts on every lane at once, a fixed spacing apart, each with an event of its own
  // The lane kinds rotate over the lanes from phase to phase. A falling lane's DTS drop by one
  // tick at every start and are never due. A due lane's DTS rise and are due at once. A stepped
  // lane falls until the time step makes unit STEPPED_UNIT due, and its later DTS are due. The
  // falling and stepped lanes pass their BUFFER_SIZE with the last word of unit OVER_UNIT, and
  // none of their access units leaves, so their fullness only rises.
  localparam int BURST = RING - 2;
  localparam int OVER_UNIT = 2 + BURST / 4;
  localparam int STEPPED_UNIT = 2 + BURST / 2;

  // Core cycles between two steps of the 90 kHz time base
  localparam int STEP_CYCLES = 888;

  localparam logic [32:0] TIME_BEFORE = 33'd1000000;
  localparam logic [32:0] TIME_AFTER = TIME_BEFORE + 33'd100;
  localparam int KIND_FALLING = 0;
  localparam int KIND_DUE = 1;
  localparam int KIND_STEPPED = 2;

  function automatic logic [32:0] burst_dts(input int kind, input int index);
    if (kind == KIND_DUE) begin
      return TIME_BEFORE - 33'd10000 + 33'(index);
    end else if (kind == KIND_FALLING || index < STEPPED_UNIT) begin
      return TIME_BEFORE + 33'(20000 - index);
    end else if (index == STEPPED_UNIT) begin
      return TIME_BEFORE + 33'd50;
    end
    return TIME_BEFORE - 33'd1000 + 33'(index - STEPPED_UNIT - 1);
  endfunction

  // Expected events, with bit 29 set on one that the step's window lets the model leave out
  function automatic logic [29:0] maybe(input int lane, input logic [7:0] code, input int detail);
    return {1'b1, ev(lane, code, detail)};
  endfunction

  function automatic logic [29:0] must(input int lane, input logic [7:0] code, input int detail);
    return {1'b0, ev(lane, code, detail)};
  endfunction

  // Match each lane's events against the wanted ones in order, skipping events that may be left out
  function automatic void match_events(input string phase, input logic [29:0] wanted[$],
                                       output int missing, output int unexpected, output int beyond);
    logic [28:0] got[$];
    logic [29:0] want[$];
    int          next;
    int          found;
    missing = 0;
    unexpected = 0;
    beyond = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      got = seen.find(x) with (x[28:26] == 3'(lane));
      want = wanted.find(x) with (x[28:26] == 3'(lane));
      next = 0;
      foreach (got[g]) begin
        if (got[g][25:18] == EV_BUF_RANGE) begin
          beyond++;
        end
        found = -1;
        for (int w = next; w < want.size() && found < 0; w++) begin
          if (want[w][28:0] == got[g]) begin
            found = w;
          end
        end
        if (found < 0) begin
          fail($sformatf("%s: lane %0d event %0d is code %h detail %0d, expected none there",
                         phase, lane, g, got[g][25:18], got[g][17:0]));
          unexpected++;
        end else begin
          for (int w = next; w < found; w++) begin
            if (!want[w][29]) begin
              fail($sformatf("%s: lane %0d code %h detail %0d missing", phase, lane, want[w][25:18],
                             want[w][17:0]));
              missing++;
            end
          end
          next = found + 1;
        end
      end
      for (int w = next; w < want.size(); w++) begin
        if (!want[w][29]) begin
          fail($sformatf("%s: lane %0d code %h detail %0d missing", phase, lane, want[w][25:18],
                         want[w][17:0]));
          missing++;
        end
      end
    end
    seen.delete();
  endfunction

  // With a hold, event_ready is low for that many cycles from the start that finds the overflow
  // and again from the cycle after the time step.
  task automatic spaced_starts(input int spacing, input int rotation, input int step_phase,
                               input int hold, output int events, output int missing,
                               output int unexpected, output int beyond);
    logic [29:0] wanted[$];
    int          kind[LANES];
    int          step_cycle;
    int          over_cycle;
    string       phase;
    restart_lanes(ALL_LANES);
    time_offset = '0;
    for (int n = 0; n < LANES; n++) begin
      kind[n] = (n + rotation) % 3;
      buffer_size[n] = (kind[n] == KIND_DUE) ? '1 : 32'(32 * spacing * (OVER_UNIT - 1));
    end
    set_time(TIME_BEFORE, 1'b0);

    // Start unit 1 alone, then wait as long as the time base does between two steps
    @(negedge clk);
    bm_valid = ALL_LANES;
    for (int n = 0; n < LANES; n++) begin
      bm_bits[n] = 6'd32;
      bm_au_start[n] = 1'b1;
      bm_au_dts[n] = burst_dts(kind[n], 1);
    end
    @(negedge clk);
    bm_valid = '0;
    bm_au_start = '0;
    idle(STEP_CYCLES);

    // Send a word on every lane in every cycle, a start every spacing cycles
    step_cycle = (STEPPED_UNIT - 2) * spacing + step_phase;
    over_cycle = (OVER_UNIT - 1) * spacing;
    for (int c = 0; c < BURST * spacing; c++) begin
      @(negedge clk);
      bm_valid = ALL_LANES;
      for (int n = 0; n < LANES; n++) begin
        bm_au_start[n] = c % spacing == 0;
        bm_au_dts[n] = burst_dts(kind[n], 2 + c / spacing);
      end
      time_valid = c == step_cycle;
      if (c == step_cycle) begin
        time_base = TIME_AFTER;
      end
      event_ready = !((c >= over_cycle && c < over_cycle + hold)
                      || (c > step_cycle && c <= step_cycle + hold));
    end
    @(negedge clk);
    bm_valid = '0;
    bm_au_start = '0;
    time_valid = 1'b0;
    event_ready = 1'b1;
    idle(4 * WINDOW);

    // Send one more start, whose index shows that every start was counted
    @(negedge clk);
    bm_valid = ALL_LANES;
    for (int n = 0; n < LANES; n++) begin
      bm_au_start[n] = 1'b1;
      bm_au_dts[n] = burst_dts(kind[n], BURST + 2);
    end
    @(negedge clk);
    bm_valid = '0;
    bm_au_start = '0;
    idle(4 * WINDOW);

    // List each lane's events in the order in which the model finds them
    // Only the starts up to STEPPED_UNIT come before the step. A unit that the step makes due
    // while it is the newest may leave without an underflow, because the next start comes
    // within the window in which the model may judge it against the time before the step.
    for (int n = 0; n < LANES; n++) begin
      for (int index = 1; index <= BURST + 2; index++) begin
        logic [32:0] dts_now;
        logic [32:0] dts_before;
        logic [32:0] time_now;
        dts_now = burst_dts(kind[n], index);
        dts_before = burst_dts(kind[n], index - 1);
        time_now = (index <= STEPPED_UNIT) ? TIME_BEFORE : TIME_AFTER;
        if (index >= 2 && (dts_now == dts_before || (dts_now - dts_before) >= 33'h1_0000_0000)) begin
          wanted.push_back(must(n, EV_DTS_ORDER, index));
        end
        if ((time_now - dts_now) < 33'h1_0000_0000) begin
          wanted.push_back(must(n, EV_BUF_UNDERFLOW, index));
        end else if (index == STEPPED_UNIT && (TIME_AFTER - dts_now) < 33'h1_0000_0000) begin
          wanted.push_back(maybe(n, EV_BUF_UNDERFLOW, index));
        end
        if (kind[n] != KIND_DUE && index == OVER_UNIT) begin
          wanted.push_back(must(n, EV_BUF_OVERFLOW, index));
        end
      end
    end
    phase = $sformatf("starts %0d cycles apart, kinds rotated by %0d, step %0d cycles after start %0d, output held %0d cycles",
                      spacing, rotation, step_phase, STEPPED_UNIT, hold);
    events = wanted.size();
    match_events(phase, wanted, missing, unexpected, beyond);
    buffer_size = '1;
  endtask

  // Run every kind rotation and three step phases for some spacings, with the output free and
  // held twice for some cycles
  task automatic spacing_sweep(input int first, input int last, input int hold);
    int events;
    int missing;
    int unexpected;
    int beyond;
    int phases;
    int checked;
    int missing_sum;
    int unexpected_sum;
    int beyond_sum;
    int step_phase[3];
    for (int spacing = first; spacing <= last; spacing++) begin
      phases = 0;
      checked = 0;
      missing_sum = 0;
      unexpected_sum = 0;
      beyond_sum = 0;
      step_phase = '{1, spacing / 2, spacing - 1};
      for (int rotation = 0; rotation < 3; rotation++) begin
        foreach (step_phase[p]) begin
          for (int held = 0; held < 2; held++) begin
            spaced_starts(spacing, rotation, step_phase[p], held * hold, events, missing, unexpected, beyond);
            if (missing + unexpected > 0) begin
              $display("buf_model_tb:     kinds rotated by %0d, step %0d cycles after start %0d, output %0s: %0d missing, %0d unexpected, %0d BUFFER_RANGE",
                       rotation, step_phase[p], STEPPED_UNIT, held ? "held" : "free", missing, unexpected, beyond);
            end
            phases++;
            checked += events;
            missing_sum += missing;
            unexpected_sum += unexpected;
            beyond_sum += beyond;
          end
        end
      end
      $display("buf_model_tb:   starts %0d cycles apart: %0d phases, %0d events, %0d missing, %0d unexpected, %0d BUFFER_RANGE",
               spacing, phases, checked, missing_sum, unexpected_sum, beyond_sum);
    end
  endtask

  // Pass BUFFER_SIZE in unit 1, then restart the model with a DTS step beyond the entry at unit 2
  // None of the units is ever due, so the fullness never returns to the size, and the model, which
  // counts only unit 2 after the restart, must not report the overflow again.
  task automatic overflow_after_restart();
    logic [28:0] wanted[$];
    int          errors_before;
    errors_before = errors;
    restart_lanes(4'b0001);
    set_time(33'd0, 1'b0);
    buffer_size[0] = 32'd160;
    unit_one(0, 6, 33'd100000);
    unit_one(0, 2, 33'd108192);
    send_one(0, 4, 1'b0, '0);
    wanted.push_back(ev(0, EV_BUF_OVERFLOW, 1));
    wanted.push_back(ev(0, EV_BUF_RANGE, 2));
    expect_events("overflow, then a restart", wanted);
    buffer_size[0] = '1;
    $display("buf_model_tb:   second overflow after a restart: %0d errors", errors - errors_before);
  endtask

  logic [28:0] expected[$];
  logic [LANES-1:0][32:0] dts;
  logic [32:0] first_dts[LANES];
  logic [32:0] other_dts[LANES];
  logic [28:0] got_lane[$];
  logic [32:0] lane_program[LANES];
  logic [32:0] now;
  int          fullness;

  initial begin
    $display("buf_model_tb: reset");
    idle(3);
    rst_n = 1'b1;
    idle(3);

    // Run the listed misses alone
    if ($test$plusargs("listed_misses")) begin
      $display("buf_model_tb: listed miss, starts %0d cycles apart on every lane, output held %0d cycles twice",
               2 * LANES, 2 * LANES);
      spacing_sweep(2 * LANES, 2 * LANES, 2 * LANES);
      $display("buf_model_tb: listed miss, BUFFER_OVERFLOW again after a restart");
      overflow_after_restart();
      if (errors == 0) begin
        $display("buf_model_tb: PASS");
      end else begin
        $display("buf_model_tb: FAIL (%0d errors)", errors);
      end
      // Wait here, because $finish ends the simulation only after this time step
      $finish;
      @(negedge clk);
    end

    // Far-apart programs on lanes 0 and 1, each with its own time offset
    // Lane 2 carries lane 1's program without an offset, so every access unit is overdue at once.
    $display("buf_model_tb: far-apart DTS with per-lane offsets");
    lane_enable = 4'b0111;
    lane_program[0] = 33'h0_0100_0000;
    lane_program[1] = 33'h1_4000_0000;
    lane_program[2] = 33'h1_4000_0000;
    now = 33'd1000;
    time_offset[0] = lane_program[0] - now;
    time_offset[1] = lane_program[1] - now;
    time_offset[2] = '0;
    set_time(now, 1'b0);
    for (int au = 0; au < 6; au++) begin
      for (int n = 0; n < 3; n++) begin
        dts[n] = lane_program[n] + 33'(3600 * au + 1800);
      end
      send(4'b0111, 20, 1'b1, dts);
      idle(GAP);
      if (au >= 1) begin
        now = 33'(1000 + 3600 * (au - 1) + 1900);
        set_time(now, 1'b0);
      end
    end
    expected.delete();
    for (int au = 1; au <= 6; au++) begin
      expected.push_back(ev(2, EV_BUF_UNDERFLOW, au));
    end
    expect_events("far-apart DTS", expected);

    // DTS order, including a step of exactly 2^32, which is also due at once
    $display("buf_model_tb: DTS order");
    restart_lanes(4'b0001);
    time_offset[0] = '0;
    set_time(33'd0, 1'b0);
    unit_one(0, 4, 33'd100);
    unit_one(0, 4, 33'd100);
    unit_one(0, 4, 33'd50);
    unit_one(0, 4, 33'd200);
    unit_one(0, 4, 33'h1_0000_00C8);
    expected.delete();
    expected.push_back(ev(0, EV_DTS_ORDER, 2));
    expected.push_back(ev(0, EV_DTS_ORDER, 3));
    expected.push_back(ev(0, EV_DTS_ORDER, 5));
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, 5));
    expect_events("DTS order", expected);

    // Underflow, then the late access unit leaves when the next one starts
    $display("buf_model_tb: underflow");
    restart_lanes(4'b0001);
    buffer_size[0] = 32'd1000;
    set_time(33'd0, 1'b0);
    send_one(0, 20, 1'b1, 33'd10);
    set_time(33'd9, 1'b0);
    expected.delete();
    expect_events("underflow, not yet due", expected);
    set_time(33'd10, 1'b0);
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, 1));
    expect_events("underflow", expected);
    // Send 20 more words after 640 bits, which make 1280 unless the late unit has left
    send_one(0, 10, 1'b1, 33'd20);
    send_one(0, 10, 1'b0, 33'd0);
    expected.delete();
    expect_events("underflowed unit left", expected);

    // Overflow once, then again after the fullness has returned below the size
    $display("buf_model_tb: overflow");
    send_one(0, 20, 1'b0, 33'd0);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_OVERFLOW, 2));
    expect_events("overflow", expected);
    send_one(0, 10, 1'b0, 33'd0);
    expected.delete();
    expect_events("overflow reported once", expected);
    send_one(0, 1, 1'b1, 33'd30);
    set_time(33'd25, 1'b0);
    expect_events("unit 2 leaves", expected);
    send_one(0, 40, 1'b0, 33'd0);
    expected.push_back(ev(0, EV_BUF_OVERFLOW, 3));
    expect_events("second overflow", expected);

    // Fill to exactly the size with short words, then pass it by one byte
    $display("buf_model_tb: overflow threshold in bytes");
    restart_lanes(4'b0001);
    buffer_size[0] = 32'd1000;
    set_time(33'd0, 1'b0);
    send_one(0, 31, 1'b1, 33'd5000);
    dts = '0;
    send_bytes(4'b0001, 1, 1, 1'b0, dts);
    expected.delete();
    expect_events("fullness at the size", expected);
    send_bytes(4'b0001, 1, 1, 1'b0, dts);
    expected.push_back(ev(0, EV_BUF_OVERFLOW, 1));
    expect_events("fullness one byte above", expected);

    // Hold as many access units pending as the ring must hold
    // None is due until the time base moves, so nothing is reported.
    $display("buf_model_tb: long buffer delay");
    restart_lanes(4'b0001);
    buffer_size[0] = '1;
    set_time(33'd0, 1'b0);
    series(0, 1, RING, 33'd100000, 3600);
    expected.delete();
    expect_events($sformatf("%0d pending access units", RING), expected);
    // Units 1 to 30 leave one by one, and the fullness is that of the rest to the byte.
    set_time(33'(100000 + 3600 * 30), 1'b0);
    idle(40 * WINDOW);
    fullness = 0;
    for (int au = 31; au <= RING; au++) begin
      fullness += unit_bytes(au);
    end
    buffer_size[0] = 32'(8 * (fullness + 8));
    dts = '0;
    send(4'b0001, 2, 1'b0, dts);
    expect_events("fullness after 30 left, at the size", expected);
    send(4'b0001, 1, 1'b0, dts);
    expected.push_back(ev(0, EV_BUF_OVERFLOW, RING));
    expect_events("fullness after 30 left, one word above", expected);
    // The rest leave in DTS order, and only the newest is reported as underflowed.
    buffer_size[0] = '1;
    set_time(33'(100000 + 3600 * RING), 1'b0);
    idle(40 * WINDOW);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, RING));
    expect_events("long delay drained", expected);

    // Start one access unit beyond the ring, so that the last one finds one more pending than
    // the ring holds
    // The model restarts at that unit, so it holds only that unit and its own bytes.
    $display("buf_model_tb: pending access units beyond the ring");
    restart_lanes(4'b0001);
    buffer_size[0] = '1;
    set_time(33'd0, 1'b0);
    series(0, 1, RING + 1, 33'd100000, 3600);
    expected.delete();
    expect_events($sformatf("%0d pending access units", RING + 1), expected);
    series(0, RING + 2, RING + 2, 33'd100000, 3600);
    expected.push_back(ev(0, EV_BUF_RANGE, RING + 2));
    expect_events("ring full", expected);
    buffer_size[0] = 32'(8 * (unit_bytes(RING + 2) + 4));
    send(4'b0001, 1, 1'b0, dts);
    expected.delete();
    expect_events("after the restart, at the size", expected);
    send(4'b0001, 1, 1'b0, dts);
    expected.push_back(ev(0, EV_BUF_OVERFLOW, RING + 2));
    expect_events("after the restart, one word above", expected);
    // The units before are gone, so the last one is the newest when it is due and underflows.
    buffer_size[0] = '1;
    set_time(33'(100000 + 3600 * (RING + 2)), 1'b0);
    idle(4 * WINDOW);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, RING + 2));
    expect_events($sformatf("only unit %0d held", RING + 2), expected);

    // DTS steps at the limit of an entry and one tick beyond it
    $display("buf_model_tb: DTS step beyond the entry");
    restart_lanes(4'b0001);
    set_time(33'd0, 1'b0);
    unit_one(0, 2, 33'd100000);
    unit_one(0, 2, 33'd108191);
    unit_one(0, 2, 33'd116383);
    unit_one(0, 2, 33'd116384);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_RANGE, 3));
    expect_events("DTS steps of 8191 and 8192", expected);
    // Units 1 and 2 were dropped at the restart, so the bucket holds the 16 bytes of units 3 and 4.
    buffer_size[0] = 32'd160;
    dts = '0;
    send(4'b0001, 1, 1'b0, dts);
    expected.delete();
    expect_events("after the step restart, at the size", expected);
    send(4'b0001, 1, 1'b0, dts);
    expected.push_back(ev(0, EV_BUF_OVERFLOW, 4));
    expect_events("after the step restart, one word above", expected);
    buffer_size[0] = '1;

    // Access units of 2^19 - 1 and 2^19 bytes
    $display("buf_model_tb: access unit size beyond the entry");
    restart_lanes(4'b0001);
    set_time(33'd0, 1'b0);
    dts = '0;
    dts[0] = 33'd100000;
    send_bytes(4'b0001, 1, 3, 1'b1, dts);
    send(4'b0001, 131071, 1'b0, dts);
    unit_one(0, 131072, 33'd103600);
    unit_one(0, 1, 33'd107200);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_RANGE, 3));
    expect_events("sizes of 524287 and 524288 bytes", expected);

    // Four lanes whose words and access units all arrive in the same cycles
    // Lane 1 steps back at unit 5, lane 2 passes its size at unit 5, lane 3's unit 7 is overdue.
    $display("buf_model_tb: four lanes at once");
    restart_lanes(4'b1111);
    for (int n = 0; n < LANES; n++) begin
      time_offset[n] = 33'(n * 1000000);
    end
    buffer_size[2] = 32'd384;
    set_time(33'd0, 1'b0);
    for (int au = 1; au <= 12; au++) begin
      for (int n = 0; n < LANES; n++) begin
        dts[n] = 33'(n * 1000000 + 100 * au);
      end
      if (au == 5) begin
        dts[1] = 33'(1000000 + 300);
      end
      if (au == 7) begin
        dts[3] = 33'(3000000 - 5000);
      end
      send(4'b1111, 3, 1'b1, dts);
      idle(GAP);
    end
    expected.delete();
    expected.push_back(ev(1, EV_DTS_ORDER, 5));
    expected.push_back(ev(2, EV_BUF_OVERFLOW, 5));
    expected.push_back(ev(3, EV_DTS_ORDER, 7));
    expected.push_back(ev(3, EV_BUF_UNDERFLOW, 7));
    expect_events("four lanes", expected);
    buffer_size[2] = '1;

    // Access units on one lane a few cycles apart, as short pictures arrive
    // Every start counts with its own index, and nothing overflows.
    $display("buf_model_tb: access units a few cycles apart");
    restart_lanes(4'b0001);
    time_offset = '0;
    buffer_size[0] = '1;
    set_time(33'd0, 1'b0);
    for (int au = 1; au <= 12; au++) begin
      send_one(0, 1 + au % 3, 1'b1, 33'(1000 * au));
    end
    send_one(0, 2, 1'b1, 33'd11500);
    send_one(0, 2, 1'b1, 33'd14000);
    expected.delete();
    expected.push_back(ev(0, EV_DTS_ORDER, 13));
    expect_events("close units", expected);
    set_time(33'd20000, 1'b0);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, 14));
    expect_events("index after close units", expected);

    // Two starts in consecutive cycles on every lane at once
    // Lane 1 steps back at its second start, lane 2 steps back to an overdue DTS, and lane 3's
    // first DTS is overdue.
    $display("buf_model_tb: starts in consecutive cycles on all lanes");
    restart_lanes(4'b1111);
    time_offset = '0;
    set_time(33'd50000, 1'b0);
    for (int n = 0; n < LANES; n++) begin
      first_dts[n] = 33'(100000 + 1000 * n);
      other_dts[n] = 33'(100000 + 1000 * n + 500);
    end
    other_dts[1] = 33'(100000 + 1000 - 500);
    other_dts[2] = 33'd40000;
    first_dts[3] = 33'd40000;
    starts_in_a_row(4'b1111, 2, first_dts, other_dts);
    expected.delete();
    expected.push_back(ev(1, EV_DTS_ORDER, 2));
    expected.push_back(ev(2, EV_DTS_ORDER, 2));
    expected.push_back(ev(2, EV_BUF_UNDERFLOW, 2));
    expected.push_back(ev(3, EV_BUF_UNDERFLOW, 1));
    expect_events("two starts in a row", expected);
    // The third start of each lane is checked against the second.
    for (int n = 0; n < LANES; n++) begin
      dts[n] = 33'(100000 + 1000 * n + 400);
    end
    send(4'b1111, 2, 1'b1, dts);
    expected.delete();
    expected.push_back(ev(0, EV_DTS_ORDER, 3));
    expected.push_back(ev(3, EV_DTS_ORDER, 3));
    expect_events("start after the pair", expected);
    // Both access units of the pair stay pending, and the first leaves with its own 4 bytes.
    // The bucket holds 16 bytes, and 3 more words make 28 against a size of 24.
    buffer_size[0] = 32'd192;
    send_one(0, 3, 1'b0, 33'd0);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_OVERFLOW, 3));
    expect_events("pair pending", expected);
    set_time(33'(100000 + 1), 1'b0);
    idle(GAP);
    send_one(0, 1, 1'b0, 33'd0);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_OVERFLOW, 3));
    expect_events("first of the pair left", expected);
    buffer_size[0] = '1;

    // Four starts in consecutive cycles on every lane, beyond what the lanes can hold
    // Each lane folds a start into the access unit before it and reports BUFFER_RANGE once, with
    // index 3 or 4, depending on the order in which the lanes are served. The fifth start steps
    // back and shows that every start was counted.
    $display("buf_model_tb: starts beyond the queue");
    restart_lanes(ALL_LANES);
    set_time(33'd0, 1'b0);
    for (int n = 0; n < LANES; n++) begin
      first_dts[n] = 33'(100000 + 1000 * n);
      other_dts[n] = 33'(100000 + 1000 * n + 100);
    end
    starts_in_a_row(ALL_LANES, 4, first_dts, other_dts);
    idle(3 * WINDOW);
    for (int n = 0; n < LANES; n++) begin
      got_lane = seen.find(x) with (x[28:26] == 3'(n));
      if (got_lane.size() != 1 || got_lane[0][25:18] != EV_BUF_RANGE
          || !(got_lane[0][17:0] inside {18'd3, 18'd4})) begin
        fail($sformatf("queue overflow: lane %0d gave %0d events, expected one BUFFER_RANGE at 3 or 4",
                       n, got_lane.size()));
      end
    end
    $display("buf_model_tb:   queue overflow: %0d events checked", seen.size());
    seen.delete();
    for (int n = 0; n < LANES; n++) begin
      dts[n] = 33'(100000 + 1000 * n + 50);
    end
    send(ALL_LANES, 2, 1'b1, dts);
    expected.delete();
    for (int n = 0; n < LANES; n++) begin
      expected.push_back(ev(n, EV_DTS_ORDER, 5));
    end
    expect_events("start after the queue overflow", expected);

    // Time base restart on lanes 0 to 2, lane 3 disabled
    $display("buf_model_tb: time base restart");
    restart_lanes(4'b0111);
    time_offset = '0;
    buffer_size[0] = 32'd1000;
    set_time(33'd0, 1'b0);
    unit_one(0, 10, 33'd500);
    unit_one(0, 20, 33'd600);
    unit_one(1, 4, 33'd1000000);
    expected.delete();
    expect_events("before restart", expected);
    set_time(33'd0, 1'b1);
    expected.push_back(ev(0, EV_TIME_BASE, 0));
    expected.push_back(ev(1, EV_TIME_BASE, 0));
    expected.push_back(ev(2, EV_TIME_BASE, 0));
    expect_events("time base restart", expected);
    // The model starts empty once the offset is written, so the 960 bits of units 1 and 2
    // give no overflow. The DTS order check runs on against unit 2.
    write_offset(0, 33'd0);
    expected.delete();
    unit_one(0, 20, 33'd700);
    set_time(33'd1, 1'b0);
    expect_events("after restart", expected);
    // The index counts on, so the overdue unit is unit 3.
    set_time(33'd700, 1'b0);
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, 3));
    expect_events("index after restart", expected);

    // Time base restart with the offsets of the old time base left in place
    // The base ran past 2^32 before the restart, so with the old offsets every DTS looks
    // overdue at once.
    $display("buf_model_tb: time base restart with old offsets");
    restart_lanes(4'b0011);
    buffer_size = '1;
    now = 33'h1_0000_1388;
    lane_program[0] = 33'h0_2000_0000;
    lane_program[1] = 33'h1_6000_0000;
    for (int n = 0; n < 2; n++) begin
      time_offset[n] = lane_program[n] - now;
    end
    set_time(now, 1'b0);
    for (int au = 1; au <= 2; au++) begin
      for (int n = 0; n < 2; n++) begin
        dts[n] = lane_program[n] + 33'(3600 * au);
      end
      send(4'b0011, 4, 1'b1, dts);
      idle(GAP);
    end
    expected.delete();
    expect_events("before restart, program time", expected);
    set_time(33'd0, 1'b1);
    expected.push_back(ev(0, EV_TIME_BASE, 0));
    expected.push_back(ev(1, EV_TIME_BASE, 0));
    expect_events("restart with old offsets", expected);
    // Units 3 to 5 arrive with the old offsets and a small BUFFER_SIZE. Only the DTS order
    // check runs, and unit 5 repeats the DTS of unit 4.
    buffer_size[0] = 32'd64;
    buffer_size[1] = 32'd64;
    for (int au = 3; au <= 5; au++) begin
      for (int n = 0; n < 2; n++) begin
        dts[n] = lane_program[n] + 33'(3600 * ((au == 5) ? 4 : au));
      end
      send(4'b0011, 4, 1'b1, dts);
      idle(GAP);
      set_time(33'(au), 1'b0);
    end
    expected.delete();
    expected.push_back(ev(0, EV_DTS_ORDER, 5));
    expected.push_back(ev(1, EV_DTS_ORDER, 5));
    expect_events("suspended with old offsets", expected);
    // The host writes lane 0's offset for the new base. Words before the next start are not
    // counted, and unit 6 then holds exactly 8 bytes against a size of 64 bits.
    now = 33'd10;
    set_time(now, 1'b0);
    write_offset(0, lane_program[0] - now);
    send_one(0, 3, 1'b0, 33'd0);
    send_one(0, 2, 1'b1, lane_program[0] + 33'(3600 * 6));
    send_one(1, 2, 1'b1, lane_program[1] + 33'(3600 * 6));
    expected.delete();
    expect_events("offset written, unit 6 at the size", expected);
    send_one(0, 1, 1'b0, 33'd0);
    expected.push_back(ev(0, EV_BUF_OVERFLOW, 6));
    expect_events("offset written, unit 6 above the size", expected);
    // Lane 0 is checked against its new offset, lane 1 stays suspended.
    set_time(now + 33'(3600 * 6), 1'b0);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, 6));
    expect_events("lane 0 armed, lane 1 suspended", expected);
    buffer_size = '1;

    // Start an access unit while suspended, then re-arm and let every lane be served
    // Unit 2 is overdue under the new offset, but a suspended lane holds no access unit, so the
    // services after the write report nothing and unit 3 is the first to be checked.
    $display("buf_model_tb: start while suspended, then the offset write");
    restart_lanes(4'b0001);
    time_offset = '0;
    set_time(33'd1000, 1'b0);
    unit_one(0, 2, 33'd5000);
    set_time(33'd0, 1'b1);
    expected.delete();
    expected.push_back(ev(0, EV_TIME_BASE, 0));
    expect_events("restart before the start", expected);
    unit_one(0, 2, 33'd6000);
    expected.delete();
    expect_events("start while suspended", expected);
    write_offset(0, 33'd10000);
    set_time(33'd1, 1'b0);
    idle(3 * WINDOW);
    expect_events("services after the offset write", expected);
    unit_one(0, 2, 33'd7000);
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, 3));
    expect_events("first start after the offset write", expected);

    // Disabling a lane clears its index
    $display("buf_model_tb: disable");
    restart_lanes(4'b0001);
    unit_one(0, 2, 33'd5);
    expected.delete();
    expected.push_back(ev(0, EV_BUF_UNDERFLOW, 1));
    expect_events("index after disable", expected);

    // Only a write of TIME_OFFSET_LOW marks a lane's offset written
    $display("buf_model_tb: offset strobe of the registers");
    strobes.delete();
    register_write(16'h0012, 32'd1);
    register_write(16'h0023, 32'd5);
    register_write(16'h0031, 32'd7);
    register_write(16'(16 * (LANES + 1) + 1), 32'd7);
    register_write(16'h0011, 32'd7);
    if (strobes.size() != 2 || strobes[0] != 4'b0100 || strobes[1] != 4'b0001) begin
      fail($sformatf("offset strobes: %0d seen, expected lane 2 then lane 0", strobes.size()));
    end
    $display("buf_model_tb:   offset strobes: %0d checked", strobes.size());
    if (size_strobes.size() != 1 || size_strobes[0] != 4'b0010) begin
      fail($sformatf("size strobes: %0d seen, expected lane 1", size_strobes.size()));
    end
    $display("buf_model_tb:   size strobes: %0d checked", size_strobes.size());

    // Overflow in the last word before a start, at every phase of the service
    $display("buf_model_tb: overflow in the last word before a start");
    for (int variant = 0; variant < 4; variant++) begin
      int errors_before;
      errors_before = errors;
      for (int lead = 0; lead < WINDOW; lead++) begin
        for (int gap = 0; gap <= WINDOW + 4; gap++) begin
          overflow_before_start(lead, gap, variant[0], variant[1]);
        end
      end
      $display("buf_model_tb:   %0s DTS, output %0s, 0 to %0d words ahead, 0 to %0d idle cycles: %0d errors",
               variant[0] ? "falling" : "rising", variant[1] ? "held" : "free", WINDOW - 1, WINDOW + 4,
               errors - errors_before);
    end

    // A start that finds the fullness back within a raised size, on every lane and phase
    $display("buf_model_tb: overflow after the size is raised at a start");
    for (int lane = 0; lane < LANES; lane++) begin
      int errors_before;
      errors_before = errors;
      for (int lead = 0; lead < WINDOW; lead++) begin
        overflow_after_raise(lane, lead);
      end
      $display("buf_model_tb:   lane %0d, raised 0 to %0d cycles after the first window: %0d errors",
               lane, WINDOW - 1, errors - errors_before);
    end

    // A write of BUFFER_SIZE that holds the fullness, then a word that passes it, on every lane and phase
    $display("buf_model_tb: overflow after a write of BUFFER_SIZE that holds the fullness");
    for (int lane = 0; lane < LANES; lane++) begin
      int errors_before;
      errors_before = errors;
      for (int lead = 0; lead < WINDOW; lead++) begin
        overflow_after_write(lane, lead);
      end
      $display("buf_model_tb:   lane %0d, written 0 to %0d cycles after the first window: %0d errors",
               lane, WINDOW - 1, errors - errors_before);
    end
    for (int step = 0; step < 2; step++) begin
      int errors_before;
      logic [31:0] size;
      size = step == 0 ? 32'd8040 : 32'd8064;
      errors_before = errors;
      for (int delay = 0; delay <= 100; delay++) begin
        overflow_after_size_write(0, size, delay);
      end
      overflow_after_size_write(0, size, 700);
      $display("buf_model_tb:   lane 0, size %0d, word 0 to 100 and 700 cycles after the write: %0d errors",
               size, errors - errors_before);
    end

    // A write of BUFFER_SIZE in every step of a service and every cycle of a start, on every lane
    $display("buf_model_tb: write of BUFFER_SIZE while a service or a start compares");
    for (int lane = 0; lane < LANES; lane++) begin
      int errors_before;
      errors_before = errors;
      for (int step = 0; step < 9; step++) begin
        size_write_in_service(lane, step);
      end
      $display("buf_model_tb:   lane %0d, written in STEP_TIME to STEP_COMMIT: %0d errors",
               lane, errors - errors_before);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int errors_before;
      errors_before = errors;
      for (int write_cycle = 0; write_cycle <= START_HOLD + 4; write_cycle++) begin
        size_write_at_start(lane, write_cycle);
      end
      $display("buf_model_tb:   lane %0d, written 0 to %0d cycles after a waiting start: %0d errors",
               lane, START_HOLD + 4, errors - errors_before);
    end

    // Underflow of an access unit that becomes due just before the next start
    $display("buf_model_tb: access unit due just before a start");
    for (int back = 0; back < 2; back++) begin
      int errors_before;
      errors_before = errors;
      for (int lead = 0; lead < WINDOW; lead++) begin
        for (int gap = -8; gap <= WINDOW + 4; gap++) begin
          if (gap != 0) begin
            due_before_start(lead, gap, back[0]);
          end
        end
      end
      $display("buf_model_tb:   %0s DTS, 0 to %0d words ahead, start -8 to %0d cycles after the step: %0d errors",
               back ? "falling" : "rising", WINDOW - 1, WINDOW + 4, errors - errors_before);
    end

    // Starts around a time-base restart keep their DTS order check
    $display("buf_model_tb: starts around a time-base restart");
    for (int order = 0; order < 2; order++) begin
      int errors_before;
      errors_before = errors;
      for (int cycle = 0; cycle < 2 * RESTART_CYCLE; cycle++) begin
        if (order == 0) begin
          start_near_restart(cycle, 33'd5000000, 33'd5000000);
        end else begin
          start_near_restart(cycle, 33'd4000000, 33'd4500000);
        end
      end
      $display("buf_model_tb:   %0s, start in cycles 0 to %0d: %0d errors",
               order ? "DTS back then forward" : "equal DTS", 2 * RESTART_CYCLE - 1, errors - errors_before);
    end
    time_offset = '0;
    buffer_size = '1;

    // Start on every lane at once, each start with an event, from 2 LANES to 11 LANES cycles apart
    // The engine has no spare cycle at 2 LANES, so the output is held for LANES cycles twice, which
    // is 2 LANES cycles in all.
    $display("buf_model_tb: starts %0d to %0d cycles apart on every lane, each with an event",
             2 * LANES, 11 * LANES);
    spacing_sweep(2 * LANES, 11 * LANES, LANES);

`ifdef BAD_INPUT
    expected.delete();
    expected.push_back(ev(3, EV_TIME_BASE, 0));
    expect_events("bad input", expected);
`endif

    if (errors == 0) begin
      $display("buf_model_tb: PASS");
    end else begin
      $display("buf_model_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("buf_model_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
