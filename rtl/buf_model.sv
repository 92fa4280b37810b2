// Buffer models

module buf_model
  import vld_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        lane_enable,
  input  logic [LANES-1:0][32:0]  time_offset,
  input  logic [LANES-1:0]        time_offset_written,
  input  logic [LANES-1:0][31:0]  buffer_size,
  input  logic [LANES-1:0]        buffer_size_written,

  input  logic [LANES-1:0]        bm_valid,
  input  logic [LANES-1:0][5:0]   bm_bits,
  input  logic [LANES-1:0]        bm_au_start,
  input  logic [LANES-1:0][32:0]  bm_au_dts,

  input  logic                    time_valid,
  input  logic [32:0]             time_base,
  input  logic                    time_restart,

  output logic                    event_valid,
  input  logic                    event_ready,
  output logic [2:0]              event_lane,
  output logic [7:0]              event_code,
  output logic [17:0]             event_detail
);

  // Ring slice of each lane, one word for every pending access unit after the head
  localparam int POSITION_BITS = (LANES <= 4) ? 6 : 5;
  localparam int POINTER_BITS = POSITION_BITS + 1;

  // Ring entry with the DTS step from the access unit before and that unit's bytes
  localparam int STEP_BITS = 13;
  localparam int SIZE_BITS = 19;

  // Starts waiting for the engine, and starts folded into the newest of them
  localparam int DEPTH = 2;
  localparam int EXTRA_BITS = 6;
  localparam logic [EXTRA_BITS-1:0] EXTRA_MAX = '1;

  // Bytes since the lane was enabled, modulo 2^31
  localparam int TOTAL_BITS = 31;

  // Event bits, in the order in which they leave
  localparam int EVENT_BITS = 5;
  localparam int BIT_TIME_BASE = 0;
  localparam int BIT_ORDER = 1;
  localparam int BIT_UNDERFLOW = 2;
  localparam int BIT_OVERFLOW = 3;
  localparam int BIT_BEYOND = 4;

  // Service steps, one-hot
  // The adder's operands are registered, so each step loads the operands of the step after it.
  localparam int STEPS = 9;
  localparam int STEP_TIME = 0;
  localparam int STEP_LANE_TIME = 1;
  localparam int STEP_HEAD_DUE = 2;
  localparam int STEP_TAIL_DUE = 3;
  localparam int STEP_NEXT_COUNT = 4;
  localparam int STEP_NEXT_DTS = 5;
  localparam int STEP_FULLNESS = 6;
  localparam int STEP_COMPARE = 7;
  localparam int STEP_COMMIT = 8;
  localparam int SETTLE = STEPS * (LANES + 1);
  localparam int SETTLE_BITS = $clog2(SETTLE + 1);

  logic gated_clk;

  // Service position
  logic [STEPS-1:0] step;
  logic [STEPS-1:1] step_later;
  logic             step_first_n;
  logic [2:0]       lane;
  logic [LANES-1:0] lane_hot;
  logic [LANES-1:1] lane_later;
  logic             lane_active;

  // Keep the first step bit inverted and the first lane bit implied, so that the sequencer
  // resets to zero
  assign step = {step_later, !step_first_n};
  assign lane_hot = {lane_later, ~|lane_later};
  assign lane_active = |(lane_enable & lane_hot);

  logic restart;

  assign restart = time_valid && time_restart;

  // Per-lane state
  logic [LANES-1:0][TOTAL_BITS-1:0]   total;
  logic [LANES-1:0][17:0]             index;
  logic [LANES-1:0][32:0]             last_dts;
  logic [LANES-1:0][32:0]             tail_dts;
  logic [LANES-1:0][TOTAL_BITS-1:0]   tail_count;
  logic [LANES-1:0]                   has_previous;
  logic [LANES-1:0]                   suspended;
  logic [LANES-1:0]                   stored;
  logic [LANES-1:0][32:0]             head_dts;
  logic [LANES-1:0][TOTAL_BITS-1:0]   head_count;
  logic [LANES-1:0][POINTER_BITS-1:0] head_pointer;
  logic [LANES-1:0][POINTER_BITS-1:0] tail_pointer;
  logic [LANES-1:0]                   tail_underflow;
  logic [LANES-1:0]                   overflowing;
  logic [LANES-1:0]                   time_base_waiting;

  // Start queues, as seen by the engine
  logic [LANES-1:0]                 queue_busy;
  logic [LANES-1:0][32:0]           queue_dts;
  logic [LANES-1:0][TOTAL_BITS-1:0] queue_total;
  logic [LANES-1:0]                 queue_blind;
  logic [LANES-1:0]                 queue_stepped;
  logic [LANES-1:0][EXTRA_BITS-1:0] queue_extra;

  // Engine that checks each start and appends it to the ring
  logic                  engine_busy;
  logic                  engine_second;
  logic [LANES-1:0]      engine_hot;
  logic                  engine_done;
  logic                  engine_load;
  logic [LANES-1:0]      engine_pop;
  logic                  engine_blind_now;
  logic                  engine_store;
  logic                  engine_restart;
  logic                  engine_beyond;
  logic                  engine_keep_tail;
  logic [31:0]           engine_entry;
  logic [EVENT_BITS-1:0] engine_events;
  logic [17:0]           engine_index;
  logic [32:0]           engine_work_dts;
  logic [TOTAL_BITS-1:0] engine_work_total;
  logic [EXTRA_BITS-1:0] engine_work_extra;
  logic                  engine_work_blind;
  logic                  engine_work_stepped;
  logic                  engine_late;
  logic                  engine_over;
  logic                  engine_over_held;
  logic                  engine_over_late;
  logic                  engine_size_stale;
  logic [EVENT_BITS-1:0] before_events;
  logic                  engine_waiting;

  // Check of a written BUFFER_SIZE against the fullness, in the cycle after the write
  logic [LANES-1:0]      size_check;
  logic [LANES-1:0]      check_hot;
  logic                  check_busy;
  logic                  size_holds;

  // Service results
  logic                  head_due;
  logic                  too_full;
  logic                  size_stale;
  logic                  touched;
  logic                  service_void;
  logic [32:0]           next_dts;
  logic [TOTAL_BITS-1:0] next_count;
  logic [EVENT_BITS-1:0] events_found;
  logic                  commit;
  logic                  commit_kept;
  logic                  commit_load;
  logic                  engine_here_now;
  logic                  service_clean;
  logic                  found_any;
  logic                  found_underflow;
  logic                  found_overflow;
  logic [EVENT_BITS-1:0] found_now;
  logic                  service_stored;

  // Output register of events
  // The events of the access unit before a start, with their own index, leave ahead of the
  // start's events.
  logic [EVENT_BITS-1:0] output_events;
  logic                  output_late;
  logic                  output_over;
  logic [2:0]            output_lane;
  logic [17:0]           output_index;
  logic [17:0]           output_before_index;
  logic                  output_free;
  logic                  output_single;
  logic                  output_open;
  logic                  engine_take;

  logic [EVENT_BITS+1:0] output_all;

  assign output_all = {output_events, output_late, output_over};
  assign output_free = output_all == '0;
  assign output_single = !output_free && (output_all & (output_all - 1'b1)) == '0;

  // Let the engine load while the last event leaves, so that a start with two events costs no
  // more engine cycles than one with a single event
  assign output_open = output_free || (output_single && event_ready);
  assign engine_take = engine_load && output_open;
  assign commit = step[STEP_COMMIT] && lane_active;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic                       word;
    logic                       start;
    logic [2:0]                 word_bytes;
    logic                       clear;
    logic [$clog2(DEPTH+1)-1:0] count;
    logic                       read_pointer;
    logic                       write_pointer;
    logic                       push;
    logic                       fold;
    logic                       pop;
    logic [DEPTH-1:0]           slot_blind;
    logic [DEPTH-1:0]           slot_stepped;
    logic [DEPTH-1:0][EXTRA_BITS-1:0] slot_extra;
    logic [DEPTH-1:0][32:0]           slot_dts;
    logic [DEPTH-1:0][TOTAL_BITS-1:0] slot_total;
    logic                       finish;
    logic                       ring_store;
    logic                       ring_restart;
    logic                       head_leaves;

    assign clear = !lane_enable[n] || restart;
    assign word = bm_valid[n] && !clear;
    assign start = word && bm_au_start[n];
    assign word_bytes = bm_bits[n][5:3];
    assign pop = engine_pop[n];
    assign finish = engine_done && engine_hot[n] && lane_enable[n];
    assign ring_store = finish && engine_store && !engine_blind_now;
    assign ring_restart = finish && engine_restart && !engine_blind_now;
    assign head_leaves = commit_kept && lane_hot[n] && head_due;
    assign push = start && (count != DEPTH[$bits(count)-1:0] || pop);
    assign fold = start && !push;

    // Count the bytes of every word
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        total[n] <= '0;
      end else if (!lane_enable[n]) begin
        total[n] <= '0;
      end else if (word) begin
        total[n] <= total[n] + TOTAL_BITS'(word_bytes);
      end
    end

    // Queue each start with its DTS and the byte count before its first word
    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
      logic                  slot_clk;
      logic [32:0]           dts;
      logic [TOTAL_BITS-1:0] bytes_before;

      // Hold the DTS and count behind a gate, because they load only at a start
      clk_gate u_slot_gate (
        .clk         (gated_clk),
        .enable      (push && write_pointer == 1'(k)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        dts <= bm_au_dts[n];
        bytes_before <= total[n];
      end

      assign slot_dts[k] = dts;
      assign slot_total[k] = bytes_before;

      // Mark queued starts blind while the lane is suspended or when a restart finds them
      // waiting, mark those that see the time step, and count starts folded into the newest
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_blind[k] <= 1'b0;
          slot_stepped[k] <= 1'b0;
          slot_extra[k] <= '0;
        end else if (push && write_pointer == 1'(k)) begin
          slot_blind[k] <= suspended[n];
          slot_stepped[k] <= 1'b0;
          slot_extra[k] <= '0;
        end else begin
          if (restart) begin
            slot_blind[k] <= 1'b1;
          end
          if (time_valid) begin
            slot_stepped[k] <= 1'b1;
          end
          if (fold && write_pointer != 1'(k) && slot_extra[k] != EXTRA_MAX) begin
            slot_extra[k] <= slot_extra[k] + 1'b1;
          end
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        read_pointer <= 1'b0;
        write_pointer <= 1'b0;
      end else if (!lane_enable[n]) begin
        count <= '0;
        read_pointer <= 1'b0;
        write_pointer <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= !write_pointer;
        end
        if (pop) begin
          read_pointer <= !read_pointer;
        end
        if (push && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !push) begin
          count <= count - 1'b1;
        end
      end
    end

    assign queue_busy[n] = count != '0;
    assign queue_dts[n] = slot_dts[read_pointer];
    assign queue_total[n] = slot_total[read_pointer];
    assign queue_blind[n] = slot_blind[read_pointer];
    assign queue_stepped[n] = slot_stepped[read_pointer];
    assign queue_extra[n] = slot_extra[read_pointer];

    // Keep the newest DTS, and the tail's DTS and byte count, behind their own gate
    // The tail is loaded at blind starts too, which is harmless because the first start after
    // the suspension makes a new head and loads it again. A tail that steps back in DTS keeps
    // the DTS before it, so that the access unit leaves in ring order.
    logic                  newest_clk;
    logic [32:0]           newest_dts;
    logic [32:0]           newest_tail_dts;
    logic [TOTAL_BITS-1:0] newest_count;

    clk_gate u_dts_gate (
      .clk         (gated_clk),
      .enable      (finish),
      .test_enable (scan_en),
      .gated_clk   (newest_clk)
    );

    always_ff @(posedge newest_clk) begin
      newest_dts <= engine_work_dts;
      newest_count <= engine_work_total;
      if (!engine_keep_tail) begin
        newest_tail_dts <= engine_work_dts;
      end
    end

    assign last_dts[n] = newest_dts;
    assign tail_dts[n] = newest_tail_dts;
    assign tail_count[n] = newest_count;

    // Keep the head's DTS and byte count behind a gate
    logic                  head_clk;
    logic [32:0]           head_dts_held;
    logic [TOTAL_BITS-1:0] head_count_held;

    clk_gate u_head_gate (
      .clk         (gated_clk),
      .enable      (ring_restart || head_leaves),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (ring_restart) begin
        head_dts_held <= engine_work_dts;
        head_count_held <= engine_work_total;
      end else begin
        head_dts_held <= next_dts;
        head_count_held <= next_count;
      end
    end

    assign head_dts[n] = head_dts_held;
    assign head_count[n] = head_count_held;

    // Count the access units
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        index[n] <= '0;
      end else if (!lane_enable[n]) begin
        index[n] <= '0;
      end else if (finish) begin
        index[n] <= engine_index;
      end
    end

    // Keep the ring pointers and the flags
    // The engine appends at the tail or restarts the ring, and the service removes the head. A
    // service that the engine touched for its lane commits nothing, so the two never meet.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        has_previous[n] <= 1'b0;
      end else if (!lane_enable[n]) begin
        has_previous[n] <= 1'b0;
      end else if (finish) begin
        has_previous[n] <= 1'b1;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        suspended[n] <= 1'b0;
        stored[n] <= 1'b0;
        head_pointer[n] <= '0;
        tail_pointer[n] <= '0;
        tail_underflow[n] <= 1'b0;
        overflowing[n] <= 1'b0;
      end else if (!lane_enable[n]) begin
        suspended[n] <= 1'b0;
        stored[n] <= 1'b0;
        head_pointer[n] <= '0;
        tail_pointer[n] <= '0;
        tail_underflow[n] <= 1'b0;
        overflowing[n] <= 1'b0;
      end else if (restart) begin
        suspended[n] <= 1'b1;
        stored[n] <= 1'b0;
        head_pointer[n] <= '0;
        tail_pointer[n] <= '0;
        tail_underflow[n] <= 1'b0;
        overflowing[n] <= 1'b0;
      end else begin
        if (time_offset_written[n]) begin
          suspended[n] <= 1'b0;
        end
        if (ring_store) begin
          tail_pointer[n] <= tail_pointer[n] + 1'b1;
          tail_underflow[n] <= engine_events[BIT_UNDERFLOW];
        end
        if (finish && !engine_blind_now && !engine_over && !engine_size_stale) begin
          overflowing[n] <= 1'b0;
        end
        if (engine_take && before_events[BIT_OVERFLOW] && engine_hot[n]) begin
          overflowing[n] <= 1'b1;
        end
        if (ring_restart) begin
          stored[n] <= 1'b1;
          head_pointer[n] <= tail_pointer[n];
          tail_underflow[n] <= engine_events[BIT_UNDERFLOW];
          overflowing[n] <= 1'b0;
        end
        if (head_leaves) begin
          head_pointer[n] <= head_pointer[n] + 1'b1;
        end
        if (commit_kept && lane_hot[n] && found_underflow) begin
          tail_underflow[n] <= 1'b1;
        end
        if (commit_kept && lane_hot[n] && found_overflow) begin
          overflowing[n] <= 1'b1;
        end else if (commit_kept && lane_hot[n] && !too_full && !size_stale) begin
          overflowing[n] <= 1'b0;
        end

        // Clear the flag when a written size holds the fullness
        if (check_hot[n] && size_holds) begin
          overflowing[n] <= 1'b0;
        end
      end
    end

    // Keep TIME_BASE until the lane's next service or start takes it to the output register
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        time_base_waiting[n] <= 1'b0;
      end else if (!lane_enable[n]) begin
        time_base_waiting[n] <= 1'b0;
      end else if (restart) begin
        time_base_waiting[n] <= 1'b1;
      end else if ((commit_load && lane_hot[n]) || (engine_take && engine_hot[n])) begin
        time_base_waiting[n] <= 1'b0;
      end
    end
  end

  // Keep the clock while anything is pending, then for one more round of services
  logic [LANES-1:0]       enable_seen;
  logic [SETTLE_BITS-1:0] settle;
  logic                   head_removed;
  logic                   activity;

  assign activity = (|bm_valid) | time_valid | (enable_seen != lane_enable) | (|time_base_waiting)
                    | !output_free | head_removed | (|queue_busy) | engine_busy
                    | (|time_offset_written) | (|buffer_size_written) | (|size_check);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= '0;
      settle <= '0;
    end else begin
      enable_seen <= lane_enable;
      if (activity) begin
        settle <= SETTLE_BITS'(SETTLE);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  clk_gate u_clock_gate (
    .clk         (clk),
    .enable      (activity | (settle != '0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Step through the lanes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_later <= '0;
      step_first_n <= 1'b0;
      lane <= 3'd0;
      lane_later <= '0;
    end else if (step[STEP_COMMIT]) begin
      step_later <= '0;
      step_first_n <= 1'b0;
      lane <= (lane == 3'(LANES - 1)) ? 3'd0 : lane + 3'd1;
      lane_later <= lane_hot[LANES-2:0];
    end else begin
      step_later <= step[STEPS-2:0];
      step_first_n <= 1'b1;
    end
  end

  // Values of the lane in service
  logic [32:0]              lane_offset;
  logic [31:0]              lane_size;
  logic [TOTAL_BITS-1:0]    lane_total;
  logic [32:0]              lane_head_dts;
  logic [TOTAL_BITS-1:0]    lane_head_count;
  logic [32:0]              lane_last_dts;
  logic [POINTER_BITS-1:0]  lane_head_pointer;
  logic [POINTER_BITS-1:0]  lane_tail_pointer;
  logic                     lane_stored;
  logic                     lane_overflowing;
  logic                     lane_size_written;
  logic                     lane_tail_underflow;
  logic                     lane_queue_busy;
  logic [TOTAL_BITS-1:0]    lane_queue_total;
  logic                     lane_pending_engine;
  logic                     lane_waiting;
  logic [17:0]              lane_index;
  logic                     lane_entries;
  logic                     output_enabled;

  // Select the lane with a one-hot register, so that the wide selects are one AND-OR level
  always_comb begin
    lane_offset = '0;
    lane_size = '0;
    lane_total = '0;
    lane_head_dts = '0;
    lane_head_count = '0;
    lane_last_dts = '0;
    lane_head_pointer = '0;
    lane_tail_pointer = '0;
    lane_stored = 1'b0;
    lane_overflowing = 1'b0;
    lane_size_written = 1'b0;
    lane_tail_underflow = 1'b0;
    lane_queue_busy = 1'b0;
    lane_queue_total = '0;
    lane_pending_engine = 1'b0;
    lane_waiting = 1'b0;
    lane_index = '0;
    output_enabled = lane_enable[0];
    for (int n = 0; n < LANES; n++) begin
      lane_offset = lane_offset | (time_offset[n] & {33{lane_hot[n]}});
      lane_size = lane_size | (buffer_size[n] & {32{lane_hot[n]}});
      lane_total = lane_total | (total[n] & {TOTAL_BITS{lane_hot[n]}});
      lane_head_dts = lane_head_dts | (head_dts[n] & {33{lane_hot[n]}});
      lane_head_count = lane_head_count | (head_count[n] & {TOTAL_BITS{lane_hot[n]}});
      lane_last_dts = lane_last_dts | (last_dts[n] & {33{lane_hot[n]}});
      lane_head_pointer = lane_head_pointer | (head_pointer[n] & {POINTER_BITS{lane_hot[n]}});
      lane_tail_pointer = lane_tail_pointer | (tail_pointer[n] & {POINTER_BITS{lane_hot[n]}});
      lane_stored = lane_stored | (stored[n] & lane_hot[n]);
      lane_overflowing = lane_overflowing | (overflowing[n] & lane_hot[n]);
      lane_size_written = lane_size_written | (buffer_size_written[n] & lane_hot[n]);
      lane_tail_underflow = lane_tail_underflow | (tail_underflow[n] & lane_hot[n]);
      lane_queue_busy = lane_queue_busy | (queue_busy[n] & lane_hot[n]);
      lane_pending_engine = lane_pending_engine | (engine_busy & engine_hot[n] & lane_hot[n]);
      lane_queue_total = lane_queue_total | (queue_total[n] & {TOTAL_BITS{lane_hot[n]}});
      lane_waiting = lane_waiting | (time_base_waiting[n] & lane_hot[n]);
      lane_index = lane_index | (index[n] & {18{lane_hot[n]}});
      if (output_lane == 3'(n)) begin
        output_enabled = lane_enable[n];
      end
    end
  end

  assign lane_entries = lane_head_pointer != lane_tail_pointer;

  // Working registers of the service
  logic [31:0]           read_data;
  logic [32:0]           lane_time;
  logic [17:0]           service_index;

  // Share one adder between the steps
  // Operands are loaded one step ahead, with the subtrahend already inverted.
  logic [32:0]           operand_x;
  logic [32:0]           operand_y;
  logic                  carry_in;
  logic [32:0]           next_x;
  logic [32:0]           next_y;
  logic                  next_subtract;
  logic [33:0]           sum;
  logic [TOTAL_BITS-1:0] count_total;
  logic [TOTAL_BITS-1:0] left_count;
  logic                  sum_due;

  assign count_total = lane_pending_engine ? engine_work_total
                     : lane_queue_busy ? lane_queue_total : lane_total;
  assign left_count = head_due ? next_count : lane_head_count;

  always_comb begin
    next_x = ({33{step[STEP_TIME]}} & time_base)
           | ({33{step[STEP_LANE_TIME]}} & sum[32:0])
           | ({33{step[STEP_HEAD_DUE]}} & lane_time)
           | ({33{step[STEP_TAIL_DUE]}} & {2'b00, lane_head_count})
           | ({33{step[STEP_NEXT_COUNT]}} & lane_head_dts)
           | ({33{step[STEP_NEXT_DTS]}} & {2'b00, count_total})
           | ({33{step[STEP_FULLNESS]}} & {4'b0000, lane_size[31:3]});
    next_y = ({33{step[STEP_TIME]}} & lane_offset)
           | ({33{step[STEP_LANE_TIME]}} & lane_head_dts)
           | ({33{step[STEP_HEAD_DUE]}} & lane_last_dts)
           | ({33{step[STEP_TAIL_DUE]}} & 33'(read_data[SIZE_BITS-1:0]))
           | ({33{step[STEP_NEXT_COUNT]}} & 33'(read_data[31:SIZE_BITS]))
           | ({33{step[STEP_NEXT_DTS]}} & {2'b00, left_count})
           | ({33{step[STEP_FULLNESS]}} & {2'b00, sum[TOTAL_BITS-1:0]});
    next_subtract = step[STEP_LANE_TIME] | step[STEP_HEAD_DUE] | step[STEP_NEXT_DTS] | step[STEP_FULLNESS];
  end

  always_ff @(posedge gated_clk) begin
    operand_x <= next_x;
    operand_y <= next_y ^ {33{next_subtract}};
    carry_in <= next_subtract;
  end

  assign sum = {1'b0, operand_x} + {1'b0, operand_y} + 34'(carry_in);

  // A DTS is due when bit 32 of the lane's time minus the DTS is clear
  assign sum_due = !sum[32];

  // Run the steps
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_time <= '0;
      next_dts <= '0;
      next_count <= '0;
      service_stored <= 1'b0;
      head_due <= 1'b0;
      too_full <= 1'b0;
      size_stale <= 1'b0;
      touched <= 1'b0;
      service_void <= 1'b0;
      service_index <= '0;
      events_found <= '0;
    end else begin
      if (step[STEP_TIME]) begin
        service_stored <= lane_stored;
        touched <= engine_here_now;
        service_void <= restart;
        events_found <= '0;
      end else begin
        if (engine_here_now) begin
          touched <= 1'b1;
        end
        if (restart || !lane_active) begin
          service_void <= 1'b1;
        end
      end

      if (step[STEP_LANE_TIME]) begin
        lane_time <= sum[32:0];
      end

      // Check the head, which can leave only when a later access unit is in the ring
      if (step[STEP_HEAD_DUE]) begin
        head_due <= service_stored && lane_entries && sum_due;
      end

      // Report an underflow of the newest access unit
      if (step[STEP_TAIL_DUE]) begin
        events_found[BIT_UNDERFLOW] <= service_stored && sum_due && !lane_tail_underflow;
      end

      // Form the next head from the entry, and take the index that belongs to the counted bytes
      if (step[STEP_NEXT_COUNT]) begin
        next_count <= sum[TOTAL_BITS-1:0];
      end
      if (step[STEP_NEXT_DTS]) begin
        next_dts <= sum[32:0];
        service_index <= lane_index;
      end

      // Compare the fullness with the buffer size
      if (step[STEP_COMPARE]) begin
        too_full <= service_stored && sum[32];
        events_found[BIT_OVERFLOW] <= service_stored && sum[32];
      end

      // Mark the compare stale when the lane's size is written after the fullness step loaded it
      // A write in these two cycles takes effect before the commit, so the commit must neither
      // report nor change the overflow flag on the old size. The next service judges the new one.
      if (step[STEP_FULLNESS]) begin
        size_stale <= lane_size_written;
      end
      if (step[STEP_COMPARE] && lane_size_written) begin
        size_stale <= 1'b1;
      end
    end
  end

  assign head_removed = commit_kept && head_due;

  assign commit_load = commit && !service_void && output_free && !engine_load;

  // Commit a service only when its events can leave at once
  // Events that waited would leave after those of a start that the engine finishes meanwhile,
  // so such a service repeats its work at the next service instead.
  assign service_clean = commit && !service_void && !touched && !lane_pending_engine;
  assign commit_kept = service_clean && (!found_any || commit_load);

  // Drop the service's findings when a start of the same lane has overtaken them
  assign engine_here_now = engine_done && |(engine_hot & lane_hot);
  assign found_any = (events_found[BIT_UNDERFLOW] && !lane_queue_busy)
                     || (events_found[BIT_OVERFLOW] && !lane_overflowing && !size_stale);
  assign found_underflow = commit_kept && events_found[BIT_UNDERFLOW] && !lane_queue_busy;
  assign found_overflow = commit_kept && events_found[BIT_OVERFLOW] && !lane_overflowing && !size_stale;

  always_comb begin
    found_now = '0;
    found_now[BIT_UNDERFLOW] = found_underflow;
    found_now[BIT_OVERFLOW] = found_overflow;
  end

  // Compare the fullness with a newly written BUFFER_SIZE
  // A write that raises the size to the fullness or above must clear the overflow flag at once,
  // since the next word can pass the new size before the lane's next service. The check uses the
  // bytes from the head's first word on, which at worst still counts a head that is due and not
  // yet removed, and it holds trivially while the lane holds no access unit. The check borrows
  // the engine's boundary subtractors in the cycle after the write. A start whose first cycle
  // meets a check compares in its second cycle, when its operands are still the same.
  logic [TOTAL_BITS-1:0] check_total;
  logic                  check_stored;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      size_check <= '0;
    end else begin
      size_check <= ((size_check & ~check_hot) | buffer_size_written) & lane_enable;
    end
  end

  // Check one lane a cycle, and wait while the engine makes up its compare
  // Only writes in consecutive cycles can leave more than one lane waiting.
  always_comb begin
    check_hot = '0;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (size_check[n] && !engine_over_late) begin
        check_hot = '0;
        check_hot[n] = 1'b1;
      end
    end
  end

  assign check_busy = |check_hot;

  always_comb begin
    check_total = '0;
    check_stored = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      check_total = check_total | (total[n] & {TOTAL_BITS{check_hot[n]}});
      check_stored = check_stored | (stored[n] & check_hot[n]);
    end
  end

  // Engine selects
  // The head count and size go to the boundary subtractors, which a size check can take.
  logic [LANES-1:0]        boundary_hot;
  logic [32:0]             engine_offset;
  logic [32:0]             engine_last_dts;
  logic [32:0]             engine_tail_dts;
  logic [TOTAL_BITS-1:0]   engine_tail_count;
  logic [TOTAL_BITS-1:0]   engine_head_count;
  logic [28:0]             engine_size;
  logic                    engine_overflowing;
  logic                    engine_tail_underflow;
  logic [POINTER_BITS-1:0] engine_head_pointer;
  logic [POINTER_BITS-1:0] engine_tail_pointer;
  logic                    engine_stored;
  logic                    engine_previous;
  logic [17:0]             engine_lane_index;
  logic                    engine_enabled;
  logic [2:0]              engine_lane;

  assign boundary_hot = check_busy ? check_hot : engine_hot;

  always_comb begin
    engine_offset = '0;
    engine_last_dts = '0;
    engine_tail_dts = '0;
    engine_tail_count = '0;
    engine_head_count = '0;
    engine_size = '0;
    engine_overflowing = 1'b0;
    engine_waiting = 1'b0;
    engine_tail_underflow = 1'b0;
    engine_head_pointer = '0;
    engine_tail_pointer = '0;
    engine_stored = 1'b0;
    engine_previous = 1'b0;
    engine_lane_index = '0;
    engine_enabled = 1'b0;
    engine_lane = '0;
    for (int n = 0; n < LANES; n++) begin
      engine_offset = engine_offset | (time_offset[n] & {33{engine_hot[n]}});
      engine_last_dts = engine_last_dts | (last_dts[n] & {33{engine_hot[n]}});
      engine_tail_dts = engine_tail_dts | (tail_dts[n] & {33{engine_hot[n]}});
      engine_tail_count = engine_tail_count | (tail_count[n] & {TOTAL_BITS{engine_hot[n]}});
      engine_head_count = engine_head_count | (head_count[n] & {TOTAL_BITS{boundary_hot[n]}});
      engine_size = engine_size | (buffer_size[n][31:3] & {29{boundary_hot[n]}});
      engine_overflowing = engine_overflowing | (overflowing[n] & engine_hot[n]);
      engine_waiting = engine_waiting | (time_base_waiting[n] & engine_hot[n]);
      engine_tail_underflow = engine_tail_underflow | (tail_underflow[n] & engine_hot[n]);
      engine_head_pointer = engine_head_pointer | (head_pointer[n] & {POINTER_BITS{engine_hot[n]}});
      engine_tail_pointer = engine_tail_pointer | (tail_pointer[n] & {POINTER_BITS{engine_hot[n]}});
      engine_stored = engine_stored | (stored[n] & engine_hot[n]);
      engine_previous = engine_previous | (has_previous[n] & engine_hot[n]);
      engine_lane_index = engine_lane_index | (index[n] & {18{engine_hot[n]}});
      engine_enabled = engine_enabled | (lane_enable[n] & engine_hot[n]);
      engine_lane = engine_lane | (3'(n) & {3{engine_hot[n]}});
    end
  end

  // Check the order against the previous DTS, and whether the new one is already due
  // The due check adds the time base, the offset and the negated DTS in carry-save form first.
  logic [32:0]             due_carry_free;
  logic [32:0]             due_carries;
  logic [33:0]             due_sum;
  logic [32:0]             late_carry_free;
  logic [32:0]             late_carries;
  logic [33:0]             late_sum;
  logic                    tail_late;
  logic [33:0]             order_sum;
  logic [33:0]             step_sum;
  logic [STEP_BITS-1:0]    step_value;
  logic [TOTAL_BITS-1:0]   size_sum;
  logic [POINTER_BITS-1:0] entries;
  logic                    order_fault;
  logic                    engine_due;
  logic                    step_back;
  logic                    step_far;
  logic                    head_lost;
  logic                    size_fits;
  logic                    ring_full;
  logic                    folded;
  logic                    entry_fits;
  logic [TOTAL_BITS-1:0]   boundary_fullness;
  logic [32:0]             boundary_room;

  assign due_carry_free = time_base ^ engine_offset ^ ~engine_work_dts;
  assign due_carries = (time_base & engine_offset) | (time_base & ~engine_work_dts)
                       | (engine_offset & ~engine_work_dts);
  assign due_sum = {1'b0, due_carry_free} + {due_carries, 1'b1};

  // Check whether the access unit before the start became due before the start arrived
  // A start that waited across a time step cannot tell, and since the steps lie 888 cycles
  // apart, the service has then seen the unit due already.
  assign late_carry_free = time_base ^ engine_offset ^ ~engine_last_dts;
  assign late_carries = (time_base & engine_offset) | (time_base & ~engine_last_dts)
                        | (engine_offset & ~engine_last_dts);
  assign late_sum = {1'b0, late_carry_free} + {late_carries, 1'b1};
  assign tail_late = engine_stored && !late_sum[32] && !engine_work_stepped && !time_valid;
  assign order_sum = {1'b0, engine_work_dts} + {1'b0, ~engine_last_dts} + 34'd1;

  // Fit the DTS step from the tail and the bytes of the tail into one ring entry
  // A step back is stored as 0. A restart loses nothing when the head is the only access unit
  // and has already underflowed, so only other restarts are reported.
  assign step_sum = {1'b0, engine_work_dts} + {1'b0, ~engine_tail_dts} + 34'd1;
  assign step_back = step_sum[32];
  assign step_far = !step_back && step_sum[31:STEP_BITS] != '0;
  assign step_value = step_back ? '0 : step_sum[STEP_BITS-1:0];
  assign size_sum = engine_work_total - engine_tail_count;
  assign entries = engine_tail_pointer - engine_head_pointer;
  assign size_fits = size_sum[TOTAL_BITS-1:SIZE_BITS] == '0;
  assign ring_full = entries[POSITION_BITS];
  assign folded = engine_work_extra != '0;
  assign entry_fits = engine_stored && !step_far && size_fits && !ring_full && !folded;
  assign head_lost = engine_stored && !(entries == '0 && (engine_tail_underflow || tail_late));

  // Check the fullness before the start
  // Its last bytes may not have met a service yet. Their overflow leaves ahead of the start's
  // own events, with the index before the start.
  assign boundary_fullness = (check_busy ? check_total : engine_work_total) - engine_head_count;
  assign boundary_room = {4'b0000, engine_size} - {2'b00, boundary_fullness};
  assign size_holds = !check_stored || !boundary_room[32];

  // Compare in cycle 2 when a size check took the subtractors in cycle 1
  assign engine_over = engine_over_late ? engine_stored && boundary_room[32] && !engine_work_blind
                                        : engine_over_held;

  // Treat a start at the engine during a restart as blind
  assign engine_blind_now = engine_work_blind || restart;

  always_comb begin
    engine_events = '0;
    engine_events[BIT_ORDER] = engine_previous && order_fault;
    engine_events[BIT_UNDERFLOW] = engine_due && !engine_blind_now;
    engine_events[BIT_BEYOND] = engine_beyond && !engine_blind_now;
  end

  // Load the events of the access unit before the start together with the start's own
  always_comb begin
    before_events = '0;
    before_events[BIT_UNDERFLOW] = engine_late && !engine_tail_underflow && !engine_blind_now;
    before_events[BIT_OVERFLOW] = engine_over && !engine_overflowing && !engine_blind_now
                                  && !engine_size_stale;
  end

  assign engine_load = engine_busy && engine_second && engine_enabled
                       && (before_events != '0 || engine_events != '0);
  assign engine_done = engine_busy && engine_second && (!engine_load || output_open);

  // Pick the next lane with a waiting start, in turn after the one served last
  logic [LANES-1:0] picked;
  logic             engine_free;

  assign engine_free = !engine_busy || engine_done || !engine_enabled;
  assign engine_pop = picked & {LANES{engine_free}};

  always_comb begin
    picked = '0;
    for (int i = LANES; i >= 1; i--) begin
      for (int n = 0; n < LANES; n++) begin
        if (engine_hot[(n + LANES - i) % LANES] && queue_busy[n]) begin
          picked = '0;
          picked[n] = 1'b1;
        end
      end
    end
    if (engine_hot == '0) begin
      for (int n = LANES - 1; n >= 0; n--) begin
        if (queue_busy[n]) begin
          picked = '0;
          picked[n] = 1'b1;
        end
      end
    end
  end

  // Take the picked start into the working register
  logic [32:0]           picked_dts;
  logic [TOTAL_BITS-1:0] picked_total;
  logic [EXTRA_BITS-1:0] picked_extra;
  logic                  picked_blind;
  logic                  picked_stepped;

  always_comb begin
    picked_dts = '0;
    picked_total = '0;
    picked_extra = '0;
    picked_blind = 1'b0;
    picked_stepped = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      picked_dts = picked_dts | (queue_dts[n] & {33{picked[n]}});
      picked_total = picked_total | (queue_total[n] & {TOTAL_BITS{picked[n]}});
      picked_extra = picked_extra | (queue_extra[n] & {EXTRA_BITS{picked[n]}});
      picked_blind = picked_blind | (queue_blind[n] & picked[n]);
      picked_stepped = picked_stepped | (queue_stepped[n] & picked[n]);
    end
  end

  // Decide in the first cycle, write the entry and finish in the second
  // A blind start, which arrived while the lane was suspended, is checked for DTS order only.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_second <= 1'b0;
      engine_hot <= '0;
      engine_work_dts <= '0;
      engine_work_total <= '0;
      engine_work_extra <= '0;
      engine_work_blind <= 1'b0;
      engine_work_stepped <= 1'b0;
      engine_late <= 1'b0;
      engine_over_held <= 1'b0;
      engine_over_late <= 1'b0;
      engine_size_stale <= 1'b0;
      engine_store <= 1'b0;
      engine_restart <= 1'b0;
      engine_beyond <= 1'b0;
      engine_keep_tail <= 1'b0;
      engine_entry <= '0;
      engine_due <= 1'b0;
      order_fault <= 1'b0;
      engine_index <= '0;
    end else if (engine_free) begin
      engine_busy <= |picked;
      engine_second <= 1'b0;
      engine_over_late <= 1'b0;
      engine_size_stale <= 1'b0;
      if (|picked) begin
        engine_hot <= picked;
        engine_work_dts <= picked_dts;
        engine_work_total <= picked_total;
        engine_work_extra <= picked_extra;
        engine_work_blind <= picked_blind || restart;
        engine_work_stepped <= picked_stepped || time_valid;
      end
    end else begin
      if (restart) begin
        engine_work_blind <= 1'b1;
      end

      // Drop the overflow compare of a start whose lane's size is written from cycle 1 on
      // The write takes effect before the start finishes, so the start must neither report nor
      // change the overflow flag on the old size.
      if (|(buffer_size_written & engine_hot)) begin
        engine_size_stale <= 1'b1;
      end

      if (!engine_second) begin
        engine_second <= 1'b1;
        engine_store <= entry_fits && !engine_work_blind;
        engine_restart <= !entry_fits && !engine_work_blind;
        engine_beyond <= (folded || (head_lost && (ring_full || step_far || !size_fits)))
                         && !engine_work_blind;
        engine_keep_tail <= entry_fits && step_back;
        engine_entry <= {step_value, size_sum[SIZE_BITS-1:0]};
        engine_due <= !due_sum[32] && !engine_work_blind;
        engine_late <= tail_late && !engine_work_blind;
        engine_over_held <= engine_stored && boundary_room[32] && !engine_work_blind;
        engine_over_late <= check_busy;
        order_fault <= order_sum[32] || order_sum[32:0] == 33'd0;
        engine_index <= engine_lane_index + 18'(engine_work_extra) + 18'd1;
      end else if (engine_over_late) begin
        engine_over_held <= engine_over;
        engine_over_late <= 1'b0;
      end
    end
  end

  // Address the bucket store
  logic                     read_enable;
  logic [7:0]               read_address;
  logic                     write_enable;
  logic [7:0]               write_address;

  assign read_enable = step[STEP_TIME] && lane_active && lane_stored && lane_entries;
  assign read_address = 8'((int'(lane) << POSITION_BITS) | int'(lane_head_pointer[POSITION_BITS-1:0]));
  assign write_enable = engine_busy && engine_second && engine_enabled && !engine_blind_now && engine_store;
  assign write_address = 8'((int'(engine_lane) << POSITION_BITS)
                            | int'(engine_tail_pointer[POSITION_BITS-1:0]));

  logic [31:0] sram_read_data;
  logic [31:0] unused_port0_data;

  sram_256x32 u_bucket (
    .clk      (gated_clk),
    .p0_en    (write_enable),
    .p0_we    (1'b1),
    .p0_wmask (4'hF),
    .p0_addr  (write_address),
    .p0_wdata (engine_entry),
    .p0_rdata (unused_port0_data),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (sram_read_data)
  );

  // Register the head's entry once, in the step after its read
  always_ff @(posedge gated_clk) begin
    if (step[STEP_LANE_TIME]) begin
      read_data <= sram_read_data;
    end
  end

  // Move events into the output register, the engine's first
  logic [EVENT_BITS-1:0] commit_events;
  logic [EVENT_BITS-1:0] chosen;
  logic                  chosen_late;
  logic                  chosen_over;
  logic                  taken;

  assign commit_events = found_now | (EVENT_BITS'(lane_waiting) << BIT_TIME_BASE);

  always_comb begin
    chosen = '0;
    event_code = EV_TIME_BASE;
    event_detail = 18'd0;
    chosen_late = 1'b0;
    chosen_over = 1'b0;
    if (output_events[BIT_TIME_BASE]) begin
      chosen[BIT_TIME_BASE] = 1'b1;
    end else if (output_late) begin
      chosen_late = 1'b1;
      event_code = EV_BUF_UNDERFLOW;
      event_detail = output_before_index;
    end else if (output_over) begin
      chosen_over = 1'b1;
      event_code = EV_BUF_OVERFLOW;
      event_detail = output_before_index;
    end else if (output_events[BIT_ORDER]) begin
      chosen[BIT_ORDER] = 1'b1;
      event_code = EV_DTS_ORDER;
      event_detail = output_index;
    end else if (output_events[BIT_UNDERFLOW]) begin
      chosen[BIT_UNDERFLOW] = 1'b1;
      event_code = EV_BUF_UNDERFLOW;
      event_detail = output_index;
    end else if (output_events[BIT_OVERFLOW]) begin
      chosen[BIT_OVERFLOW] = 1'b1;
      event_code = EV_BUF_OVERFLOW;
      event_detail = output_index;
    end else if (output_events[BIT_BEYOND]) begin
      chosen[BIT_BEYOND] = 1'b1;
      event_code = EV_BUF_RANGE;
      event_detail = output_index;
    end
  end

  assign event_valid = output_free == 1'b0;
  assign event_lane = output_lane;
  assign taken = event_valid && event_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_events <= '0;
      output_late <= 1'b0;
      output_over <= 1'b0;
      output_lane <= '0;
      output_index <= '0;
    end else if (engine_take) begin
      output_events <= engine_events | (EVENT_BITS'(engine_waiting) << BIT_TIME_BASE);
      output_late <= before_events[BIT_UNDERFLOW];
      output_over <= before_events[BIT_OVERFLOW];
      output_lane <= engine_lane;
      output_index <= engine_index;
    end else if (commit_load) begin
      output_events <= commit_events;
      output_lane <= lane;
      output_index <= service_index;
    end else if (!output_enabled) begin
      output_events <= '0;
      output_late <= 1'b0;
      output_over <= 1'b0;
    end else if (taken) begin
      output_events <= output_events & ~chosen;
      output_late <= output_late && !chosen_late;
      output_over <= output_over && !chosen_over;
    end
  end

  // Keep the index of the access unit before the start behind a gate
  logic before_clk;

  clk_gate u_before_gate (
    .clk         (gated_clk),
    .enable      (engine_take),
    .test_enable (scan_en),
    .gated_clk   (before_clk)
  );

  always_ff @(posedge before_clk) begin
    output_before_index <= engine_lane_index;
  end

endmodule
