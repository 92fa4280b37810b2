// Buffer model against an earlier revision

module buf_model_compare_tb;
  import vld_pkg::*;

`ifdef LANES_FIVE
  localparam int LANES = 5;
`elsif LANES_FOUR
  localparam int LANES = 4;
`else
  localparam int LANES = 3;
`endif

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [LANES-1:0]        lane_enable = '0;
  logic [LANES-1:0][32:0]  time_offset = '0;
  logic [LANES-1:0]        time_offset_written = '0;
  logic [LANES-1:0][31:0]  buffer_size = '1;
  logic [LANES-1:0]        buffer_size_written = '0;
  logic [LANES-1:0]        bm_valid = '0;
  logic [LANES-1:0][5:0]   bm_bits = '0;
  logic [LANES-1:0]        bm_au_start = '0;
  logic [LANES-1:0][32:0]  bm_au_dts = '0;
  logic                    time_valid = 1'b0;
  logic [32:0]             time_base = '0;
  logic                    time_restart = 1'b0;
  logic                    event_ready = 1'b1;

  logic                    event_valid[2];
  logic [2:0]              event_lane[2];
  logic [7:0]              event_code[2];
  logic [17:0]             event_detail[2];

  always #5 clk = ~clk;

  buf_model #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .lane_enable         (lane_enable),
    .time_offset         (time_offset),
    .time_offset_written (time_offset_written),
    .buffer_size         (buffer_size),
    // Leave the strobe out for a model from before the size check
