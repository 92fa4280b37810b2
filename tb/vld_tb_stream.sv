// Stream lane driver

module vld_tb_stream
  import vld_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic [63:0] cycle,
  input  int          case_index,
  input  logic        run,
  input  logic        restart,
  input  logic        dummy,
  input  logic        dummy_dts_valid,
  input  logic [32:0] dummy_dts,
  input  int          gap_percent,
  input  int          releases,
  input  logic        sync_go,
  output logic        es_valid,
  input  logic        es_ready,
  output logic [31:0] es_data,
  output logic [1:0]  es_bytes,
  output logic        es_dts_valid,
  output logic [32:0] es_dts,
  output logic        es_probe,
  output int          words,
  output int          accepted,
  output longint      bits,
  output logic [63:0] first_cycle,
  output logic [63:0] last_cycle,
  output logic [63:0] dummy_cycle,
  output logic        dummy_pending,
  output logic        holding,
  output logic        syncing,
  output logic        done,
  output int          hold_index,
  output int          errors
);

  // data, bytes, DTS valid, DTS, flags
  logic [75:0] word_list [$];
  int          hold_number [$];
  int          prelude;

  int          index;
  logic [63:0] last_accept;
  logic        offering_dummy;
  logic        dummy_previous;
  logic        carries_stream;
  int          loaded_index;

  initial begin
    es_valid = 1'b0;
    es_data = '0;
    es_bytes = '0;
    es_dts_valid = 1'b0;
    es_dts = '0;
    es_probe = 1'b0;
    index = 0;
    accepted = 0;
    bits = 0;
    first_cycle = '0;
    last_cycle = '0;
    last_accept = '0;
    dummy_cycle = '0;
    dummy_pending = 1'b0;
    offering_dummy = 1'b0;
    dummy_previous = 1'b0;
    errors = 0;
    loaded_index = -1;
  end

  // Read lane<N>.vec of the case in case_index
  // A lane without a file carries no stream.
  task automatic load_words();
    name_list_t  names;
    string       path;
    int          file;
    int          count;
    int          fields;
    logic [31:0] data;
    logic [1:0]  byte_count;
    logic        dts_valid;
    logic [32:0] dts;
    logic [7:0]  flags;
    int          holds;

    names = case_names();
    path = $sformatf("%s/lane%0d.vec", case_dir(names[case_index]), LANE);
    word_list.delete();
    hold_number.delete();
    file = $fopen(path, "r");
    carries_stream = file != 0;
    words = 0;
    prelude = 0;
    hold_index = -1;
    holds = 0;
    if (!carries_stream) begin
      return;
    end

    fields = $fscanf(file, "%d\n", count);
    if (fields != 1 || count < 0) begin
      $display("ERROR %s: unreadable word count", path);
      errors++;
      $fclose(file);
      return;
    end

    for (int i = 0; i < count; i++) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", data, byte_count, dts_valid, dts, flags);
      if (fields != 5) begin
        $display("ERROR %s: word %0d unreadable", path, i);
        errors++;
        break;
      end
      word_list.push_back({data, byte_count, dts_valid, dts, flags});
      hold_number.push_back(holds);
      if (flags[FLAG_HOLD]) begin
        if (hold_index < 0) begin
          hold_index = i;
        end
        holds++;
      end
      if (flags[FLAG_PRELUDE] && prelude == i) begin
        prelude = i + 1;
      end
    end
    $fclose(file);
    words = word_list.size();
    $display("[%0t] lane %0d: %0d stream words from %s", $realtime, LANE, words, path);
  endtask

  // Tell whether the word's hold has been released and its drain time is over
  function automatic logic ready_to_offer(logic [7:0] flags);
    if (flags[FLAG_HOLD] && releases <= hold_number[index]) begin
      return 1'b0;
    end
    if (flags[FLAG_PROBE] && cycle < last_accept + PROBE_DRAIN_CYCLES) begin
      return 1'b0;
    end
    if (flags[FLAG_DRAIN] && cycle < last_accept + DRAIN_CYCLES) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Tell whether the next word may be offered in this cycle
  function automatic logic may_offer(logic [7:0] flags);
    if (!ready_to_offer(flags)) begin
      return 1'b0;
    end
    if (flags[FLAG_SYNC] && !sync_go) begin
      return 1'b0;
    end
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Report a word that waits for a release or for the other lanes
  always_comb begin
    logic [7:0] flags;
    holding = 1'b0;
    syncing = 1'b0;
    done = index >= words;
    if (carries_stream && index < words && !es_valid) begin
      flags = word_list[index][7:0];
      holding = flags[FLAG_HOLD] && releases <= hold_number[index];
      syncing = flags[FLAG_SYNC] && ready_to_offer(flags);
    end
  end

  // Drop the state of the last case and load the words of the next one
  // The run sequence changes the case while the core is in reset, so no word is withdrawn
  // that the core could still take.
  task automatic start_case();
    loaded_index = case_index;
    es_valid <= 1'b0;
    es_probe <= 1'b0;
    index = 0;
    accepted <= 0;
    bits <= 0;
    first_cycle <= '0;
    last_cycle <= '0;
    last_accept = '0;
    dummy_cycle = '0;
    dummy_pending <= 1'b0;
    offering_dummy = 1'b0;
    dummy_previous = dummy;
    load_words();
  endtask

  // Drive the valid/ready protocol, holding each word until it is taken
  always @(posedge clk) begin
    if (case_index != loaded_index) begin
      start_case();
    end else begin
      drive_words();
    end
  end

  // Take an accepted word and offer the next one
  task automatic drive_words();
    logic [75:0] next_word;

    if (es_valid && es_ready) begin
      if (offering_dummy) begin
        dummy_cycle = cycle;
        offering_dummy = 1'b0;
        dummy_pending <= 1'b0;
      end else begin
        if (accepted == 0) begin
          first_cycle <= cycle;
        end
        last_cycle <= cycle;
        last_accept = cycle;
        accepted <= accepted + 1;
        bits <= bits + 8 * (es_bytes + 1);
        index = index + 1;
      end
      es_valid <= 1'b0;
      es_probe <= 1'b0;
    end

    // Restart after the words that only go before a core reset
    if (restart) begin
      index = prelude;
      accepted <= prelude;
      bits <= 0;
      last_accept = cycle;
      if (!offering_dummy) begin
        es_valid <= 1'b0;
        es_probe <= 1'b0;
      end
    end

    if (dummy && !dummy_previous && !offering_dummy) begin
      offering_dummy = 1'b1;
      dummy_pending <= 1'b1;
      es_valid <= 1'b1;
      es_data <= '0;
      es_bytes <= 2'd3;
      es_dts_valid <= dummy_dts_valid;
      es_dts <= dummy_dts;
      es_probe <= 1'b0;
    end else if (!offering_dummy && !restart && run && !(es_valid && !es_ready)
                 && index < words) begin
      next_word = word_list[index];
      if (may_offer(next_word[7:0])) begin
        es_valid <= 1'b1;
        {es_data, es_bytes, es_dts_valid, es_dts} <= next_word[75:8];
        es_probe <= next_word[FLAG_PROBE];
      end
    end
    dummy_previous = dummy;
  endtask

endmodule
