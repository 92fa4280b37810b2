// Register ring master

module vld_tb_ring
  import vld_tb_pkg::*;
(
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data,
  output int         errors
);

  // Packet header bits
  localparam int HEADER_RESPONSE    = 7;
  localparam int HEADER_WRITE       = 6;
  localparam int HEADER_NOT_READY   = 5;
  localparam int HEADER_BAD_ADDRESS = 4;

  // The node answers within 40 cycles of the request's last byte, and its
  // output register adds the cycle in which the bench samples the first byte.
  localparam int RESPONSE_CYCLES = 41;

  logic [63:0] ring_cycle;
  logic [63:0] last_byte_cycle;
  realtime     last_byte_time;

  // packets seen on ring_out and the cycle of each first byte
  logic [55:0] received [$];
  logic [63:0] received_cycle [$];
  logic [55:0] assembly;
  int          assembly_bytes;
  logic [63:0] assembly_start;

  int accesses;
  int longest_response;

  // commands from the run sequence, executed in order
  ring_command commands [$];
  int          completed;
  logic [31:0] read_data;

  // Assert ring_rst_n at power-up and judge ring_out from then on
  // The run sequence releases the reset.
  logic watching;
  initial begin
    watching = 1'b0;
    ring_rst_n = 1'b1;
    #(POWER_UP_NS);
    ring_rst_n = 1'b0;
    watching = 1'b1;
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_cycle = '0;
    last_byte_cycle = '0;
    last_byte_time = 0.0;
    assembly = '0;
    assembly_bytes = 0;
    assembly_start = '0;
    accesses = 0;
    longest_response = 0;
    completed = 0;
    read_data = '0;
    errors = 0;
  end

  // Execute queued commands one at a time
  initial begin
    ring_command command;
    forever begin
      wait (commands.size() > 0);
      command = commands[0];
      case (command.kind)
        COMMAND_WRITE: write(command.address, command.data, command.bad_address,
                             command.not_ready);
        COMMAND_READ: read_check(command.address, command.data, command.mask,
                                 command.bad_address, command.not_ready);
        COMMAND_FORWARD_REQUEST: forward_request(command.write, command.hop, command.address,
                                                 command.data);
        COMMAND_FORWARD_RESPONSE: forward_response(command.packet);
        COMMAND_SHORT: send_short(command.packet, command.count);
        COMMAND_WRITE_WITH_RESET: write_with_reset(command.address, command.data,
                                                   command.other_data, command.count);
        COMMAND_ACROSS_RELEASE: send_across_release();
        COMMAND_ASSERT_RESET: assert_reset();
        COMMAND_RELEASE_RESET: release_reset();
        default: ;
      endcase
      void'(commands.pop_front());
      completed++;
    end
  end

  // Clear the counts of the last case while no command runs
  function automatic void restart();
    accesses = 0;
    longest_response = 0;
    read_data = '0;
  endfunction

  // Queue a command and return its ticket
  function automatic int submit(ring_command command);
    commands.push_back(command);
    return completed + commands.size();
  endfunction

  // Print every ring byte with +ring_trace
  logic trace;
  initial begin
    trace = $test$plusargs("ring_trace");
  end

  // Collect ring output packets
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (trace && (ring_in_valid || ring_out_valid)) begin
      $display("[%0t] ring cycle %0d: in %b %02h, out %b %02h", $realtime, ring_cycle, ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data);
    end

    if (!watching) begin
      assembly_bytes = 0;
    end else if (!ring_rst_n) begin
      if (ring_out_valid) begin
        $display("[%0t] ERROR ring: ring_out_valid high during ring_rst_n", $realtime);
        errors++;
      end
      assembly_bytes = 0;
    end else if (ring_out_valid) begin
      if (assembly_bytes == 0) begin
        assembly_start = ring_cycle;
      end
      assembly = {assembly[47:0], ring_out_data};
      assembly_bytes++;
      if (assembly_bytes == 7) begin
        received.push_back(assembly);
        received_cycle.push_back(assembly_start);
        assembly_bytes = 0;
      end
    end else if (assembly_bytes != 0) begin
      $display("[%0t] ERROR ring: output packet ended after %0d bytes", $realtime, assembly_bytes);
      errors++;
      assembly_bytes = 0;
    end
  end

  // Build a request packet
  function automatic logic [55:0] request(logic write, logic [3:0] hop, logic [15:0] address,
                                          logic [31:0] data);
    logic [7:0] header;
    header = '0;
    header[HEADER_WRITE] = write;
    header[3:0] = hop;
    return {header, address, data};
  endfunction

  // Move to just after the next edge
  // The bench drives the ring there, because Verilator may show a value driven at an edge to the
  // design's flops at that same edge.
  task automatic next_edge();
    @(posedge ring_clk);
    #(1.0);
  endtask

  // Drive bytes one a cycle from now on, then go idle
  task automatic send(logic [55:0] packet, int count = 7);
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[55 - 8 * i -: 8];
      next_edge();
    end
    last_byte_cycle = ring_cycle - 1;
    last_byte_time = $realtime - 1.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Move on by one edge, so that a packet follows at least one idle cycle
  task automatic next_slot();
    next_edge();
  endtask

  // Report packets that nobody asked for
  task automatic expect_quiet(string where);
    while (received.size() > 0) begin
      $display("[%0t] ERROR ring: unexpected packet %014h %s", $realtime, received[0], where);
      errors++;
      void'(received.pop_front());
      void'(received_cycle.pop_front());
    end
  endtask

  // Wait for one packet and give the cycles from the last byte sent to its
  // first byte
  task automatic await_packet(output logic [55:0] packet, output logic arrived,
                              output int delay);
    logic [63:0] deadline;

    deadline = last_byte_cycle + RESPONSE_CYCLES + 20;
    arrived = 1'b0;
    packet = '0;
    delay = 0;
    while (received.size() == 0 && ring_cycle <= deadline) begin
      next_edge();
    end
    if (received.size() == 0) begin
      return;
    end

    arrived = 1'b1;
    packet = received[0];
    delay = int'(received_cycle[0] - last_byte_cycle);
    void'(received.pop_front());
    void'(received_cycle.pop_front());
  endtask

  // Wait for a response within the response time
  task automatic await_response(output logic [55:0] packet, output logic arrived);
    int delay;
    await_packet(packet, arrived, delay);
    if (!arrived) begin
      return;
    end
    if (delay > longest_response) begin
      longest_response = delay;
    end
    if (delay > RESPONSE_CYCLES) begin
      $display("[%0t] ERROR ring: response %0d cycles after the request", $realtime, delay);
      errors++;
    end
  endtask

  // Perform one access and return the response
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [55:0] response, output logic arrived);
    next_slot();
    expect_quiet("before a request");
    send(request(write, 4'd0, address, data));
    await_response(response, arrived);
    accesses++;
    if (!arrived) begin
      $display("[%0t] ERROR ring: no response to %s of 0x%04h", $realtime, write ? "write" : "read",
               address);
      errors++;
    end
  endtask

  // Check a response's header and address
  task automatic check_header(logic [55:0] response, logic write, logic [15:0] address,
                              logic not_ready, logic bad_address);
    logic [7:0] expected;
    expected = '0;
    expected[HEADER_RESPONSE] = 1'b1;
    expected[HEADER_WRITE] = write;
    expected[HEADER_NOT_READY] = not_ready;
    expected[HEADER_BAD_ADDRESS] = bad_address;
    if (response[55:48] != expected || response[47:32] != address) begin
      $display("[%0t] ERROR ring: %s of 0x%04h answered %014h, header %02h expected", $realtime,
               write ? "write" : "read", address, response, expected);
      errors++;
    end
  endtask

  // Write a register and check the response
  task automatic write(logic [15:0] address, logic [31:0] data, logic bad_address = 1'b0,
                       logic not_ready = 1'b0);
    logic [55:0] response;
    logic        arrived;
    access(1'b1, address, data, response, arrived);
    if (!arrived) begin
      return;
    end
    check_header(response, 1'b1, address, not_ready, bad_address);
    if (!not_ready && response[31:0] != data) begin
      $display("[%0t] ERROR ring: write of 0x%04h echoed %08h, %08h expected", $realtime, address,
               response[31:0], data);
      errors++;
    end
  endtask

  // Read a register and return its value
  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      input logic bad_address = 1'b0, input logic not_ready = 1'b0);
    logic [55:0] response;
    logic        arrived;
    access(1'b0, address, '0, response, arrived);
    data = response[31:0];
    if (arrived) begin
      check_header(response, 1'b0, address, not_ready, bad_address);
    end
  endtask

  // Read a register and compare the bits under the mask
  task automatic read_check(logic [15:0] address, logic [31:0] expected,
                            logic [31:0] mask = 32'hFFFF_FFFF, logic bad_address = 1'b0,
                            logic not_ready = 1'b0);
    logic [31:0] data;
    read(address, data, bad_address, not_ready);
    read_data = data;
    if (!not_ready && (data & mask) != (expected & mask)) begin
      $display("[%0t] ERROR ring: register 0x%04h reads %08h, %08h expected", $realtime, address,
               data, expected);
      errors++;
    end
  endtask

  // Assert ring_rst_n between edges
  task automatic assert_reset();
    next_edge();
    #(16.3);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // Release ring_rst_n between edges
  // With the next access's own slot, this leaves exactly three idle cycles before its first byte.
  task automatic release_reset();
    next_edge();
    #(12.1);
    ring_rst_n = 1'b1;
    repeat (2) next_edge();
    assembly_bytes = 0;
    expect_quiet("after ring_rst_n");
  endtask

  // Send a request with a hop count and check that it is forwarded
  task automatic forward_request(logic write, logic [3:0] hop, logic [15:0] address,
                                 logic [31:0] data);
    logic [55:0] expected;
    logic [55:0] packet;
    logic        arrived;
    int          delay;

    expected = request(write, hop - 4'd1, address, data);
    next_slot();
    expect_quiet("before a forwarded request");
    send(request(write, hop, address, data));
    await_packet(packet, arrived, delay);
    check_forwarded(arrived, packet, expected, delay, "request");
  endtask

  // Send a response packet and check that it is forwarded unchanged
  task automatic forward_response(logic [55:0] packet);
    logic [55:0] seen;
    logic        arrived;
    int          delay;
    next_slot();
    expect_quiet("before a forwarded response");
    send(packet);
    await_packet(seen, arrived, delay);
    check_forwarded(arrived, seen, packet, delay, "response");
  endtask

  // Compare a forwarded packet with the sent one
  // The packet must trail the sent one by one cycle, so its first byte comes five cycles before
  // the last byte sent plus one.
  task automatic check_forwarded(logic arrived, logic [55:0] seen, logic [55:0] expected,
                                 int delay, string kind);
    if (!arrived) begin
      $display("[%0t] ERROR ring: %s %014h not forwarded", $realtime, kind, expected);
      errors++;
    end else if (seen != expected) begin
      $display("[%0t] ERROR ring: %s forwarded as %014h, %014h expected", $realtime, kind, seen,
               expected);
      errors++;
    end else if (delay != -5) begin
      $display("[%0t] ERROR ring: %s forwarded %0d cycles late, 1 expected", $realtime, kind,
               delay + 6);
      errors++;
    end
  endtask

  // Send the first bytes of a packet only, which the node must discard
  task automatic send_short(logic [55:0] packet, int count);
    logic [55:0] seen;
    logic        arrived;
    int          delay;
    next_slot();
    expect_quiet("before a short packet");
    send(packet, count);
    await_packet(seen, arrived, delay);
    if (arrived) begin
      $display("[%0t] ERROR ring: a %0d-byte packet was answered with %014h", $realtime, count, seen);
      errors++;
    end
  endtask

  // Interrupt a write with ring_rst_n, then read the register back
  // A write cut before its last byte is never performed and an answered one is. Any other
  // leaves either the old or the new value.
  task automatic write_with_reset(logic [15:0] address, logic [31:0] old_value,
                                  logic [31:0] new_value, int phase);
    logic [55:0] packet;
    logic [31:0] value;
    logic        answered;

    write(address, old_value);
    next_slot();
    expect_quiet("before an interrupted write");
    packet = request(1'b1, 4'd0, address, new_value);
    answered = 1'b0;
    for (int edge_count = 0; edge_count < phase; edge_count++) begin
      if (edge_count < 7) begin
        ring_in_valid = 1'b1;
        ring_in_data = packet[55 - 8 * edge_count -: 8];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      next_edge();
      if (edge_count == 6) begin
        last_byte_cycle = ring_cycle - 1;
      end
    end

    // Assert the reset in the middle of the cycle that follows
    #(16.3);
    if (received.size() > 0) begin
      answered = 1'b1;
      void'(received.pop_front());
      void'(received_cycle.pop_front());
    end
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (3) next_edge();
    release_reset();

    read(address, value);
    if (phase < 7 && value != old_value) begin
      $display("[%0t] ERROR ring: write cut after %0d bytes was performed (%08h)", $realtime, phase,
               value);
      errors++;
    end else if (answered && value != new_value) begin
      $display("[%0t] ERROR ring: answered write lost to ring_rst_n (%08h)", $realtime, value);
      errors++;
    end else if (value != old_value && value != new_value) begin
      $display("[%0t] ERROR ring: write cut at phase %0d left %08h, neither %08h nor %08h", $realtime,
               phase, value, old_value, new_value);
      errors++;
    end
  endtask

  // Send a whole packet across the release of ring_rst_n
  // Every byte arrives before the synchronized release, so no byte may be taken.
  task automatic send_across_release();
    assert_reset();
    repeat (2) next_edge();
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = 8'h00;
      next_edge();
      if (i == 4) begin
        #(12.1);
        ring_rst_n = 1'b1;
      end
    end
    last_byte_cycle = ring_cycle - 1;
    ring_in_valid = 1'b0;
    repeat (3) next_edge();
    if (received.size() > 0) begin
      $display("[%0t] ERROR ring: bytes sent before the release were taken (%014h)", $realtime,
               received[0]);
      errors++;
    end
    expect_quiet("after bytes sent before the release");
  endtask

endmodule