`ifndef BEFORE_SIZE_STROBE
    .buffer_size_written (buffer_size_written),
`endif
    .bm_valid            (bm_valid),
    .bm_bits             (bm_bits),
    .bm_au_start         (bm_au_start),
    .bm_au_dts           (bm_au_dts),
    .time_valid          (time_valid),
    .time_base           (time_base),
    .time_restart        (time_restart),
    .event_valid         (event_valid[0]),
    .event_ready         (event_ready),
    .event_lane          (event_lane[0]),
    .event_code          (event_code[0]),
    .event_detail        (event_detail[0])
  );

  buf_model_reference #(
    .LANES (LANES)
  ) reference (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .lane_enable         (lane_enable),
    .time_offset         (time_offset),
    .time_offset_written (time_offset_written),
    .buffer_size         (buffer_size),
    .buffer_size_written (buffer_size_written),
    .bm_valid            (bm_valid),
    .bm_bits             (bm_bits),
    .bm_au_start         (bm_au_start),
    .bm_au_dts           (bm_au_dts),
    .time_valid          (time_valid),
    .time_base           (time_base),
    .time_restart        (time_restart),
    .event_valid         (event_valid[1]),
    .event_ready         (event_ready),
    .event_lane          (event_lane[1]),
    .event_code          (event_code[1]),
    .event_detail        (event_detail[1])
  );

  // Compare the outputs in every cycle
  int cycles = 0;
  int differences = 0;
  int events = 0;
  int overflows = 0;
  int size_writes = 0;
  int size_holds = 0;
  int late_compares = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (event_valid[0] != event_valid[1]
          || (event_valid[0] && {event_lane[0], event_code[0], event_detail[0]}
                                != {event_lane[1], event_code[1], event_detail[1]})) begin
        differences <= differences + 1;
        if (differences < 20) begin
          $display("FAIL cycle %0d: model valid %0d lane %0d code %02h detail %0d, reference valid %0d lane %0d code %02h detail %0d",
                   cycles, event_valid[0], event_lane[0], event_code[0], event_detail[0],
                   event_valid[1], event_lane[1], event_code[1], event_detail[1]);
        end
      end
      if (event_valid[1] && event_ready) begin
        events <= events + 1;
        if (event_code[1] == EV_BUF_OVERFLOW) begin
          overflows <= overflows + 1;
        end
      end
      if (buffer_size_written != '0) begin
        size_writes <= size_writes + 1;
      end
      if (|(reference.size_check & reference.overflowing) && reference.size_holds) begin
        size_holds <= size_holds + 1;
      end
`ifndef BEFORE_SIZE_STROBE
      if (dut.engine_over_late) begin
        late_compares <= late_compares + 1;
      end
`endif
    end
  end

  // Drive random stimulus, with size writes at least +spacing cycles apart
  int unsigned seed = 1;
  int          length = 200000;
  int          spacing = 2;
  int          since_write = 0;
  logic [32:0] last_dts[LANES];

  function automatic bit chance(input int per_mille);
    return ($urandom % 1000) < per_mille;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", length));
    void'($value$plusargs("spacing=%d", spacing));
    void'($urandom(seed));
    $display("buf_model_compare_tb: %0d lanes, seed %0d, %0d cycles, size writes at least %0d cycles apart",
             LANES, seed, length, spacing);
    for (int n = 0; n < LANES; n++) begin
      time_offset[n] = 33'(100 * n);
      buffer_size[n] = 32'(8 * (200 + $urandom % 2000));
      last_dts[n] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    lane_enable = '1;

    // Drive one cycle at a time from the falling edge
    while (cycles < length) begin
      @(negedge clk);
      buffer_size_written = '0;
      time_offset_written = '0;
      bm_valid = '0;
      bm_au_start = '0;
      time_valid = 1'b0;
      time_restart = 1'b0;

      // Step the time base, seldom restart it
      if (chance(12)) begin
        time_valid = 1'b1;
        time_base = time_base + 33'($urandom % 40);
        time_restart = chance(4);
      end

      // Send words and starts
      for (int n = 0; n < LANES; n++) begin
        if (chance(300)) begin
          bm_valid[n] = 1'b1;
          bm_bits[n] = 6'(8 * (1 + $urandom % 4));
          if (chance(25)) begin
            logic [32:0] dts;
            dts = time_base + time_offset[n] + 33'($urandom % 300);
            if ($signed(dts - last_dts[n]) <= 0 && !chance(100)) begin
              dts = last_dts[n] + 33'(1 + $urandom % 4);
            end
            bm_au_start[n] = 1'b1;
            bm_au_dts[n] = dts;
            last_dts[n] = dts;
          end
        end
      end

      // Write a size of 100 to 1,599 bytes, which takes effect a cycle after the strobe
      since_write++;
      if (since_write >= spacing && chance(40)) begin
        int lane;
        lane = $urandom % LANES;
        buffer_size_written[lane] = 1'b1;
        since_write = 0;
        fork
          begin
            automatic int written = lane;
            automatic logic [31:0] value = 32'(8 * (100 + $urandom % 1500));
            @(negedge clk);
            buffer_size[written] = value;
          end
        join_none
      end

      // Write an offset, switch a lane, hold the output
      if (chance(1)) begin
        time_offset_written[$urandom % LANES] = 1'b1;
      end
      if (chance(1)) begin
        lane_enable[$urandom % LANES] ^= 1'b1;
      end
      if (lane_enable != '1 && chance(20)) begin
        lane_enable = '1;
      end
      event_ready = (event_ready && chance(900)) || (!event_ready && chance(300));
    end

    $display("buf_model_compare_tb: %0d cycles, %0d events, %0d BUFFER_OVERFLOW, %0d size writes, %0d checks that clear a flag, %0d engine compares in the second cycle",
             cycles, events, overflows, size_writes, size_holds, late_compares);
    if (differences == 0 && overflows > 0 && size_holds > 0) begin
      $display("buf_model_compare_tb: PASS");
    end else if (differences == 0) begin
      $display("buf_model_compare_tb: FAIL (no overflow or no clearing size check was reached)");
    end else begin
      $display("buf_model_compare_tb: FAIL (%0d cycles differ)", differences);
    end
    $finish;
  end

endmodule
