// VLD top-level testbench

module vld_tb;

  import vld_tb_pkg::*;

  localparam real RING_PERIOD = 50.0;
  localparam real STC_PERIOD = 37.037;

  // stc_clk cycles until the first time-base value after stc_rst_n is in the core
  // The value is sent 300 cycles after the release, and the rest covers the crossing.
  localparam int TIME_BASE_CYCLES = 330;

  // Events held before one is dropped: the port register, two read-ahead
  // entries, the SRAM queue and the eight-entry input FIFO
  localparam int QUEUE_SRAM_EVENTS = 256;
  localparam int QUEUE_CAPACITY = 1 + 2 + QUEUE_SRAM_EVENTS + 8;

  // Events outside the SRAM while the port stalls: the port register and two read-ahead entries
  localparam int QUEUE_OUTSIDE_SRAM = 1 + 2;

  // Reset points of reset_queue, in event words taken from a filled queue
  // Consecutive counts put the reset at every phase of the SRAM reads that refill the read-ahead
  // entries, with an even and an odd number of events passed through them.
  localparam int QUEUE_RESET_FIRST_WORDS = 6;
  localparam int QUEUE_RESET_POINTS = 8;

  // Reset points of reset_queue's fill, in clk cycles after the first event reaches the stalled port
  // The case's second event comes from the same macroblock one cycle after the first, so it
  // passes through the input FIFO and is written into the SRAM within these cycles.
  localparam int QUEUE_FILL_POINTS = 8;

  // Lane register whose write re-arms the buffer model after a time-base restart
  // The other half of TIME_OFFSET is written first.
  localparam int OFFSET_TIME_REARM = 1;

  // Delay from the assertion of stc_rst_n to the request that re-arms a lane
  // right after the restart, which puts its last byte a few clk cycles after
  // the restart's arrival in the core
  localparam realtime EARLY_REARM_DELAY_NS = 60.0;

  // lanes of the disable steps in reset_core
  localparam int PROGRAM_LANE = 0;
  localparam int DISABLE_LANE = 2;

  // Time-base probe after rst_n in reset_core
  // The base value n is sent 300 n + BASE_SEND_LEAD stc_clk edges after the release of stc_rst_n.
  localparam int PROBE_LANE = 1;
  localparam logic [32:0] PROBE_OFFSET = 33'h1_2345_6789;
  localparam int BASE_SEND_LEAD = 3;

  // clk cycles between the two LANE_CONFIG writes of the switch run
  localparam int SWITCH_CYCLES = 200;

  // clk cycles from an overflow to the BUFFER_SIZE write of the size run, and the longest wait
  // for an event there
  localparam int SIZE_IDLE_CYCLES = 300;
  localparam int SIZE_EVENT_CYCLES = 4_000;

  // clk cycles with ev_valid low after which no earlier event is on its way
  localparam int PORT_IDLE_CYCLES = 8;

  // run length bounds, in clk cycles
  localparam longint WATCHDOG_CYCLES = 400_000;
  localparam int STALL_CYCLES = 40_000;
  localparam int EVENT_WAIT_CYCLES = 20_000;
  localparam int QUIET_CYCLES = 600;
  localparam int DRAIN_WAIT_CYCLES = 4_000;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_LANE_ENABLE = 16'h0001;
  localparam logic [15:0] ADDRESS_QUEUE_LEVEL = 16'h0002;
  localparam logic [15:0] ADDRESS_LANE_BASE = 16'h0010;
  localparam int OFFSET_LANE_CONFIG = 0;
  localparam int OFFSET_TIME_OFFSET_LOW = 1;
  localparam int OFFSET_TIME_OFFSET_HIGH = 2;
  localparam int OFFSET_BUFFER_SIZE = 3;
  localparam int OFFSET_MB_BITS_LIMIT = 4;
  localparam int OFFSET_LEVEL_LIMIT = 5;
  localparam int OFFSET_MB_COUNT = 6;
  localparam int OFFSET_PICTURE_COUNT = 7;
  localparam logic [31:0] ID_VALUE = {24'h564C44, 4'(LANES), 4'd1};

  // clocks and resets
  real  clk_period;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic stc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic stc_rst_n = 1'b1;
  logic ring_rst_n;

  // ports
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;
  logic [LANES-1:0]     es_valid;
  logic [LANES-1:0]     es_ready;
  logic [32*LANES-1:0]  es_data;
  logic [2*LANES-1:0]   es_bytes;
  logic [LANES-1:0]     es_dts_valid;
  logic [33*LANES-1:0]  es_dts;
  logic [LANES-1:0]     es_probe;
  logic                 ev_valid;
  logic                 ev_ready;
  logic [31:0]          ev_data;
  logic                 ring_in_valid;
  logic [7:0]           ring_in_data;
  logic                 ring_out_valid;
  logic [7:0]           ring_out_data;

  // lane driver controls and counts
  logic [LANES-1:0] stream_run = '0;
  logic             stream_restart = 1'b0;
  logic             stream_dummy = 1'b0;
  logic             stream_dummy_dts_valid = 1'b0;
  logic [32:0]      stream_dummy_dts = '0;
  int               gap_percent = 0;
  int               lane_words [LANES];
  int               lane_accepted [LANES];
  longint           lane_bits [LANES];
  logic [63:0]      lane_first [LANES];
  logic [63:0]      lane_last [LANES];
  logic [63:0]      lane_dummy [LANES];
  logic [LANES-1:0] lane_dummy_pending;
  int               lane_errors [LANES];
  int               lane_releases [LANES];
  logic [LANES-1:0] lane_holding;
  logic [LANES-1:0] lane_syncing;
  logic [LANES-1:0] lane_done;
  int               lane_hold_index [LANES];
  logic             sync_go;
  logic [LANES-1:0] ready_check = '0;

  int ring_errors;
  int event_errors;
  int bench_errors = 0;

  int          words_total = 0;
  int          accepted_total = 0;
  logic [63:0] cycle = '0;
  logic        core_reset_check = 1'b0;
  logic        stop_requested = 1'b0;
  string       folder;
  realtime     stc_release = 0.0;

  // cases of the run, the one that runs now and the errors of those that have ended
  name_list_t  cases;
  int          case_index = 0;
  string       case_name;
  logic        case_open = 1'b0;
  logic [63:0] case_start = '0;
  int          case_errors_start = 0;
  int          case_errors [$];

  // configuration writes of config.reg
  logic [15:0] config_address [$];
  logic [31:0] config_data [$];
  logic [LANES-1:0] enabled_lanes = '0;

  // final counter values of counts.reg
  logic [15:0] count_address [$];
  logic [31:0] count_data [$];

  // Generate the three clocks with unrelated phases
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 12.5;
    end
    #(clk_period / 2);
    forever begin
      clk = ~clk;
      #(clk_period / 2);
    end
  end

  initial begin
    #(3.7);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2);
    end
  end

  initial begin
    #(11.3);
    forever begin
      stc_clk = ~stc_clk;
      #(STC_PERIOD / 2);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  vld dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .stc_clk        (stc_clk),
    .stc_rst_n      (stc_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .es_valid       (es_valid),
    .es_ready       (es_ready),
    .es_data        (es_data),
    .es_bytes       (es_bytes),
    .es_dts_valid   (es_dts_valid),
    .es_dts         (es_dts),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vld_tb_stream #(
      .LANE (lane)
    ) u_stream (
      .clk           (clk),
      .cycle         (cycle),
      .case_index    (case_index),
      .run           (stream_run[lane]),
      .restart       (stream_restart),
      .dummy         (stream_dummy),
      .dummy_dts_valid (stream_dummy_dts_valid),
      .dummy_dts     (stream_dummy_dts),
      .gap_percent   (gap_percent),
      .releases      (lane_releases[lane]),
      .sync_go       (sync_go),
      .es_valid      (es_valid[lane]),
      .es_ready      (es_ready[lane]),
      .es_data       (es_data[32*lane +: 32]),
      .es_bytes      (es_bytes[2*lane +: 2]),
      .es_dts_valid  (es_dts_valid[lane]),
      .es_dts        (es_dts[33*lane +: 33]),
      .es_probe      (es_probe[lane]),
      .words         (lane_words[lane]),
      .accepted      (lane_accepted[lane]),
      .bits          (lane_bits[lane]),
      .first_cycle   (lane_first[lane]),
      .last_cycle    (lane_last[lane]),
      .dummy_cycle   (lane_dummy[lane]),
      .dummy_pending (lane_dummy_pending[lane]),
      .holding       (lane_holding[lane]),
      .syncing       (lane_syncing[lane]),
      .done          (lane_done[lane]),
      .hold_index    (lane_hold_index[lane]),
      .errors        (lane_errors[lane])
    );
  end

  // Offer the synchronized words when every lane waits at one or has ended
  always_comb begin
    sync_go = lane_syncing != '0 && (lane_syncing | lane_done) == '1;
  end

  // Report the synchronized start
  always @(posedge clk) begin
    if (sync_go && lane_syncing != '0) begin
      $display("[%0t] lanes %b offer their synchronized words", $realtime, lane_syncing);
    end
  end

  initial begin
    foreach (lane_releases[lane]) begin
      lane_releases[lane] = 0;
    end
  end

  vld_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .errors         (ring_errors)
  );

  vld_tb_events u_events (
    .clk      (clk),
    .cycle    (cycle),
    .ev_valid (ev_valid),
    .ev_ready (ev_ready),
    .ev_data  (ev_data),
    .es_valid (es_valid),
    .es_ready (es_ready),
    .es_probe (es_probe),
    .errors   (event_errors)
  );

  // Run one ring command and wait until it is done
  task automatic ring_do(ring_command command);
    int ticket;
    ticket = u_ring.submit(command);
    wait (u_ring.completed >= ticket);
  endtask

  // Write a register over the ring and check the response
  task automatic ring_write(logic [15:0] address, logic [31:0] data, logic bad_address = 1'b0,
                            logic not_ready = 1'b0);
    ring_command command;
    command = new(COMMAND_WRITE, address, data);
    command.bad_address = bad_address;
    command.not_ready = not_ready;
    ring_do(command);
  endtask

  // Read a register over the ring and compare the bits under the mask
  task automatic ring_read(logic [15:0] address, logic [31:0] expected,
                           logic [31:0] mask = 32'hFFFF_FFFF, logic bad_address = 1'b0,
                           logic not_ready = 1'b0);
    ring_command command;
    command = new(COMMAND_READ, address, expected);
    command.mask = mask;
    command.bad_address = bad_address;
    command.not_ready = not_ready;
    ring_do(command);
  endtask

  // Run a ring command that needs a packet or a count only
  task automatic ring_packet(command_kind_t kind, logic [55:0] packet = '0, int count = 0);
    ring_command command;
    command = new(kind);
    command.packet = packet;
    command.count = count;
    ring_do(command);
  endtask

  // Send a request with a hop count, to be forwarded
  task automatic ring_forward(logic write, logic [3:0] hop, logic [15:0] address,
                              logic [31:0] data);
    ring_command command;
    command = new(COMMAND_FORWARD_REQUEST, address, data);
    command.write = write;
    command.hop = hop;
    ring_do(command);
  endtask

  // Cut a write with ring_rst_n after a number of ring cycles
  task automatic ring_write_with_reset(logic [15:0] address, logic [31:0] old_value,
                                       logic [31:0] new_value, int phase);
    ring_command command;
    command = new(COMMAND_WRITE_WITH_RESET, address, old_value);
    command.other_data = new_value;
    command.count = phase;
    ring_do(command);
  endtask

  // Send the write that re-arms a lane right after a time-base restart
  logic        early_request = 1'b0;
  logic        early_written = 1'b0;
  logic [15:0] early_address;
  logic [31:0] early_data;
  initial begin
    forever begin
      wait (early_request);
      #(EARLY_REARM_DELAY_NS);
      ring_write(early_address, early_data);
      early_written = 1'b1;
      wait (!early_request);
    end
  end

  // Report one fault of the run's sequence
  function automatic void fail(string text);
    bench_errors++;
    $display("[%0t] ERROR %s", $realtime, text);
  endfunction

  // Keep es_ready and ev_valid low while the core is in reset
  always @(posedge clk) begin
    if (core_reset_check) begin
      if (es_ready != '0) begin
        fail($sformatf("es_ready %b during rst_n", es_ready));
      end
      if (ev_valid) begin
        fail("ev_valid high during rst_n");
      end
    end
  end

  // Keep es_ready high on a lane that the run has disabled
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ready_check[lane] && !es_ready[lane]) begin
        fail($sformatf("es_ready of disabled lane %0d low", lane));
        ready_check[lane] = 1'b0;
      end
    end
  end

  // Stop a case that hangs
  always @(posedge clk) begin
    if (case_open && cycle == case_start + WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: case %s still going after %0d cycles", case_name, WATCHDOG_CYCLES));
      stop_requested = 1'b1;
    end
  end

  // End the run from one place, whoever asks
  initial begin
    wait (stop_requested);
    finish_run();
  end

  // Move to just after the next clk edge
  // The run sequence changes signals there, because Verilator may show a value driven at an
  // edge to the flops that sample it at that same edge.
  task automatic clock_edge();
    @(posedge clk);
    #(1.0);
  endtask

  // Ask for the end of the run and wait for it
  task automatic stop();
    stop_requested = 1'b1;
    forever @(posedge clk);
  endtask

  // Give a register's reset value, field mask and whether it is writable
  // An unused address reads as a read-only 0.
  function automatic void register_info(input logic [15:0] address, output logic writable,
                                        output logic [31:0] reset_value,
                                        output logic [31:0] mask);
    int offset;
    writable = 1'b0;
    reset_value = '0;
    mask = 32'hFFFF_FFFF;
    offset = int'(address[3:0]);
    if (address == ADDRESS_ID) begin
      reset_value = ID_VALUE;
    end else if (address == ADDRESS_LANE_ENABLE) begin
      writable = 1'b1;
      mask = 32'((1 << LANES) - 1);
    end else if (address == ADDRESS_QUEUE_LEVEL) begin
      mask = 32'h0000_01FF;
    end else if (address >= ADDRESS_LANE_BASE && address < ADDRESS_LANE_BASE + 16 * LANES
                 && offset <= OFFSET_PICTURE_COUNT) begin
      writable = offset <= OFFSET_LEVEL_LIMIT;
      if (offset == OFFSET_LANE_CONFIG || offset == OFFSET_TIME_OFFSET_HIGH) begin
        mask = 32'h0000_0001;
      end else if (offset == OFFSET_BUFFER_SIZE) begin
        reset_value = 32'hFFFF_FFFF;
      end else if (offset == OFFSET_MB_BITS_LIMIT) begin
        reset_value = 32'd3200;
        mask = 32'h0000_FFFF;
      end else if (offset == OFFSET_LEVEL_LIMIT) begin
        reset_value = 32'd2047;
        mask = 32'h0001_FFFF;
      end else if (offset == OFFSET_PICTURE_COUNT) begin
        mask = 32'h000F_FFFF;
      end
    end
  endfunction

  // Read config.reg
  task automatic load_config(string path);
    int          file;
    int          count;
    int          fields;
    logic [15:0] address;
    logic [31:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s missing", path));
      return;
    end
    fields = $fscanf(file, "%d\n", count);
    if (fields != 1 || count < 1) begin
      fail($sformatf("%s: unreadable write count", path));
      $fclose(file);
      return;
    end
    for (int i = 0; i < count; i++) begin
      fields = $fscanf(file, "%h %h\n", address, data);
      if (fields != 2) begin
        fail($sformatf("%s: write %0d unreadable", path, i));
        break;
      end
      config_address.push_back(address);
      config_data.push_back(data);
      if (address == ADDRESS_LANE_ENABLE) begin
        enabled_lanes = data[LANES-1:0];
      end
    end
    $fclose(file);
    if (config_address.size() == 0 || config_address[$] != ADDRESS_LANE_ENABLE) begin
      fail($sformatf("%s does not end with the LANE_ENABLE write", path));
    end
    $display("[%0t] config: %0d register writes, lanes enabled %b", $realtime,
             config_address.size(), enabled_lanes);
  endtask

  // Read counts.reg
  task automatic load_counts(string path);
    int          file;
    int          count;
    int          fields;
    logic [15:0] address;
    logic [31:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s missing", path));
      return;
    end
    fields = $fscanf(file, "%d\n", count);
    if (fields != 1 || count < 1) begin
      fail($sformatf("%s: unreadable read count", path));
      $fclose(file);
      return;
    end
    for (int i = 0; i < count; i++) begin
      fields = $fscanf(file, "%h %h\n", address, data);
      if (fields != 2) begin
        fail($sformatf("%s: read %0d unreadable", path, i));
        break;
      end
      count_address.push_back(address);
      count_data.push_back(data);
    end
    $fclose(file);
  endtask

  // Apply every reset, set the bench up for the case during it, and release the resets apart
  // The first case finds ring_rst_n asserted by the ring master at power-up, and every later
  // case asserts it through the master once the case before has ended.
  task automatic power_up(int index);
    if (index != 0) begin
      ring_packet(COMMAND_ASSERT_RESET);
    end
    rst_n = 1'b0;
    stc_rst_n = 1'b0;
    prepare_case(index);
    u_events.watching = 1'b1;
    u_events.in_reset = 1'b1;
    repeat (4) clock_edge();
    core_reset_check = 1'b1;
    repeat (28) clock_edge();
    core_reset_check = 1'b0;
    #(2.3);
    stc_rst_n = 1'b1;
    stc_release = $realtime;
    clock_edge();
    #(3.1);
    rst_n = 1'b1;
    ring_packet(COMMAND_RELEASE_RESET);
    u_events.in_reset = 1'b0;
    u_events.port_reset();
    $display("[%0t] resets released, ID check", $realtime);
    ring_read(ADDRESS_ID, ID_VALUE);
  endtask

  // Return the bench to its start and read the files of the case
  // The lane drivers load their words at the next clk edge.
  task automatic prepare_case(int index);
    case_index = index;
    folder = case_dir(case_name);
    stream_run = '0;
    stream_restart = 1'b0;
    stream_dummy = 1'b0;
    stream_dummy_dts_valid = 1'b0;
    stream_dummy_dts = '0;
    foreach (lane_releases[lane]) begin
      lane_releases[lane] = 0;
    end
    ready_check = '0;
    early_request = 1'b0;
    early_written = 1'b0;
    config_address.delete();
    config_data.delete();
    enabled_lanes = '0;
    count_address.delete();
    count_data.delete();
    u_ring.restart();
    u_events.restart();

    $display("[%0t] case %s from %s", $realtime, case_name, folder);
    load_config({folder, "/config.reg"});
    load_counts({folder, "/counts.reg"});
    u_events.load({folder, "/expect.evt"});
    set_traffic();
  endtask

  // Set the idle words and the ev_ready pattern of the case
  task automatic set_traffic();
    case (case_name)
      "workload", "latency", "review", "ring", "reset_core", "reset_queue", "switch", "size",
      "size_window": begin
        gap_percent = 0;
        u_events.ready_percent = 100;
      end
      "reset_ring": begin
        gap_percent = 10;
        u_events.ready_percent = 100;
      end
      "reset_stc": begin
        gap_percent = 0;
        u_events.ready_percent = 80;
      end
      "backpressure", "reset_overflow": begin
        gap_percent = 0;
        u_events.hold = 1'b1;
      end
      "real": begin
        gap_percent = 10;
        u_events.ready_percent = 70;
      end
      "faults_h264": begin
        gap_percent = 20;
        u_events.ready_percent = 60;
      end
      "faults_mpeg2": begin
        gap_percent = 5;
        u_events.ready_percent = 85;
      end
      "buffer": begin
        gap_percent = 30;
        u_events.ready_percent = 100;
      end
      default: begin
        fail($sformatf("unknown case %s", case_name));
        stop();
      end
    endcase
  endtask

  // Write config.reg over the ring
  // LANE_ENABLE waits until the first time-base value after the release of stc_rst_n has
  // reached the core, because that value raises TIME_BASE for every enabled lane.
  task automatic configure();
    $display("[%0t] writing %0d configuration registers", $realtime, config_address.size());
    foreach (config_address[i]) begin
      if (config_address[i] == ADDRESS_LANE_ENABLE) begin
        while ($realtime < stc_release + TIME_BASE_CYCLES * STC_PERIOD) begin
          clock_edge();
        end
      end
      ring_write(config_address[i], config_data[i]);
    end
  endtask

  // Count the stream words of every lane, and those accepted
  always @(posedge clk) begin
    int words;
    int accepted;
    words = 0;
    accepted = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      words += lane_words[lane];
      accepted += lane_accepted[lane];
    end
    words_total = words;
    accepted_total = accepted;
  end

  // Start every lane's stream from its first word
  task automatic start_streams();
    $display("[%0t] streams start, %0d words", $realtime, words_total);
    stream_run = '1;
  endtask

  // Wait until the given share of all stream words is accepted
  task automatic wait_traffic(int percent);
    int          target;
    int          last_total;
    logic [63:0] last_change;

    target = (words_total * percent + 99) / 100;
    last_total = -1;
    last_change = cycle;
    while (accepted_total < target) begin
      clock_edge();
      if (accepted_total != last_total) begin
        last_total = accepted_total;
        last_change = cycle;
      end
      if (cycle - last_change > STALL_CYCLES) begin
        fail($sformatf("streams stalled at %0d of %0d words", last_total, words_total));
        for (int lane = 0; lane < LANES; lane++) begin
          $display("  lane %0d: %0d of %0d words", lane, lane_accepted[lane], lane_words[lane]);
        end
        stop();
      end
      if (cycle % 20_000 == 0) begin
        $display("[%0t] cycle %0d: %0d of %0d words accepted, %0d events", $realtime, cycle,
                 accepted_total, words_total, u_events.received);
      end
    end
  endtask

  // Wait for every expected event, then a while longer for any extra one
  // The wait gives up once the count of missing events stops falling.
  task automatic wait_events();
    int          last_outstanding;
    logic [63:0] last_change;

    last_outstanding = u_events.outstanding();
    last_change = cycle;
    while (u_events.outstanding() != 0) begin
      clock_edge();
      if (u_events.outstanding() != last_outstanding) begin
        last_outstanding = u_events.outstanding();
        last_change = cycle;
      end
      if (cycle - last_change > EVENT_WAIT_CYCLES) begin
        fail($sformatf("%0d expected events missing after %0d cycles without one",
                       u_events.outstanding(), EVENT_WAIT_CYCLES));
        break;
      end
    end
    repeat (QUIET_CYCLES) clock_edge();
  endtask

  // Switch every held lane to the other standard and back between the two parts of its program
  // The events of the first parts must all have come, so that the switch finds each parser idle.
  task automatic run_switch();
    logic [LANES-1:0] lanes;
    logic [LANES-1:0] mpeg2;
    logic [15:0]      address;
    logic [63:0]      start;

    lanes = lanes_with_holds();
    start_streams();
    wait_holding(lanes, "switch");
    start = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      while (lanes[lane] && !u_events.first_part_done(lane)) begin
        clock_edge();
        if (cycle - start > EVENT_WAIT_CYCLES) begin
          fail($sformatf("switch: lane %0d: events before the switch missing", lane));
          stop();
        end
      end
    end
    wait_port_idle();

    // Read each lane's standard, then write the other one and, later, the first one again
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        ring_read(ADDRESS_LANE_BASE + 16'(16 * lane + OFFSET_LANE_CONFIG), 32'h0, 32'h0);
        mpeg2[lane] = u_ring.read_data[0];
      end
    end
    $display("[%0t] switch: lanes %b switched to the other standard", $realtime, lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        address = ADDRESS_LANE_BASE + 16'(16 * lane + OFFSET_LANE_CONFIG);
        ring_write(address, 32'(!mpeg2[lane]));
      end
    end
    repeat (SWITCH_CYCLES) clock_edge();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        address = ADDRESS_LANE_BASE + 16'(16 * lane + OFFSET_LANE_CONFIG);
        ring_write(address, 32'(mpeg2[lane]));
      end
    end
    $display("[%0t] switch: lanes %b switched back, rest of the programs released", $realtime, lanes);
    foreach (lane_releases[lane]) begin
      lane_releases[lane] = 1;
    end
    wait_traffic(100);
    $display("[%0t] all %0d words accepted, waiting for events", $realtime, words_total);
    wait_events();
  endtask

  // Name a step of the size run
  function automatic string size_step(int lane, logic [31:0] size, int delay);
    return $sformatf("size: lane %0d, %0d bits, word %0d cycles after the write", lane, size, delay);
  endfunction

  // Wait until the port has given a number of events, and tell whether it did
  task automatic wait_received(int count, string step, output logic arrived);
    logic [63:0] start;
    start = cycle;
    arrived = 1'b1;
    while (u_events.received < count) begin
      clock_edge();
      if (cycle - start > SIZE_EVENT_CYCLES) begin
        fail($sformatf("%s: %0d events, %0d expected", step, u_events.received, count));
        arrived = 1'b0;
        return;
      end
    end
  endtask

  // Raise a lane's BUFFER_SIZE after each overflow and pass it with one word, as sweep.reg gives
  // Each step empties the model by a disable and an enable, so its events repeat those of the first.
  task automatic run_size();
    int          file;
    int          count;
    int          fields;
    int          lane;
    int          delay;
    int          wanted;
    logic [31:0] below;
    logic [31:0] size;
    logic [31:0] first_size [LANES];
    logic        arrived;
    logic [15:0] size_address;

    file = $fopen({folder, "/sweep.reg"}, "r");
    if (file == 0 || $fscanf(file, "%d\n", count) != 1) begin
      fail("size: sweep.reg unreadable");
      stop();
    end
    for (int n = 0; n < LANES; n++) begin
      ring_read(ADDRESS_LANE_BASE + 16'(16 * n + OFFSET_BUFFER_SIZE), 32'h0, 32'h0);
      first_size[n] = u_ring.read_data;
    end
    start_streams();
    wanted = 0;
    for (int step = 0; step < count; step++) begin
      fields = $fscanf(file, "%d %h %h %d\n", lane, below, size, delay);
      if (fields != 4 || lane < 0 || lane >= LANES) begin
        fail($sformatf("size: line %0d of sweep.reg unreadable", step + 2));
        break;
      end
      size_address = ADDRESS_LANE_BASE + 16'(16 * lane + OFFSET_BUFFER_SIZE);

      // Release the access unit and wait for its overflow
      lane_releases[lane]++;
      wanted++;
      wait_received(wanted, {size_step(lane, size, delay), ", first overflow"}, arrived);
      wanted = u_events.received;
      repeat (SIZE_IDLE_CYCLES) clock_edge();

      // Raise the size below the fullness and add a word, which must give no event
      if (below != 0) begin
        ring_write(size_address, below);
        repeat (delay) clock_edge();
        lane_releases[lane]++;
        repeat (SIZE_IDLE_CYCLES) clock_edge();
        if (u_events.received != wanted) begin
          fail($sformatf("%s: %0d events after a size of %0d bits, none expected",
                         size_step(lane, size, delay), u_events.received - wanted, below));
          wanted = u_events.received;
        end
      end

      // Raise the size to hold the fullness, then pass it with one word
      ring_write(size_address, size);
      repeat (delay) clock_edge();
      lane_releases[lane]++;
      wanted++;
      wait_received(wanted, {size_step(lane, size, delay), ", second overflow"}, arrived);
      wanted = u_events.received;
      if (arrived) begin
        $display("[%0t] %s: second overflow", $realtime, size_step(lane, size, delay));
      end

      // Empty the lane's model for the next step
      ring_write(ADDRESS_LANE_ENABLE, 32'(enabled_lanes & ~(LANES'(1) << lane)));
      ring_write(ADDRESS_LANE_ENABLE, 32'(enabled_lanes));
      ring_write(size_address, first_size[lane]);
    end
    $fclose(file);
    wait_traffic(100);
    $display("[%0t] all %0d words accepted, waiting for events", $realtime, words_total);
    wait_events();
  endtask

  // Stream every word, then collect every event
  task automatic run_streams();
    start_streams();
    wait_traffic(100);
    $display("[%0t] all %0d words accepted, waiting for events", $realtime, words_total);
    wait_events();
  endtask

  // Give a counter register's name for messages
  function automatic string counter_name(logic [15:0] address);
    int lane;
    lane = (int'(address) - int'(ADDRESS_LANE_BASE)) / 16;
    if (address >= ADDRESS_LANE_BASE && address < ADDRESS_LANE_BASE + 16 * LANES) begin
      if (int'(address[3:0]) == OFFSET_MB_COUNT) begin
        return $sformatf("lane %0d MB_COUNT", lane);
      end
      if (int'(address[3:0]) == OFFSET_PICTURE_COUNT) begin
        return $sformatf("lane %0d PICTURE_COUNT", lane);
      end
    end
    return $sformatf("register 0x%04h", address);
  endfunction

  // Check that the queue is empty and that every counter of counts.reg
  // holds exactly the model's value
  task automatic check_counters();
    logic [31:0] value;

    ring_read(ADDRESS_QUEUE_LEVEL, 32'h0, 32'h0000_01FF);
    $display("[%0t] reading %0d counters of counts.reg", $realtime, count_address.size());
    foreach (count_address[i]) begin
      ring_read(count_address[i], 32'h0, 32'h0);
      value = u_ring.read_data;
      if (value != count_data[i]) begin
        fail($sformatf("%s reads %0d, %0d expected", counter_name(count_address[i]), value,
                       count_data[i]));
      end else begin
        $display("  %s %0d", counter_name(count_address[i]), value);
      end
    end
  endtask

  // Give 80 times the lowest lane's bits per cycle
  task automatic report_lane_mbps();
    real lowest;
    real mbps;
    int  lanes;

    lowest = 0.0;
    lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accepted[lane] > 1) begin
        mbps = 80.0 * real'(lane_bits[lane]) / real'(lane_last[lane] - lane_first[lane] + 1);
        $display("  lane %0d: %0d bits in %0d cycles, %.1f Mbit/s", lane, lane_bits[lane],
                 lane_last[lane] - lane_first[lane] + 1, mbps);
        if (lanes == 0 || mbps < lowest) begin
          lowest = mbps;
        end
        lanes++;
      end
    end
    if (lanes == 0) begin
      fail("no lane carried a stream, so lane_mbps is not measured");
      return;
    end
    $display("FIGURE lane_mbps %.1f", lowest);
  endtask

  // Report the largest event latency from the probes' acceptance
  task automatic report_latency();
    if (u_events.probes_measured == 0) begin
      fail("no latency probe gave an event, so event_latency_cycles is not measured");
      return;
    end
    $display("  %0d latency probes, %0d to %0d cycles", u_events.probes_measured,
             u_events.latency_min, u_events.latency_max);
    $display("FIGURE event_latency_cycles %0d", u_events.latency_max);
  endtask

  // Check reset values, then write and read back every register
  task automatic run_ring();
    logic        writable;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [15:0] registers [$];
    logic [15:0] unused [$];

    registers.push_back(ADDRESS_ID);
    registers.push_back(ADDRESS_LANE_ENABLE);
    registers.push_back(ADDRESS_QUEUE_LEVEL);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset <= OFFSET_PICTURE_COUNT; offset++) begin
        registers.push_back(ADDRESS_LANE_BASE + 16'(16 * lane + offset));
      end
    end

    $display("[%0t] ring: reset values of %0d registers", $realtime, registers.size());
    check_registers(registers, 0);

    $display("[%0t] ring: distinct values in every writable register", $realtime);
    write_registers(registers, 1);
    check_registers(registers, 1);
    write_registers(registers, 2);
    check_registers(registers, 2);
    write_registers(registers, 0);
    check_registers(registers, 0);

    $display("[%0t] ring: writes to read-only registers", $realtime);
    foreach (registers[i]) begin
      register_info(registers[i], writable, reset_value, mask);
      if (!writable) begin
        ring_write(registers[i], 32'hFFFF_FFFF, 1'b1);
      end
    end

    $display("[%0t] ring: unused addresses", $realtime);
    unused = '{16'h0003, 16'h000F, 16'h0018, 16'h001F, 16'(ADDRESS_LANE_BASE + 16 * LANES),
               16'(ADDRESS_LANE_BASE + 16 * LANES + OFFSET_MB_COUNT), 16'h004E, 16'h0050,
               16'h00FF, 16'h1000, 16'h8001, 16'hFFFF};
    foreach (unused[i]) begin
      ring_read(unused[i], 32'h0, 32'hFFFF_FFFF, 1'b1);
      ring_write(unused[i], 32'h1234_5678 ^ 32'(unused[i]), 1'b1);
    end
    check_registers(registers, 0);

    $display("[%0t] ring: forwarded packets", $realtime);
    ring_forward(1'b0, 4'd1, ADDRESS_ID, 32'h0);
    ring_forward(1'b1, 4'd15, ADDRESS_LANE_ENABLE, 32'h0000_000F);
    ring_forward(1'b1, 4'd2, ADDRESS_LANE_BASE, 32'h0000_0001);
    ring_packet(COMMAND_FORWARD_RESPONSE, {8'hC0, ADDRESS_LANE_ENABLE, 32'h0000_000F});
    ring_packet(COMMAND_FORWARD_RESPONSE, {8'hA3, 16'h0042, 32'hDEAD_BEEF});

    $display("[%0t] ring: packets that end early", $realtime);
    ring_packet(COMMAND_SHORT, {8'h40, ADDRESS_LANE_ENABLE, 32'h0000_000F}, 6);
    ring_packet(COMMAND_SHORT, {8'h40, ADDRESS_LANE_BASE, 32'h0000_0001}, 1);
    ring_packet(COMMAND_SHORT, {8'h00, ADDRESS_ID, 32'h0}, 3);
    check_registers(registers, 0);

    configure();
    $display("[%0t] ring: configuration read back", $realtime);
    foreach (config_address[i]) begin
      register_info(config_address[i], writable, reset_value, mask);
      ring_read(config_address[i], config_data[i], mask);
    end
    wait_events();
  endtask

  // Give a register's value for a pattern
  // Pattern 0 is the reset value, and patterns 1 and 2 are distinct values that differ from
  // register to register.
  function automatic logic [31:0] pattern_value(logic [15:0] address, int pattern);
    logic        writable;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [31:0] value;

    register_info(address, writable, reset_value, mask);
    if (pattern == 0 || !writable) begin
      return reset_value;
    end
    value = {address, ~address} ^ (pattern == 1 ? 32'h5A5A_5A5A : 32'hA5A5_A5A5);
    if (pattern == 2) begin
      value = ~value ^ {16'h0, address};
    end
    return value & mask;
  endfunction

  // Write a pattern into every writable register
  task automatic write_registers(logic [15:0] registers [$], int pattern);
    logic        writable;
    logic [31:0] reset_value;
    logic [31:0] mask;
    foreach (registers[i]) begin
      register_info(registers[i], writable, reset_value, mask);
      if (writable) begin
        ring_write(registers[i], pattern_value(registers[i], pattern));
      end
    end
  endtask

  // Read every register and compare its field bits with the pattern
  task automatic check_registers(logic [15:0] registers [$], int pattern);
    logic        writable;
    logic [31:0] reset_value;
    logic [31:0] mask;
    foreach (registers[i]) begin
      register_info(registers[i], writable, reset_value, mask);
      ring_read(registers[i], pattern_value(registers[i], pattern), mask);
    end
  endtask

  // Wait until every given lane waits at a word with flag bit 2
  task automatic wait_holding(logic [LANES-1:0] lanes, string step);
    logic [63:0] start;

    // Wait one edge first, so that a release written just before has reached lane_holding.
    // The drivers see it only once this process waits, and the flag still shows the released word.
    clock_edge();
    start = cycle;
    while ((lane_holding & lanes) != lanes) begin
      clock_edge();
      if (cycle - start > STALL_CYCLES) begin
        fail($sformatf("%s: lanes %b never reached their held words (%b waiting)", step, lanes,
                       lane_holding));
        stop();
      end
    end
  endtask

  // Return the lanes whose stream has a word with flag bit 2
  function automatic logic [LANES-1:0] lanes_with_holds();
    logic [LANES-1:0] lanes;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[lane] = lane_hold_index[lane] >= 0;
    end
    return lanes;
  endfunction

  // Wait until ev_valid has been low for a while, so that no event found
  // earlier is still on its way to the port
  task automatic wait_port_idle();
    int          idle;
    logic [63:0] start;
    idle = 0;
    start = cycle;
    while (idle < PORT_IDLE_CYCLES) begin
      clock_edge();
      idle = ev_valid ? 0 : idle + 1;
      if (cycle - start > EVENT_WAIT_CYCLES) begin
        fail("event port never went idle");
        return;
      end
    end
  endtask

  // Disable a back-pressured lane and replace program B by program C
  // The disabled lane discards the rest of its words, and the program lane gets a disable of its
  // own. Both are then enabled again.
  task automatic run_disable_steps();
    logic [LANES-1:0] enable;
    logic [63:0]      start;
    int               dropped;

    if (lane_hold_index[DISABLE_LANE] < 0 || lane_hold_index[PROGRAM_LANE] < 0) begin
      fail("reset_core case lacks the held words of the disable steps");
      stop();
    end

    // Wait for back-pressure in the second half of the lane's first program
    start = cycle;
    while (lane_accepted[DISABLE_LANE] < lane_hold_index[DISABLE_LANE] / 2
           || !es_valid[DISABLE_LANE] || es_ready[DISABLE_LANE]) begin
      clock_edge();
      if (cycle - start > STALL_CYCLES) begin
        fail($sformatf("lane %0d never back-pressured in mid-traffic", DISABLE_LANE));
        break;
      end
    end
    enable = enabled_lanes & ~(LANES'(1) << DISABLE_LANE);
    $display("[%0t] reset_core: lane %0d disabled at word %0d of %0d, es_ready low", $realtime,
             DISABLE_LANE, lane_accepted[DISABLE_LANE], lane_hold_index[DISABLE_LANE]);
    ring_write(ADDRESS_LANE_ENABLE, 32'(enable));
    ready_check[DISABLE_LANE] = 1'b1;
    wait_port_idle();
    u_events.forbidden[DISABLE_LANE] = 1'b1;

    // Let the disabled lane take the rest of its words and program B end
    wait_holding((LANES'(1) << DISABLE_LANE) | (LANES'(1) << PROGRAM_LANE), "reset_core");
    start = cycle;
    while (!u_events.first_part_done(PROGRAM_LANE)) begin
      clock_edge();
      if (cycle - start > EVENT_WAIT_CYCLES) begin
        fail($sformatf("lane %0d: events of program B missing", PROGRAM_LANE));
        break;
      end
    end
    $display("[%0t] reset_core: lane %0d took its words while disabled, lane %0d disabled", $realtime,
             DISABLE_LANE, PROGRAM_LANE);
    enable &= ~(LANES'(1) << PROGRAM_LANE);
    ring_write(ADDRESS_LANE_ENABLE, 32'(enable));
    wait_port_idle();

    // Enable both lanes
    // The events that the disabled lane had not sent must never come.
    ready_check[DISABLE_LANE] = 1'b0;
    u_events.forbidden[DISABLE_LANE] = 1'b0;
    dropped = u_events.drop_first_part(DISABLE_LANE);
    $display("[%0t] reset_core: lanes %0d and %0d enabled again, %0d events of lane %0d discarded",
             $realtime, PROGRAM_LANE, DISABLE_LANE, dropped, DISABLE_LANE);
    ring_write(ADDRESS_LANE_ENABLE, 32'(enabled_lanes));
    lane_releases[PROGRAM_LANE] = 2;
    lane_releases[DISABLE_LANE] = 1;
  endtask

  // Assert rst_n in mid-traffic, access the ring during it, offer a word in
  // the first cycle after the release, then configure and stream again
  task automatic run_reset_core();
    logic [63:0] release_cycle;
    logic        writable;
    logic [31:0] reset_value;
    logic [31:0] mask;

    // Compare only the events after the release, since lane 0 sends program A before it
    u_events.compare = 1'b0;
    start_streams();
    wait_traffic(40);
    wait_holding(LANES'(1) << PROGRAM_LANE, "reset_core");
    $display("[%0t] reset_core: rst_n asserted at %0d of %0d words", $realtime, accepted_total,
             words_total);
    u_events.compare = 1'b0;
    stream_run = '0;
    stream_restart = 1'b1;
    #(4.3);
    rst_n = 1'b0;
    core_reset_check = 1'b1;
    u_events.in_reset = 1'b1;
    u_events.port_reset();
    clock_edge();
    stream_dummy = 1'b1;
    clock_edge();
    stream_dummy = 1'b0;

    // Access the ring while the core is in reset
    repeat (4) @(posedge ring_clk);
    ring_read(ADDRESS_LANE_ENABLE, 32'h0, 32'h0, 1'b0, 1'b1);
    ring_write(ADDRESS_LANE_ENABLE, 32'h0000_000F, 1'b0, 1'b1);
    ring_write(ADDRESS_LANE_BASE + OFFSET_MB_BITS_LIMIT, 32'h0000_0123, 1'b0, 1'b1);

    // Release and count two edges to the synchronized release
    // cycle holds the count of edges before the one just passed, as the monitors see it.
    clock_edge();
    #(6.9);
    rst_n = 1'b1;
    u_events.compare = 1'b1;
    clock_edge();
    clock_edge();
    core_reset_check = 1'b0;
    u_events.in_reset = 1'b0;
    u_events.port_reset();
    release_cycle = cycle - 1;
    stream_restart = 1'b0;

    // Check that the first word after the release is taken at once
    repeat (8) clock_edge();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_dummy_pending[lane]) begin
        fail($sformatf("lane %0d: word offered after rst_n not taken", lane));
      end else if (lane_dummy[lane] <= release_cycle || lane_dummy[lane] > release_cycle + 3) begin
        fail($sformatf("lane %0d: word after rst_n taken %0d cycles after the release", lane,
                       int'(lane_dummy[lane] - release_cycle)));
      end
    end
    $display("[%0t] reset_core: released, first words taken %0d cycles after the release", $realtime,
             int'(lane_dummy[0] - release_cycle));

    // Check that the reset cleared the registers and nothing was written
    ring_read(ADDRESS_LANE_ENABLE, 32'h0);
    ring_read(ADDRESS_LANE_BASE + OFFSET_MB_BITS_LIMIT, 32'd3200, 32'h0000_FFFF);
    foreach (config_address[i]) begin
      register_info(config_address[i], writable, reset_value, mask);
      ring_read(config_address[i], reset_value, mask);
    end

    configure();
    u_events.load({folder, "/expect.evt"});
    lane_releases[PROGRAM_LANE] = 1;
    start_streams();
    run_disable_steps();
    wait_traffic(100);
    $display("[%0t] all %0d words accepted, waiting for events", $realtime, words_total);
    wait_events();
  endtask

  // Probe the time base after rst_n alone
  // rst_n is released just after an even time-base value has been sent, so the next value
  // follows about 9 us later, and a lane is enabled at once. Its only access unit has a DTS
  // 2^32 - 1 ticks behind TIME_OFFSET, which is due while the lane's time is TIME_OFFSET alone
  // and not due once a time base of one tick or more is added. Any event fails the run.
  task automatic run_time_base_probe();
    longint   edges;
    longint   value;
    realtime  release_time;
    realtime  next_send;
    logic [15:0] base;

    wait_port_idle();
    $display("[%0t] reset_core: time-base probe, rst_n asserted", $realtime);
    stream_run = '0;
    #(4.3);
    rst_n = 1'b0;
    core_reset_check = 1'b1;
    u_events.in_reset = 1'b1;
    u_events.port_reset();

    // Hold the reset to 40 stc_clk cycles after the send of the next even value
    edges = longint'(($realtime - stc_release) / STC_PERIOD);
    value = (edges - BASE_SEND_LEAD) / 300 + 1;
    value += value % 2;
    release_time = stc_release + real'(300 * value + BASE_SEND_LEAD + 40) * STC_PERIOD;
    next_send = stc_release + real'(300 * (value + 1) + BASE_SEND_LEAD) * STC_PERIOD;
    while ($realtime < release_time) begin
      clock_edge();
    end
    rst_n = 1'b1;
    clock_edge();
    clock_edge();
    core_reset_check = 1'b0;
    u_events.in_reset = 1'b0;
    u_events.port_reset();
    $display("[%0t] reset_core: released after time-base value %0d, next value at %.1f ns", $realtime,
             value, next_send);

    // Enable the lane with its offset, then start its access unit
    repeat (4) @(posedge ring_clk);
    base = ADDRESS_LANE_BASE + 16'(16 * PROBE_LANE);
    ring_write(base + OFFSET_TIME_OFFSET_HIGH, 32'(PROBE_OFFSET[32]));
    ring_write(base + OFFSET_TIME_OFFSET_LOW, PROBE_OFFSET[31:0]);
    ring_write(ADDRESS_LANE_ENABLE, 32'(1) << PROBE_LANE);
    clock_edge();
    stream_dummy_dts_valid = 1'b1;
    stream_dummy_dts = PROBE_OFFSET + 33'h1_0000_0001;
    stream_dummy = 1'b1;
    clock_edge();
    stream_dummy = 1'b0;
    repeat (8) clock_edge();
    if (lane_dummy_pending[PROBE_LANE]) begin
      fail("time-base probe: access unit start not taken");
    end
    $display("[%0t] reset_core: access unit started, DTS %09h", $realtime, stream_dummy_dts);
    stream_dummy_dts_valid = 1'b0;

    // The start is checked for underflow within a few cycles, well before the next value
    if ($realtime + 100.0 * clk_period >= next_send) begin
      fail("time-base probe: the access unit started too close to the next time-base value");
    end
    repeat (QUIET_CYCLES) clock_edge();
  endtask

  // Interrupt ring writes with ring_rst_n at every phase in mid-traffic
  task automatic run_reset_ring();
    logic [15:0] address;
    logic [31:0] restore;
    int          phases;

    address = ADDRESS_LANE_BASE + OFFSET_BUFFER_SIZE;
    restore = 32'hFFFF_FFFF;
    foreach (config_address[i]) begin
      if (config_address[i] == address) begin
        restore = config_data[i];
      end
    end

    start_streams();
    wait_traffic(30);
    ring_write(address, 32'h7000_0000);
    phases = 7 + u_ring.longest_response + 3;
    $display("[%0t] reset_ring: %0d phases of a write to 0x%04h at %0d of %0d words", $realtime,
             phases, address, accepted_total, words_total);

    // Keep every value far above the bits a run can buffer
    for (int phase = 0; phase < phases; phase++) begin
      ring_write_with_reset(address, 32'h5A00_0000 | 32'(phase), 32'hA5A5_0000 | 32'(phase),
                              phase);
    end

    $display("[%0t] reset_ring: bytes across the release, then an access", $realtime);
    ring_packet(COMMAND_ACROSS_RELEASE);
    ring_read(ADDRESS_LANE_ENABLE, 32'(enabled_lanes));
    ring_write(address, restore);
    $display("[%0t] reset_ring: ring resets done at %0d of %0d words", $realtime, accepted_total,
             words_total);

    wait_traffic(100);
    wait_events();
  endtask

  // Read rearm.reg, the new time offset of each lane and the lanes that are
  // also re-armed right after the restart
  task automatic load_rearm(string path, output logic [32:0] offsets [LANES], output logic [LANES-1:0] lanes,
                            output logic [LANES-1:0] early);
    int          file;
    int          count;
    int          lane;
    int          at_restart;
    logic [32:0] offset;

    lanes = '0;
    early = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s missing", path));
      return;
    end
    if ($fscanf(file, "%d\n", count) != 1) begin
      count = 0;
    end
    for (int i = 0; i < count; i++) begin
      if ($fscanf(file, "%d %h %d\n", lane, offset, at_restart) != 3 || lane < 0 || lane >= LANES) begin
        fail($sformatf("%s: line %0d unreadable", path, i + 2));
        break;
      end
      offsets[lane] = offset;
      lanes[lane] = 1'b1;
      early[lane] = at_restart != 0;
    end
    $fclose(file);
  endtask

  // Reset the time base while every lane waits
  // Each enabled lane reports the restart once, then gives no buffer event until its TIME_OFFSET
  // is written again.
  task automatic run_reset_stc();
    logic [LANES-1:0] held;
    logic [LANES-1:0] rearm_lanes;
    logic [LANES-1:0] early_lanes;
    logic [32:0]      offsets [LANES];
    logic [15:0]      base;
    int               early_lane;
    int               waiting;
    logic [63:0]      start;
    realtime          restart_time;

    held = lanes_with_holds();
    if (held != enabled_lanes) begin
      fail($sformatf("reset_stc case holds lanes %b, enabled %b", held, enabled_lanes));
      stop();
    end
    load_rearm({folder, "/rearm.reg"}, offsets, rearm_lanes, early_lanes);
    if (rearm_lanes != held) begin
      fail($sformatf("rearm.reg gives lanes %b, %b expected", rearm_lanes, held));
    end
    early_lane = -1;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (early_lanes[lane]) begin
        early_lane = lane;
      end
    end
    if ($countones(early_lanes) > 1) begin
      fail($sformatf("rearm.reg re-arms lanes %b at the restart, one fits its window", early_lanes));
    end
    start_streams();
    wait_holding(held, "reset_stc");
    $display("[%0t] reset_stc: stc_rst_n asserted at %0d of %0d words", $realtime, accepted_total,
             words_total);
    @(posedge stc_clk);
    #(7.7);
    stc_rst_n = 1'b0;

    // Re-arm one lane just after the restart reaches the core. Its last byte must follow the
    // core's time_valid of the restart (the fourth stc_clk edge after the release, then three
    // clk edges), and the write must land before the restart value is sent again without its
    // flag 15 stc_clk cycles later, so that a restart taken more than once would suspend the
    // lane again.
    if (early_lane >= 0) begin
      early_address = ADDRESS_LANE_BASE + 16'(16 * early_lane + OFFSET_TIME_REARM);
      early_data = OFFSET_TIME_REARM == OFFSET_TIME_OFFSET_LOW ? offsets[early_lane][31:0]
                   : 32'(offsets[early_lane][32]);
      early_request = 1'b1;
    end
    repeat (5) @(posedge stc_clk);
    #(9.2);
    stc_rst_n = 1'b1;
    waiting = u_events.outstanding(SOURCE_BUFFER);
    for (int lane = 0; lane < LANES; lane++) begin
      if (enabled_lanes[lane]) begin
        u_events.add_first(SOURCE_BUFFER, lane, {1'b1, 3'(lane), CODE_TIME_BASE, 20'h0},
                           {1'b0, 13'h1FFF, 18'h0});
      end
    end
    repeat (4) @(posedge stc_clk);
    repeat (3) @(posedge clk);
    restart_time = $realtime;

    // Send access units that are due under the old offsets once the restart is seen
    start = cycle;
    while (u_events.outstanding(SOURCE_BUFFER) > waiting) begin
      clock_edge();
      if (cycle - start > EVENT_WAIT_CYCLES) begin
        fail("TIME_BASE events missing");
        break;
      end
    end
    if (early_lane >= 0) begin
      wait (early_written);
      if (u_ring.last_byte_time <= restart_time
          || u_ring.last_byte_time > restart_time + 15 * STC_PERIOD - 7 * RING_PERIOD) begin
        fail($sformatf("lane %0d re-armed at %0t, outside the window after the restart at %0t",
                       early_lane, u_ring.last_byte_time, restart_time));
      end
      $display("[%0t] reset_stc: lane %0d re-armed by a write whose last byte came %.1f ns after the restart",
               $realtime, early_lane, u_ring.last_byte_time - restart_time);
    end
    $display("[%0t] reset_stc: restart seen, access units due under the old offsets follow",
             $realtime);
    foreach (lane_releases[lane]) begin
      lane_releases[lane] = 1;
    end
    wait_holding(held, "reset_stc");
    repeat (QUIET_CYCLES) clock_edge();

    // Write each lane's offset again, the re-arming half last
    $display("[%0t] reset_stc: TIME_OFFSET written again", $realtime);
    for (int lane = 0; lane < LANES; lane++) begin
      if (rearm_lanes[lane]) begin
        base = ADDRESS_LANE_BASE + 16'(16 * lane);
        if (OFFSET_TIME_REARM == OFFSET_TIME_OFFSET_LOW) begin
          ring_write(base + OFFSET_TIME_OFFSET_HIGH, 32'(offsets[lane][32]));
          ring_write(base + OFFSET_TIME_OFFSET_LOW, offsets[lane][31:0]);
        end else begin
          ring_write(base + OFFSET_TIME_OFFSET_LOW, offsets[lane][31:0]);
          ring_write(base + OFFSET_TIME_OFFSET_HIGH, 32'(offsets[lane][32]));
        end
      end
    end
    foreach (lane_releases[lane]) begin
      lane_releases[lane] = 2;
    end
    wait_traffic(100);
    wait_events();
  endtask

  // Hold ev_ready low until the queue has overflowed, then drain it
  // The queue keeps the events found first, so each class must give the head of its expected
  // events, QUEUE_CAPACITY in all, and then one EVENTS_LOST event with the rest.
  task automatic run_overflow(string step);
    int events;
    int lost;
    int base;

    base = u_events.received;
    u_events.hold = 1'b1;
    start_streams();
    wait_traffic(100);
    repeat (DRAIN_WAIT_CYCLES) clock_edge();
    events = u_events.outstanding();
    if (u_events.received != base) begin
      fail($sformatf("%s: events taken while ev_ready was low", step));
    end
    if (events <= QUEUE_CAPACITY) begin
      fail($sformatf("%s: %0d events cannot overflow a queue of %0d", step, events, QUEUE_CAPACITY));
    end
    lost = events - QUEUE_CAPACITY;
    $display("[%0t] %s: %0d events found while ev_ready was low, %0d lost", $realtime, step,
             events, lost);
    ring_read(ADDRESS_QUEUE_LEVEL, QUEUE_SRAM_EVENTS);

    u_events.add(SOURCE_BLOCK, BLOCK_LANE, {1'b1, 3'(BLOCK_LANE), CODE_EVENTS_LOST, 20'h0},
                 {1'b0, 13'h1FFF, 18'(lost)});
    u_events.prefix_only = 1'b1;
    u_events.ready_percent = 50;
    u_events.hold = 1'b0;
    while (u_events.received - base < QUEUE_CAPACITY + 1) begin
      clock_edge();
      if (cycle - u_events.last_event_cycle > EVENT_WAIT_CYCLES && u_events.received > base) begin
        break;
      end
    end
    repeat (QUIET_CYCLES) clock_edge();

    if (u_events.received - base != QUEUE_CAPACITY + 1) begin
      fail($sformatf("%s: %0d events came out of a full queue, %0d expected", step,
                     u_events.received - base, QUEUE_CAPACITY + 1));
    end
    if (u_events.last_source != SOURCE_BLOCK) begin
      fail($sformatf("%s: EVENTS_LOST was not the last event", step));
    end
    if (u_events.outstanding(SOURCE_BLOCK) != 0) begin
      fail($sformatf("%s: EVENTS_LOST missing", step));
    end
    ring_read(ADDRESS_QUEUE_LEVEL, 32'h0);
  endtask

  // Wait until QUEUE_LEVEL reads a number of events
  task automatic wait_queue_level(int level, string step);
    logic [63:0] start;
    start = cycle;
    forever begin
      ring_read(ADDRESS_QUEUE_LEVEL, 32'h0, 32'h0);
      if (u_ring.read_data[8:0] == 9'(level)) begin
        return;
      end
      if (cycle - start > STALL_CYCLES) begin
        fail($sformatf("%s: QUEUE_LEVEL reads %0d, %0d expected", step, u_ring.read_data[8:0], level));
        stop();
      end
    end
  endtask

  // Assert rst_n between two clk edges, then start the case again on the emptied queue
  // ev_ready is high from the release until the next pass holds it, so that an event left from
  // before the reset is taken at once. Every lane is disabled until config.reg has been written
  // again, so any lane event in that time is an error, and any other is unexpected.
  task automatic reset_and_restart(string step);
    $display("[%0t] %s: rst_n asserted", $realtime, step);
    stream_run = '0;
    stream_restart = 1'b1;
    #(4.3);
    rst_n = 1'b0;
    u_events.hold = 1'b1;
    core_reset_check = 1'b1;
    u_events.in_reset = 1'b1;
    u_events.port_reset();
    u_events.load({folder, "/expect.evt"});
    u_events.forbidden = '1;
    repeat (4) clock_edge();
    #(6.9);
    rst_n = 1'b1;
    clock_edge();
    clock_edge();
    core_reset_check = 1'b0;
    u_events.in_reset = 1'b0;
    u_events.port_reset();
    u_events.hold = 1'b0;
    stream_restart = 1'b0;
    ring_read(ADDRESS_QUEUE_LEVEL, 32'h0, 32'h0000_01FF);
    configure();
    u_events.forbidden = '0;
  endtask

  // Reset the core while the queue fills and while it drains, at two sweeps of points
  // Each pass starts the lane with ev_ready low and asserts rst_n at its point. No event may come
  // after the release until the lane starts its stream again, and the events that the next pass
  // takes must be the head of expect.evt, with none from before the reset and none lost. The last
  // pass drains the queue to the end.
  task automatic run_reset_queue();
    int          events;
    int          words;
    int          base;
    logic [63:0] start;

    events = u_events.outstanding();
    if (events <= QUEUE_OUTSIDE_SRAM + QUEUE_RESET_FIRST_WORDS + QUEUE_RESET_POINTS
        || events > QUEUE_OUTSIDE_SRAM + QUEUE_SRAM_EVENTS) begin
      fail($sformatf("reset_queue: %0d events do not keep the SRAM reading at every reset point",
                     events));
      stop();
    end

    // Assert rst_n at consecutive cycles of the fill, counted from the first event at the port
    for (int point = 0; point < QUEUE_FILL_POINTS; point++) begin
      u_events.hold = 1'b1;
      start_streams();
      start = cycle;
      while (!ev_valid) begin
        clock_edge();
        if (cycle - start > EVENT_WAIT_CYCLES) begin
          fail($sformatf("reset_queue: fill point %0d: no event at the port", point));
          stop();
        end
      end
      repeat (point) clock_edge();
      reset_and_restart($sformatf("reset_queue: fill, %0d cycles after the first event", point));
    end

    for (int pass = 0; pass <= QUEUE_RESET_POINTS; pass++) begin

      // Fill the queue with the port stalled
      u_events.hold = 1'b1;
      start_streams();
      wait_traffic(100);
      wait_queue_level(events - QUEUE_OUTSIDE_SRAM, $sformatf("reset_queue: pass %0d", pass));
      if (pass == QUEUE_RESET_POINTS) begin
        break;
      end

      // Take some words, then assert rst_n between two of them
      words = QUEUE_RESET_FIRST_WORDS + pass;
      base = u_events.words_taken;
      start = cycle;
      u_events.hold = 1'b0;
      while (u_events.words_taken - base < words) begin
        clock_edge();
        if (cycle - start > EVENT_WAIT_CYCLES) begin
          fail($sformatf("reset_queue: pass %0d: %0d of %0d words taken", pass,
                         u_events.words_taken - base, words));
          stop();
        end
      end
      reset_and_restart($sformatf("reset_queue: pass %0d, %0d words taken", pass, words));
    end
    u_events.hold = 1'b0;
    $display("[%0t] reset_queue: last pass, queue drained to the end", $realtime);
    wait_events();
  endtask

  // Reset the core once the queue has overflowed, then let the emptied queue overflow again
  // The second EVENTS_LOST event must count only the events that were dropped after the reset.
  task automatic run_reset_overflow();
    u_events.hold = 1'b1;
    start_streams();
    wait_traffic(100);
    if (u_events.outstanding() <= QUEUE_CAPACITY) begin
      fail($sformatf("reset_overflow: %0d events cannot overflow a queue of %0d",
                     u_events.outstanding(), QUEUE_CAPACITY));
    end
    ring_read(ADDRESS_QUEUE_LEVEL, QUEUE_SRAM_EVENTS);
    reset_and_restart($sformatf("reset_overflow: every word taken, %0d events",
                                u_events.outstanding()));
    run_overflow("reset_overflow");
  endtask

  // Add up the errors of every part of the bench
  function automatic int error_count();
    int errors;
    errors = bench_errors + ring_errors + event_errors;
    for (int lane = 0; lane < LANES; lane++) begin
      errors += lane_errors[lane];
    end
    return errors;
  endfunction

  // Run one case from its resets to its own verdict
  task automatic run_case(int index);
    case_name = cases[index];
    case_open = 1'b1;
    case_start = cycle;
    case_errors_start = error_count();
    $display("[%0t] case %s starts, %0d of %0d", $realtime, case_name, index + 1, cases.size());
    power_up(index);
    if (case_name != "ring") begin
      configure();
    end

    case (case_name)
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_stc": run_reset_stc();
      "backpressure": run_overflow("backpressure");
      "reset_queue": run_reset_queue();
      "reset_overflow": run_reset_overflow();
      "switch": run_switch();
      "size", "size_window": run_size();
      default: run_streams();
    endcase
    check_counters();
    if (case_name == "reset_core") begin
      run_time_base_probe();
    end

    if (case_name == "workload") begin
      report_lane_mbps();
    end
    if (case_name == "latency") begin
      report_latency();
    end
    end_case();
  endtask

  // Check that every expected event came and give the case's verdict
  task automatic end_case();
    int errors;

    u_events.final_check();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_words[lane] != 0) begin
        $display("  lane %0d: %0d of %0d words", lane, lane_accepted[lane], lane_words[lane]);
      end
    end
    $display("  events: %0d received, %0d matched, %0d discarded; ring: %0d accesses",
             u_events.received, u_events.matched, u_events.discarded, u_ring.accesses);
    errors = error_count() - case_errors_start;
    case_errors.push_back(errors);
    case_open = 1'b0;
    if (errors == 0) begin
      $display("[%0t] case %s ends after %0d cycles: PASS", $realtime, case_name, cycle - case_start);
    end else begin
      $display("[%0t] case %s ends after %0d cycles: FAIL, %0d errors", $realtime, case_name,
               cycle - case_start, errors);
    end
  endtask

  // Print the verdict of every case and of the run, and stop
  // A case that a stop left unstarted counts as an error.
  task automatic finish_run();
    int errors;

    if (case_open) begin
      end_case();
    end
    errors = error_count();
    foreach (cases[i]) begin
      if (i >= case_errors.size()) begin
        $display("  case %s: not run", cases[i]);
        errors++;
      end else if (case_errors[i] == 0) begin
        $display("  case %s: PASS", cases[i]);
      end else begin
        $display("  case %s: FAIL, %0d errors", cases[i], case_errors[i]);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Run the cases named by +test one after another
  // The first case starts at POWER_UP_NS, when the ring master asserts ring_rst_n, so that the
  // three resets fall together.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    cases = case_names();
    $display("[%0t] vld_tb: run %s, clk %.3f ns", $realtime, test_name(), clk_period);
    #(POWER_UP_NS);
    if (cases.size() > 1 && $test$plusargs("case=")) begin
      fail("+case gives the folder of one case, and the run has several");
      stop();
    end
    foreach (cases[index]) begin
      run_case(index);
    end
    stop();
  end

endmodule
