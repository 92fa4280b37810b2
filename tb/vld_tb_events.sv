// Event port monitor

module vld_tb_events
  import vld_tb_pkg::*;
(
  input  logic             clk,
  input  logic [63:0]      cycle,
  input  logic             ev_valid,
  output logic             ev_ready,
  input  logic [31:0]      ev_data,
  input  logic [LANES-1:0] es_valid,
  input  logic [LANES-1:0] es_ready,
  input  logic [LANES-1:0] es_probe,
  output int               errors
);

  localparam int ERROR_LINES = 20;

  expected_events expected = new();

  // run controls, set by the top
  int   ready_percent;
  logic hold;
  logic compare;
  logic in_reset;
  logic watching;
  logic prefix_only;
  logic [LANES-1:0] forbidden;

  // word framing
  logic        have_first;
  logic [31:0] first_word;
  logic [63:0] first_seen;
  logic [63:0] visible_since;
  logic        pending;
  logic [31:0] pending_data;

  // counts
  int received;
  int words_taken;
  int discarded;
  int matched;
  int last_source;
  logic [63:0] last_event_cycle;

  // Latency probes by lane, with the cycle of each acceptance. Keep one
  // queue for each value of the 3-bit lane field, because Verilator 5.046
  // pops a copy of a queue in an array whose size is not a power of two.
  logic [63:0] probe_accept [8][$];
  int          probes_measured;
  int          latency_max;
  int          latency_min;

  initial begin
    ev_ready = 1'b0;
    watching = 1'b0;
    errors = 0;
    restart();
  end

  // Clear the run controls and counts for the next case, keeping the error count
  function automatic void restart();
    ready_percent = 100;
    hold = 1'b0;
    compare = 1'b1;
    in_reset = 1'b0;
    prefix_only = 1'b0;
    forbidden = '0;
    have_first = 1'b0;
    first_word = '0;
    first_seen = '0;
    visible_since = '0;
    pending = 1'b0;
    pending_data = '0;
    received = 0;
    words_taken = 0;
    discarded = 0;
    matched = 0;
    last_source = -1;
    last_event_cycle = '0;
    probes_measured = 0;
    latency_max = 0;
    latency_min = 0;
    port_reset();
    expected.clear();
  endfunction

  // Report one fault, printing only the first few
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LINES) begin
      $display("[%0t] ERROR events: %s", $realtime, text);
    end else if (errors == ERROR_LINES + 1) begin
      $display("[%0t] ERROR events: further faults not printed", $realtime);
    end
  endfunction

  // Read expect.evt
  task automatic load(string path);
    string fault;
    fault = expected.load(path);
    if (fault != "") begin
      fail(fault);
    end
    $display("[%0t] events: %0d expected from %s", $realtime, expected.remaining, path);
  endtask

  // Add one expected event at the end of its class
  function automatic void add(int source, int lane, logic [31:0] word0, logic [31:0] word1);
    expected.add(source, lane, word0, word1);
  endfunction

  // Add one expected event at the head of its class
  function automatic void add_first(int source, int lane, logic [31:0] word0, logic [31:0] word1);
    expected.add_first(source, lane, word0, word1);
  endfunction

  // Count the events still expected, optionally of one source only
  function automatic int outstanding(int source = -1);
    return expected.outstanding(source);
  endfunction

  // Tell whether a lane has delivered its events before its disable
  function automatic bit first_part_done(int lane);
    return expected.first_part_done(lane);
  endfunction

  // Forget a lane's events before its disable that have not come
  function automatic int drop_first_part(int lane);
    return expected.drop_first_part(lane);
  endfunction

  // Compare one received event with the head of its class
  function automatic void take_event(logic [31:0] word0, logic [31:0] word1, logic [63:0] seen);
    int    source;
    int    lane;
    string fault;

    received++;
    last_event_cycle = cycle;
    source = source_of(word0[27:20]);
    lane = int'(word0[30:28]);
    last_source = source;

    measure_latency(source, lane, seen);
    if (lane < LANES && forbidden[lane]) begin
      fail($sformatf("event %08h %08h of disabled lane %0d", word0, word1, lane));
    end

    if (!compare) begin
      discarded++;
      return;
    end
    fault = expected.take(word0, word1);
    if (fault != "") begin
      fail(fault);
      return;
    end
    matched++;
  endfunction

  // Pair a latency probe of the lane with its event's first visible cycle
  function automatic void measure_latency(int source, int lane, logic [63:0] seen);
    int latency;
    if (source != SOURCE_LANE || lane >= LANES || probe_accept[lane].size() == 0) begin
      return;
    end
    if (seen <= probe_accept[lane][0]) begin
      return;
    end
    latency = int'(seen - probe_accept[lane][0]) - 1;
    void'(probe_accept[lane].pop_front());
    probes_measured++;
    if (probes_measured == 1 || latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency > PROBE_LATENCY_CYCLES) begin
      fail($sformatf("lane %0d: event %0d cycles after its probe word, at most %0d allowed", lane,
                     latency, PROBE_LATENCY_CYCLES));
    end
  endfunction

  // Note accepted probe words
  // A probe whose event has not come by the next probe of its lane gave none.
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (watching && es_valid[lane] && es_ready[lane] && es_probe[lane]) begin
        if (probe_accept[lane].size() != 0) begin
          fail($sformatf("latency probe of lane %0d gave no event", lane));
          void'(probe_accept[lane].pop_front());
        end
        probe_accept[lane].push_back(cycle);
      end
    end
  end

  // Forget a half-taken event and the probes when the core is reset
  function automatic void port_reset();
    have_first = 1'b0;
    pending = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      probe_accept[lane].delete();
    end
  endfunction

  // Take event words, check framing and that a waiting word is held
  always @(posedge clk) begin
    if (in_reset || !watching) begin
      pending = 1'b0;
    end
    if (pending && (!ev_valid || ev_data != pending_data)) begin
      fail($sformatf("event word %08h withdrawn before its transfer", pending_data));
    end
    if (ev_valid && !pending) begin
      visible_since = cycle;
    end

    if (!watching) begin
      have_first = 1'b0;
    end else if (ev_valid && ev_ready) begin
      pending = 1'b0;
      words_taken++;
      if (ev_data[31]) begin
        if (have_first) begin
          fail($sformatf("first word %08h follows first word %08h", ev_data, first_word));
        end
        have_first = 1'b1;
        first_word = ev_data;
        first_seen = visible_since;
      end else if (!have_first) begin
        fail($sformatf("second word %08h without a first word", ev_data));
      end else begin
        have_first = 1'b0;
        take_event(first_word, ev_data, first_seen);
      end
    end else begin
      pending = ev_valid;
      pending_data = ev_data;
    end

    if (hold) begin
      ev_ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      ev_ready <= 1'b1;
    end else begin
      ev_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // Check that every expected event came
  // With prefix_only, the events that the queue dropped may stay.
  task automatic final_check();
    if (expected.remaining != 0 && !prefix_only) begin
      fail($sformatf("%0d expected events never came:%s", expected.remaining,
                     expected.missing()));
    end
    if (have_first) begin
      fail($sformatf("first word %08h without its second word", first_word));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (probe_accept[lane].size() != 0) begin
        fail($sformatf("latency probe of lane %0d gave no event", lane));
      end
    end
  endtask

endmodule
