// Testbench definitions

package vld_tb_pkg;

  localparam int LANES = 3;

  // event codes that the bench builds or classifies
  localparam logic [7:0] CODE_BUFFER_FIRST = 8'h20;
  localparam logic [7:0] CODE_TIME_BASE    = 8'h30;
  localparam logic [7:0] CODE_EVENTS_LOST  = 8'h31;

  // source classes of expect.evt
  localparam int SOURCE_LANE   = 0;
  localparam int SOURCE_BUFFER = 1;
  localparam int SOURCE_BLOCK  = 2;
  localparam int BLOCK_LANE    = 7;

  // Leave every reset released for a few cycles of its clock before the
  // power-up reset, so that each reset synchronizer's output falls and
  // the flops behind a stopped clock gate see it
  localparam realtime POWER_UP_NS = 120.0;

  // stream word flags
  localparam int FLAG_PROBE = 0;
  localparam int FLAG_DRAIN = 1;
  localparam int FLAG_HOLD = 2;
  localparam int FLAG_SYNC = 3;
  localparam int FLAG_PRELUDE = 4;

  // Offer a drain-flagged word 51 cycles after the previous acceptance, which
  // also paces a lane at one word every 51 cycles. A latency probe waits
  // longer, because a word can hold 32 codewords and stalls add to that.
  localparam int DRAIN_CYCLES = 50;
  localparam int PROBE_DRAIN_CYCLES = 200;

  // Cycles from a drained lane's probe acceptance to its first event word at the port
  localparam int PROBE_LATENCY_CYCLES = 8;

  // ring master commands
  typedef enum {
    COMMAND_WRITE,
    COMMAND_READ,
    COMMAND_FORWARD_REQUEST,
    COMMAND_FORWARD_RESPONSE,
    COMMAND_SHORT,
    COMMAND_WRITE_WITH_RESET,
    COMMAND_ACROSS_RELEASE,
    COMMAND_ASSERT_RESET,
    COMMAND_RELEASE_RESET
  } command_kind_t;

  class ring_command;
    command_kind_t kind;
    logic          write;
    logic [3:0]    hop;
    logic [15:0]   address;
    logic [31:0]   data;
    logic [31:0]   other_data;
    logic [31:0]   mask;
    logic          bad_address;
    logic          not_ready;
    logic [55:0]   packet;
    int            count;

    function new(command_kind_t kind, logic [15:0] address = '0, logic [31:0] data = '0);
      this.kind = kind;
      this.write = 1'b0;
      this.hop = '0;
      this.address = address;
      this.data = data;
      this.other_data = '0;
      this.mask = 32'hFFFF_FFFF;
      this.bad_address = 1'b0;
      this.not_ready = 1'b0;
      this.packet = '0;
      this.count = 0;
    endfunction
  endclass

  // case names of a run
  typedef string name_list_t[$];

  // Return the run's name from +test, one case or several joined by +
  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    return name;
  endfunction

  // Split the run's name into its cases, in their order
  function automatic name_list_t case_names();
    name_list_t names;
    string      name;
    int         first;

    name = test_name();
    first = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name.getc(i) == "+") begin
        names.push_back(name.substr(first, i - 1));
        first = i + 1;
      end
    end
    return names;
  endfunction

  // Return a case's folder, +case or the case's own folder
  function automatic string case_dir(string name);
    string dir;
    if (!$value$plusargs("case=%s", dir)) begin
      dir = {"tests/cases/", name};
    end
    return dir;
  endfunction

  // Classify an event by its code
  function automatic int source_of(logic [7:0] code);
    if (code == CODE_EVENTS_LOST) begin
      return SOURCE_BLOCK;
    end
    if (code >= CODE_BUFFER_FIRST && code <= CODE_TIME_BASE) begin
      return SOURCE_BUFFER;
    end
    return SOURCE_LANE;
  endfunction

  // Event pairs of one class, oldest first
  class event_fifo;
    logic [63:0] items [$];
  endclass

  // Expected event pairs in their classes S * 8 + L
  class expected_events;
    localparam int CLASSES = 24;

    event_fifo queues [CLASSES];
    int        remaining;
    int        taken [CLASSES];
    int        first_part [CLASSES];

    function new();
      foreach (queues[c]) begin
        queues[c] = new();
      end
      clear();
    endfunction

    // Forget every expected event
    function void clear();
      foreach (queues[c]) begin
        queues[c].items.delete();
        taken[c] = 0;
        first_part[c] = -1;
      end
      remaining = 0;
    endfunction

    // Read expect.evt and return a fault, or an empty string
    function string load(string path);
      int          file;
      int          count;
      int          fields;
      int          source;
      int          lane;
      logic [31:0] word0;
      logic [31:0] word1;

      clear();
      file = $fopen(path, "r");
      if (file == 0) begin
        return $sformatf("%s missing", path);
      end
      fields = $fscanf(file, "%d\n", count);
      if (fields != 1 || count < 0) begin
        $fclose(file);
        return $sformatf("%s: unreadable event count", path);
      end
      for (int i = 0; i < count; i++) begin
        fields = $fscanf(file, "%d %d %h %h\n", source, lane, word0, word1);
        if (fields != 4 || source < 0 || source > 3 || lane < 0 || lane > 7) begin
          $fclose(file);
          return $sformatf("%s: event %0d unreadable", path, i);
        end

        // Source 3 gives how many events of the lane's two classes come before its disable
        if (source == 3) begin
          first_part[SOURCE_LANE * 8 + lane] = int'(word0);
          first_part[SOURCE_BUFFER * 8 + lane] = int'(word1);
        end else begin
          add(source, lane, word0, word1);
        end
      end
      $fclose(file);
      return "";
    endfunction

    // Add one event at the end of its class
    function void add(int source, int lane, logic [31:0] word0, logic [31:0] word1);
      event_fifo fifo;
      fifo = queues[source * 8 + lane];
      fifo.items.push_back({word0, word1});
      remaining++;
    endfunction

    // Add one event at the head of its class
    function void add_first(int source, int lane, logic [31:0] word0, logic [31:0] word1);
      event_fifo fifo;
      fifo = queues[source * 8 + lane];
      fifo.items.push_front({word0, word1});
      remaining++;
    endfunction

    // Count the events still expected of one source, or of all with -1
    function int outstanding(int source);
      int total;
      if (source < 0) begin
        return remaining;
      end
      total = 0;
      for (int lane = 0; lane < 8; lane++) begin
        total += queues[source * 8 + lane].items.size();
      end
      return total;
    endfunction

    // Match an event with the head of its class and return a fault, or an
    // empty string
    function string take(logic [31:0] word0, logic [31:0] word1);
      int          source;
      int          lane;
      logic [63:0] head;
      event_fifo   fifo;

      source = source_of(word0[27:20]);
      lane = int'(word0[30:28]);
      fifo = queues[source * 8 + lane];
      if (fifo.items.size() == 0) begin
        return $sformatf("unexpected event %08h %08h (class %0d %0d)", word0, word1, source,
                         lane);
      end
      head = fifo.items[0];
      void'(fifo.items.pop_front());
      remaining--;
      taken[source * 8 + lane]++;
      if (head != {word0, word1}) begin
        return $sformatf("event %08h %08h, expected %08h %08h (class %0d %0d)", word0, word1,
                         head[63:32], head[31:0], source, lane);
      end
      return "";
    endfunction

    // Tell whether the lane has delivered every event before its disable
    function bit first_part_done(int lane);
      for (int source = SOURCE_LANE; source <= SOURCE_BUFFER; source++) begin
        if (taken[source * 8 + lane] < first_part[source * 8 + lane]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Forget the lane's events before its disable that have not come, and
    // return how many
    function int drop_first_part(int lane);
      int        dropped;
      int        c;
      event_fifo fifo;
      dropped = 0;
      for (int source = SOURCE_LANE; source <= SOURCE_BUFFER; source++) begin
        c = source * 8 + lane;

        // Pop through a handle, as take() does, because Verilator 5.046 empties the whole
        // queue on a pop_front() of queues[c].items in this array of 24 handles
        fifo = queues[c];
        while (taken[c] < first_part[c] && fifo.items.size() != 0) begin
          void'(fifo.items.pop_front());
          taken[c]++;
          remaining--;
          dropped++;
        end
      end
      return dropped;
    endfunction

    // Describe each class that still waits for events
    function string missing();
      string text;
      text = "";
      foreach (queues[c]) begin
        if (queues[c].items.size() != 0) begin
          text = {text, $sformatf(" class %0d %0d: %0d from %016h;", c / 8, c % 8,
                                  queues[c].items.size(), queues[c].items[0])};
        end
      end
      return text;
    endfunction
  endclass

endpackage
