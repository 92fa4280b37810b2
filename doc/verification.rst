Verification
============

The top-level testbench ``vld_tb`` drives every port of ``vld`` as the
interface specification describes it and checks every event word against the
reference model. It is written from the specification alone and never looks
inside the design. The cases that it reads are written by the reference model
into ``tests/cases/<case>/`` (see the chapter *Reference model* for their
format).

Running the bench
-----------------

The official run is part of sign-off::

   signoff run signoff/vld.toml --only design,bench

While you work on the design you can use the bench's own script, which builds
the bench with Verilator (``--binary --timing``, ``-O2``, one simulator
thread) into ``build/bench/``, starts two runs at a time and prints one
verdict line for each run, with a line for each case of a run that has
several::

   tb/run.sh                      # every run
   tb/run.sh latency ring         # some runs, here of one case each
   tb/run.sh review+switch        # one run of two cases
   tb/run.sh --no-build ring      # the bench built last
   tb/run.sh --bad                # workload on three broken copies of its case

The last form makes three copies of the ``workload`` case (or of the single
case that you name): one with a bit of its first expected event flipped, one
with its first expected counter value raised by one, and one without
``counts.reg``. The bench must fail each copy, and the script reports an
error if it passes one. ``JOBS`` sets how many runs go at once and
``VLD_BENCH_BUILD`` another build folder. ``+ring_trace`` on the simulator's
command line prints every ring byte.

Each run is one start of the simulator with ``+test=<case>``, or with
several cases joined by ``+`` (``+test=review+switch``), which the bench
runs one after another. It reads each case from ``tests/cases/<case>/``. A
run of one case can take its folder from ``+case=<folder>`` instead, and a
run of several cases with ``+case`` fails. The log names each case as it
starts (``case switch starts, 2 of 2``) and gives its verdict as it ends
(``case switch ends after 4844 cycles: PASS``, or ``FAIL`` with the case's
own count of errors). A fault that stops a case, such as the watchdog or a
stall, also stops the run, and the cases after it are listed as not run and
counted as errors. The run ends with the verdict of every case, then
``BENCH PASS`` or ``BENCH FAIL`` on its last line after a count of its
errors. It passes only when every case has passed. Every fault is printed as
a line that starts with ``ERROR``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Function
   * - Top
     - ``tb/vld_tb.sv``
     - Clocks, resets, the run sequences, figures and the verdict.
   * - Lane driver
     - ``tb/vld_tb_stream.sv``
     - One for each lane. Reads ``lane<N>.vec`` and offers its words with
       the valid/ready protocol, holding each word until it is taken.
   * - Ring master
     - ``tb/vld_tb_ring.sv``
     - Sends request packets, one at a time, and checks each response, its
       timing, forwarded packets and the ring resets.
   * - Event monitor
     - ``tb/vld_tb_events.sv``
     - Takes event words with the run's back-pressure and compares them
       with ``expect.evt``. Measures the event latency.
   * - Definitions
     - ``tb/vld_tb_pkg.sv``
     - Constants and the store of expected events.
   * - SRAM models
     - ``tb/models/``
     - The two macros of the kit with their exact ports and timing, without
       the kit model's message for every access. Read data appears at the
       falling edge of its read cycle and is dropped at the next falling edge
       without a read, after which it reads as all ones. The kit model makes
       it unknown just after the rising edge before, which no register that
       samples at rising edges can tell apart. All ones stand in for the
       unknown value because Verilator has no X.

The bench drives ``clk`` with the period given by ``+period_ns`` (12.5 ns),
``ring_clk`` at 50 ns and ``stc_clk`` at 37.037 ns, with unrelated phases.
The three resets start released and are asserted together after 120 ns, so
that every reset synchronizer's output has risen and falls with the reset.
Flops behind a clock gate that is closed during reset see no clock edge and
take their reset value only from that fall. The bench releases the resets
apart, reads ``ID`` and writes ``config.reg`` over the ring. It holds the
``LANE_ENABLE`` write until 330 ``stc_clk`` cycles after the release of
``stc_rst_n``, so that the first time-base value reaches the core while every
lane is still disabled and gives no ``TIME_BASE`` event. Then the streams
start.

Each later case of a run starts in the same way once the case before it has
ended. The ring master asserts ``ring_rst_n`` between two ``ring_clk`` edges
and the bench asserts ``rst_n`` and ``stc_rst_n`` with it. While the core is
in reset, the bench returns every part of itself to its start: the lane
drivers drop their words and load the new case's files, and the event
monitor, the ring master's counts, the release counts, the steps of the
``size`` case and the watchdog start again. The bench then reads the case's own
``config.reg``, ``counts.reg`` and ``expect.evt`` and sets its idle words
and ``ev_ready`` pattern. The resets are released apart as at power-up, and
only the SRAMs keep their contents from the case before. The fourteen cases
before ``size_window`` passed in a single run, both in the order of the table
of cases and in the reverse order. That was not run again with
``size_window`` and the extended ``size`` case.

The lane drivers and the event monitor are clocked processes that drive with
non-blocking assignments, as the design's flops do. The run sequence and the
ring master wait for an edge inside tasks, and change signals 1 ns after the
edge or between edges. Verilator can show a value that such a task drives at
an edge to the flops that sample at that same edge, which would move every
ring byte one cycle early.

Lane driver
~~~~~~~~~~~

A word with flag bit 1 is offered no earlier than 51 cycles after the lane's
previous word was taken. This lets the lane decode all earlier input, and a
case that sets the flag on every word gets a lane paced at one word every 51
cycles. A latency probe (flag bit 0) waits 200 cycles instead, because one word
can hold 32 codewords and a lane may have several words buffered. Some cases
leave random idle cycles between words (see the table of cases). The driver
keeps ``es_valid`` and the word unchanged until ``es_ready`` takes it.

Three more flags let a run sequence steer the lanes.

.. list-table::
   :header-rows: 1

   * - Flag bit
     - The word
   * - 2
     - waits until the run sequence releases it. The run counts the
       releases of each lane, and the n-th such word waits for the n-th
       release.
   * - 3
     - waits, after its 51 cycles, until every lane with a stream waits at
       such a word or has ended. Then all of them are offered in the same
       cycle.
   * - 4
     - is sent only before a core reset. These words lead the lane's file,
       and after ``rst_n`` the lane starts behind them.

Ring master
~~~~~~~~~~~

Every request addresses the block itself (``hop`` 0), since the block is the
only node. The master leaves at least one idle cycle between packets and
sends the next request only after the response. A response must arrive as
seven consecutive bytes, echo the request's address and write bit, carry the
read or written data, and start within 41 ``ring_clk`` cycles of the
request's last byte (40 cycles in the node and the cycle in which the bench
samples the output register). A forwarded packet must trail the one that the
master sent by exactly one cycle. Any packet that the master did not ask for
is an error.

Event monitor
~~~~~~~~~~~~~

The monitor checks that the first word of each event has bit 31 set and the
second has it clear, and that ``ev_valid`` and ``ev_data`` stay unchanged
until the transfer. It sorts events into classes by source and lane. Codes
``0x20`` to ``0x30`` come from the buffer model (S = 1), ``0x31`` from the
block (S = 2) and every other code from the lane (S = 0). Within a class the
events must arrive in the order of ``expect.evt``, and classes may
interleave. At the end of each case every expected event must have arrived,
and an event that no class expects is an error when it arrives.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Idle words, ``ev_ready``
   * - ``workload``
     - All three lanes with legal streams and a few faults, input always
       offered. Gives ``lane_mbps`` and the activity for power.
     - none, always high
   * - ``latency``
     - Lane 0 with H.264 macroblocks above ``MB_BITS_LIMIT``, each ending
       at the start of a probe word sent to a drained lane. The first of
       them ends in a zero byte that is a probe word of its own, and the
       next word comes 51 cycles later. Lane 1, once
       lane 0 has ended, with MPEG-2 slices whose last macroblock ends in
       the slice's last byte, a zero, which is a probe word of its own, and
       the next start code 51 cycles later. Each probe's event must come
       within 8 cycles of the probe's acceptance. Gives
       ``event_latency_cycles``.
     - none, always high
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, then a new program on lane 0 that
       starts in mid-stream, and lanes 2 and 0 disabled and enabled again
       in mid-traffic, see below.
     - none, always high
   * - ``reset_ring``
     - ``ring_rst_n`` alone in mid-traffic at every phase of a write, see
       below. On lane 2 the word after the last byte of every MPEG-2 slice
       waits 51 cycles, so the lane sees the slice's last bits without the
       next start code.
     - 10 %, always high
   * - ``reset_stc``
     - ``stc_rst_n`` alone in mid-traffic, no buffer event until
       ``TIME_OFFSET`` is written again, a lane re-armed right after the
       restart, and normal checks after it, see below.
     - none, 80 % high
   * - ``ring``
     - Reset values of every register, distinct values written to every
       writable register and read back, writes to read-only registers,
       unused addresses such as the first ones past the last lane (read as
       0 with ``bad_address``), forwarded requests (``hop`` decreased) and
       responses (unchanged), and packets that end early. Then
       ``config.reg`` is written and read back.
     - no stream, always high
   * - ``backpressure``
     - Streams with more events than the queue holds, with ``ev_ready``
       held low until every lane has finished, and a start of all lanes in
       one cycle, see below.
     - none, low then 50 % high
   * - ``reset_queue``
     - ``rst_n`` alone while the queue fills, at eight consecutive cycles
       from the first event at the port, and while it drains from its
       SRAM, at eight points of the drain, see below.
     - none, low then high
   * - ``reset_overflow``
     - ``rst_n`` alone while the lanes run on into a full queue, then a
       second overflow whose ``EVENTS_LOST`` count starts from the reset,
       see below.
     - none, low then 50 % high
   * - ``real``
     - Streams from real encoders, with no event.
     - 10 %, 70 % high
   * - ``faults_h264``
     - One fault for each row of the H.264 checks and each unsupported
       reason, data partitions A, B and C after a picture's slices and a
       picture of three slices whose first is a data partition A with
       ``first_mb_in_slice`` 0, slices that end inside their last I_PCM
       sample word, inside ``frame_num``, an intra prediction mode, an
       ``mvd_l0`` and the
       trailing-one signs or a ``level_suffix`` (each with the id of the
       H.264 truncation table),
       pictures on parameter sets with counted lists (a 100-entry picture
       order count cycle, six and eight PPS scaling list flags after SPS
       with eight and twelve), levels above ``LEVEL_LIMIT`` coded with
       ``level_prefix`` 14 at every suffix length from 1 to 6 and with the
       escapes 15, 16 and 17, a PPS with slice groups and a fault after its
       map, a slice cut at a byte boundary ahead of a ``coeff_token``, and a
       P slice without ``rbsp_stop_one_bit``, on every lane.
     - 20 %, 60 % high
   * - ``faults_mpeg2``
     - One fault for each row of the MPEG-2 checks and each MPEG-2
       unsupported reason, every address increment and coded block pattern
       codeword, and picture coding extensions cut on either side of
       ``composite_display_flag``, on every lane.
     - 5 %, 85 % high
   * - ``review``
     - The cases of the design review: skip runs across rows, MBAFF
       ``I_16x16`` macroblocks after skip runs, short words, emulation
       prevention bytes, a paced lane of about 300 words, a PPS id beyond
       the store with slices on it (the last NAL unit of lane 0 is one of
       them), and lanes with far-apart DTS and their own ``TIME_OFFSET``.
       On lane 1 the word after the last byte of every slice and PPS waits
       51 cycles, over I, P, B and MBAFF slices that
       end after a macroblock or a skip run and PPS with and without the
       optional fields. Lane 1 ends with pictures of 544 (frame) and 576
       (MBAFF) macroblocks with skip runs across rows.
     - none, always high
   * - ``buffer``
     - Buffer underflow, overflow of ``BUFFER_SIZE`` on every lane with the
       fullness held above the size over later access units, a full store
       of pending access units on every lane, ``DTS_ORDER`` events, and
       pending DTS that cross 2^32 and the 2^33 wrap.
     - 30 %, always high
   * - ``switch``
     - Parameter sets across a switch of ``LANE_CONFIG``. Lanes 0 and 2
       parse an H.264 program on SPS 0 and PPS 0 or on SPS 5 and PPS 3,
       lane 1 an MPEG-2 program, each with ``MB_BITS_LIMIT`` 1. Once the
       events of the first picture have come, the bench writes each lane's
       ``LANE_CONFIG`` to the other standard and, 200 cycles later, back,
       and releases two more pictures without parameter sets, whose events
       must come with the picture count starting again from 1.
     - none, always high
   * - ``size``
     - ``BUFFER_SIZE`` raised after ``BUFFER_OVERFLOW``, on lanes 0, 1 and
       2 in turn. In each step a lane takes an access unit of 1,005 bytes
       against 8,000 bits at full rate. 300 cycles after its overflow the
       bench writes a size that holds the fullness, and a given number of
       cycles after the write's response one more word of four bytes, which
       must give a second ``BUFFER_OVERFLOW``. In the last step of each lane
       the bench first writes 8,016 bits (three bytes below the fullness)
       and adds a word, after which no event may come for 300 cycles, and
       then writes 8,072 bits (the fullness) and adds the word that must
       give the second overflow. A disable and an enable empty the model
       before the next of the 29 steps. Lane 0 takes 8,040 bits (the
       fullness) with 10 to 100 cycles in steps of 10 and 700, and 8,064
       with 0 to 60 in steps of 5. Lane 1 takes 8,040 with 10 cycles and
       lane 2 8,064 with 0. The steps below the fullness wait 20 cycles.
     - none, always high

The random idle cycles and ``ev_ready`` pattern do not change the expected
events, because every case keeps its DTS values more than 2^20 ticks from
the lane's time.

At the end of every case the bench reads ``QUEUE_LEVEL``, which must be 0,
and every register that ``counts.reg`` lists: ``MB_COUNT`` and
``PICTURE_COUNT`` of each lane. Each must read exactly the reference model's
value, which is 0 for a lane without a stream. A case without
``counts.reg`` fails. The ``review`` case found that ``PICTURE_COUNT`` read
one picture less than the model when a lane ended on a slice that is skipped
without an event, and the record FIFO was fixed to take the parser's count
once it is empty.

Runs
----

Sign-off starts the bench once for each entry of ``"bench"`` ``"plusargs"``
in ``design.json``, allows at most twelve runs and needs all of them together
to take less than 40 s. ``tb/run.sh`` starts the same runs. The twelve runs
below hold the seventeen cases. Sign-off allows no further run, so a new case
must join one of them. ``workload`` stays alone because sign-off takes the figure
``bench_cycles`` and the activity for power from it, and ``latency`` stays
alone for its figure ``event_latency_cycles``. Each run of several cases groups
cases on a common subject.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - Cases
   * - ``workload``
     - ``workload``
   * - ``latency``
     - ``latency``
   * - ``reset_core``
     - ``reset_core``
   * - ``reset_stc``
     - ``reset_stc``
   * - ``ring+reset_ring``
     - ``ring``, then ``reset_ring``, both on the register ring
   * - ``backpressure``
     - ``backpressure``
   * - ``reset_queue+reset_overflow``
     - ``reset_queue``, then ``reset_overflow``, both on resets of the event
       queue
   * - ``real``
     - ``real``
   * - ``faults_h264``
     - ``faults_h264``
   * - ``faults_mpeg2``
     - ``faults_mpeg2``
   * - ``review+switch``
     - ``review``, then ``switch``, both from the design review
   * - ``buffer+size_window+size``
     - ``buffer``, then ``size_window`` and ``size``, all on the buffer
       model

With one simulator thread for each run, the twelve runs take about 15 s
together. The longest, ``review+switch`` and ``buffer+size_window+size``,
take about 3 s each, and ``reset_queue+reset_overflow`` takes about 1.2 s.

Resets
~~~~~~

In ``reset_core`` the bench asserts ``rst_n`` when 40 % of all words have been
taken and lane 0 has sent program A, the words with flag bit 4. From the
assertion until the synchronized release it checks at every
``clk`` edge that ``es_ready`` and ``ev_valid`` are low.
During the reset it reads and writes registers over the ring and expects
``not_ready`` in each response. From the assertion on it offers one word on
every lane, which must be taken within three cycles after the synchronized
release (two ``clk`` edges after ``rst_n`` rises), while ``ev_ready`` is
high. It then reads ``LANE_ENABLE`` and every register of ``config.reg`` and
expects the reset values, writes ``config.reg`` again and sends lanes 1 and
2 from their first word. Only events after the release are compared.

After the counters have been read, the bench asserts ``rst_n`` a second time
and releases it 40 ``stc_clk`` cycles after an even time-base value has
been sent, so that the toggle is low and the next value is about 9 us away.
It writes ``TIME_OFFSET`` of lane 1, enables the lane and offers one word
that starts an access unit with a DTS 2^32 - 1 ticks behind the offset. The
access unit is due only if the lane's time lacks the time base, so any event
fails the run.

Lane 0 then gets program B from mid-stream. Its first slices refer to PPS 0,
which the lane held for program A before the reset, and must be skipped
without an event until B sends its SPS and PPS again. Lane 2 has small
limits, so many of its macroblocks are faulty. When lane 2 has taken half of
its first stream and its input is back-pressured (``es_valid`` high and
``es_ready`` low), the bench disables it and keeps offering the rest of that
stream. From the write's response until the lane is enabled again,
``es_ready`` of lane 2 must stay high. Once the event port has been idle for
8 cycles, an event of lane 2 is an error, and the lane's events before the
disable must have arrived in order, without a gap or a repeat. The
``expect.evt`` line with source 3 gives how many of a lane's events belong to
the part before the disable. When lane 0 has finished program B and every
event of it has arrived, the bench disables lane 0 as well, then enables both
lanes in one write, discards the events of lane 2 that had not come, and
releases their next words (flag bit 2). Lane 0 then gets program C from
mid-stream and lane 2 an MPEG-2 stream that starts in the middle of a picture
and has two pictures before its sequence header. Both must be checked as
programs whose parameter sets are not known, so the slices before the sets
and the pictures before the sequence header give no event. Whether the
record FIFO of lane 2 holds a faulty macroblock at the disable cannot be seen
at the ports. The ``lane_rec`` unit bench checks it instead. A FIFO that is
disabled while it holds four faulty macroblocks must give none of them after
it is enabled again.

In ``reset_ring`` the bench writes ``BUFFER_SIZE`` of lane 0 and asserts
``ring_rst_n`` after 0 to 6 bytes of the request, after its last byte, and at
every later cycle until the response has come back. After each reset it
leaves three idle cycles and reads the register back. A write cut before its
last byte must not be performed, a write whose response arrived must be, and
any other must leave either the old or the new value, never a mixture. The
values stay far above the bits that a run buffers, so that the lane's buffer
model reports nothing. The bench then sends a whole packet during the reset
and the two cycles of the release, and checks that no byte of it was taken.
``ring_out_valid`` must be low during every ring reset, and the lanes must
run on with every event as expected.

In ``reset_stc`` every lane waits at its first word with flag bit 2. The
bench then asserts ``stc_rst_n`` for five ``stc_clk`` cycles and expects one
``TIME_BASE`` event for each enabled lane ahead of the lane's other
buffer-model events. Once those have come, it releases the lanes, whose
next access units have DTS that are due at once under the old offsets, so a
checking buffer model would report ``BUFFER_UNDERFLOW``. None may come.
Lane 0 is re-armed early. The bench writes its ``TIME_OFFSET_LOW``, with the
unchanged offset, so that the request's last byte arrives after the restart
has reached the core (the fourth ``stc_clk`` edge after the release of
``stc_rst_n`` and three ``clk`` edges more) and the write lands before the
restart value is sent again without its flag, 15 ``stc_clk`` cycles later.
The bench fails the run when the last byte falls outside that window. A
restart that the core took more than once would suspend the lane again, so
lane 0 must report ``BUFFER_UNDERFLOW`` for each access unit after its hold,
all of which are due at once.

When every lane waits at its second word with flag bit 2 and 600 more cycles
have passed, the bench writes each lane's new offset from ``rearm.reg``,
``TIME_OFFSET_HIGH`` first and ``TIME_OFFSET_LOW`` last, because the write
of ``TIME_OFFSET_LOW`` re-arms the lane. The register that re-arms is the
bench constant ``OFFSET_TIME_REARM``. The remaining access units lie 2^24
ticks behind the new offset, and each must give ``BUFFER_UNDERFLOW`` with its
index counted from the lane's enable.

In ``reset_queue`` lane 0 carries one H.264 picture of 4x4 macroblocks with
``MB_BITS_LIMIT`` 16 and ``LEVEL_LIMIT`` 1, whose 30 events all fall into
one class, so their whole order is checked. Most macroblocks give two
events. Every pass starts the lane with ``ev_ready`` low.

The first eight passes reset the core early in the fill. The bench waits for
the edge at which ``ev_valid`` rises and asserts ``rst_n`` between two
``clk`` edges 0 cycles after it in the first pass and one cycle later in
each of the next seven. The first event has gone straight to the port
register. The second, which belongs to the same macroblock, goes through the
input FIFO into the SRAM in two writes (chapter *Common units*, section
*Event queue*), so the sweep puts the reset while the FIFO holds that event
and between its two writes. In a simulation that printed the queue's state,
which the bench never reads, the second event reached the queue one cycle
after the first, the FIFO held it at the first four resets, and the fourth
reset fell between its two writes.

The next nine passes drain the queue. The bench holds ``ev_ready`` low until
``QUEUE_LEVEL`` reads 27, which leaves three events in the port register and
the two read-ahead entries. It then holds ``ev_ready`` high and asserts
``rst_n`` between two ``clk`` edges once a given number of event words has
been taken, 6 in the first of these passes and one more in each of the next
seven. The reset thus falls in eight consecutive cycles of a drain in which
the SRAM refills the read-ahead entries, after an even and after an odd
number of events through them.

At every reset ``ev_ready`` is low from the next edge, and ``es_ready`` and
``ev_valid`` are checked low until the synchronized release. From the
release ``ev_ready`` is high, and ``QUEUE_LEVEL`` must read 0. The bench
writes ``config.reg`` again, and until that is done every lane is disabled,
so any event that comes is an error (reported as an event of a disabled
lane, or as unexpected for ``EVENTS_LOST``). It then restarts the lane from
its first word, and the next pass compares the events that it takes with the
head of ``expect.evt``. The last pass drains the queue to the end, and every
expected event must come exactly once. The check rests on the interface
specification, section *Resets*: ``rst_n`` clears the event queue and
disables every lane, so no event from before a reset may come after it and
none found after it may be lost or reordered.

``reset_overflow`` resets the core while the queue drops events, see *Queue
overflow* below.

Four copies of the RTL, each without one reset assignment of
``event_queue`` (the one-line change that removes it), fail the run
``reset_queue+reset_overflow``, and the other eleven runs pass each of them.
Each fault shows only when ``rst_n`` falls in the state that the table
gives, and Verilator starts every flop at 0, both in ``tb/run.sh`` and in
sign-off's build (``--x-initial unique`` without ``+verilator+rand+reset``),
so the power-up reset hides it.

.. list-table::
   :header-rows: 1

   * - Register without its reset
     - State at the reset on the present RTL
     - Errors of the run, first message
   * - ``ahead_write``, the read-ahead write pointer
     - 1, in the last fill pass and in four drain passes
     - 35 in ``reset_queue``. ``event 81000001 00080006, expected 81300001
       000001e2 (class 0 0)`` at 138,006.2 ns, in the first drain pass,
       where the first two events read from the SRAM come out swapped.
   * - ``input_count``, the events in the input FIFO
     - 1 in the first four fill passes, 8 in ``reset_overflow``
     - 4 in ``reset_queue`` and 191 in ``reset_overflow``. ``event
       81000001 000002ba of disabled lane 0`` at 18,256.2 ns, after the
       first fill reset, where the FIFO sends a stale copy of the first
       event.
   * - ``writer_half``, the SRAM writer's second-word flag
     - 1 in the fourth fill pass
     - 32 in ``reset_queue``. ``event 800002ba 01300001 of disabled lane
       0`` at 55,843.8 ns, where the SRAM gives an event made of the
       first event's second word and the second event's first word.
   * - ``lost_count``, the count of dropped events
     - 70 in ``reset_overflow``
     - 1 in ``reset_overflow``. ``unexpected event f3100000 7ffc0046 (class
       2 7)`` at 531,931.2 ns, an ``EVENTS_LOST`` event with the count from
       before the reset, right after the release.

Sign-off's ``faults`` check plants each change from its patch under
``tests/faults/`` (``queue_ahead_write_reset.patch``,
``queue_input_count_reset.patch``, ``queue_writer_half_reset.patch`` and
``queue_lost_count_reset.patch``) and passes only when the run
``reset_queue+reset_overflow`` goes from pass to fail. That check runs with
``make signoff``, not with ``make function``.

Queue overflow
~~~~~~~~~~~~~~

In ``backpressure`` the bench holds ``ev_ready`` low until every word has been
taken and 4,000 further cycles have passed. Each lane is drained before its
second access unit, and the three lanes start it in the same cycle (flag bits
1 and 3), so their faulty macroblocks, many of which break two rules, finish
close together while the queue is nearly empty. The queue then holds 267
events (the port register, two read-ahead entries, 256 in SRAM and the
eight-entry input FIFO, as the chapter *Common units* gives them, and the
bench constant ``QUEUE_CAPACITY``) and has dropped the rest. Because the queue
keeps the events that were found first, each class must deliver the leading
part of its expected events, 267 in all, and then one ``EVENTS_LOST`` event
whose detail is the number of expected events less 267. ``QUEUE_LEVEL`` must
read 256 while the queue is full and 0 at the end. An event dropped while the
queue still had room shows up as a class whose events arrive out of order.

In ``reset_overflow`` the three lanes carry legal streams with the same
limits, which give 339 events. The bench holds ``ev_ready`` low, and once
every word has been taken and ``QUEUE_LEVEL`` reads 256 it asserts ``rst_n``
as in ``reset_queue``, with the same checks until the lanes restart. The
lanes are then still decoding their last words, whose events the full queue
drops and counts. In a simulation that printed the queue's state, the count
was 70 at the reset and its last increment came 40 cycles before it. After
the release the bench writes ``config.reg`` again, starts every lane from its
first word with ``ev_ready`` low and checks the second overflow as in
``backpressure``: the leading 267 events and one ``EVENTS_LOST`` event with
72, the events of the second pass less 267. The interface specification,
section *Event queue*, counts every dropped event in a later
``EVENTS_LOST`` event and starts the count again from 0 once it is queued,
and ``rst_n`` clears the queue, so a count kept through the reset shows as an
``EVENTS_LOST`` event before the lanes restart, or as a larger count in the
second overflow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measurement
   * - ``lane_mbps``
     - ``workload``
     - For each lane, 80 times the stream bits taken (eight for each valid
       byte) divided by the cycles from the first to the last word taken,
       both included. The lowest lane is reported.
   * - ``event_latency_cycles``
     - ``latency``
     - For each probe word, the clock cycles from the edge that takes it to
       the first cycle in which ``ev_valid`` is high with the first word of
       the lane's next event. The largest is reported. The interface
       specification gives 8 for such a word, and the run fails for any
       probe above 8 (bench constant ``PROBE_LATENCY_CYCLES``). The
       block's event-latency limit of 8 cycles counts from the decode of the
       last codeword, three cycles after the acceptance.
   * - ``cycles``
     - every run
     - ``clk`` cycles of the run, over all of its cases.

Netlist simulations
-------------------

Two short simulations run on a gate-level netlist of the block with Icarus
Verilog, the kit's functional cell models (with a unit delay on every flop)
and the SRAM models of the bench. Each takes the netlist as ``NETLIST``,
which is the placed netlist ``build/vld/placed.v`` unless you name another::

   make scan-sim                      # placed netlist
   make scan-sim NETLIST=build/vld/final.v
   make reset-sim
   make scan-sim-selftest reset-sim-selftest

The scan shift simulation holds ``test_mode`` and ``scan_en`` high and the
resets released, and drives one 20 MHz clock into ``clk``, ``ring_clk`` and
``stc_clk``. It shifts random bits into every chain from power-up and takes
as the chain's length the number of cycles until the first 64 bits of the
pattern appear at its ``scan_out``. Because every flop starts unknown, nothing
else can match them. A chain whose pattern has not come out after twice the
even share of flops (2,464 cycles) is broken. The simulation then shifts on
until twice the longest length has come out of every chain and compares each
bit. The lengths must lie within one flop of each other, and their sum must
equal the number of flop cells that a separate count finds in the netlist.
The eight chains are shared out over four simulations (``JOBS``), in which
the chains under test carry random bits and the others shift zeros. This
keeps the whole check to about five minutes.

The reset simulation starts with the three resets asserted, the three clocks
at their functional periods with unrelated phases, and every input idle and
known: no stream word, ``ev_ready`` high, no ring byte, ``scan_en`` and
``test_mode`` low. It releases ``stc_rst_n``, then ``rst_n`` 12 ``clk``
cycles later and ``ring_rst_n`` after 12 more, which is the order of the
top-level testbench, and runs 400 further ``clk`` cycles. Each control output
(``es_ready`` of every lane, ``ev_valid`` and ``ring_out_valid``) is sampled
at every edge of its own clock. It must be low while its reset pin is low and
known from the fourth edge after the pin rises. ``ev_data`` and
``ring_out_data`` must be known whenever their valid is high. ``scan_out``
is a test output, which the specification leaves undefined in ``func`` (see
*Test* in the specification), so the simulation reports the number of cycles
in which it is unknown and does not judge it.

Each check is shown to fail on damaged copies of the netlist.
``scan-sim-selftest`` opens the scan input of one flop in one copy and adds a
flop that no chain passes in another, and ``reset-sim-selftest`` ties the
reset pin of the ``ev_valid`` register high. A self-test passes only when
the check fails the copy with the matching error.

The first two results below are from the placed netlist of run r03 (run
record *Edge channels and a second repair after legalization*), with the
chain order ``stc_clk``, ``clk``, ``ring_clk``, 10,281 scan flops and two
lockup latches. The self-tests ran on the placed netlist of the working tree
of commit ``0a17e63`` (9,788 scan flops), the run that the same record names
for comparison.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make scan-sim``
     - ``SCAN PASS``. Chain 0 holds 1,286 flops and chains 1 to 7 hold
       1,285, which is 10,281 of the 10,281 flops in the netlist. Every
       chain passed 2,572 random bits without a mismatch, with four
       simulations at once.
   * - ``make reset-sim``
     - ``RESET PASS``. Every control output was known and low from the
       first edge of its clock until its release, and known afterwards.
       ``es_ready`` was high on every lane at the end, with ``ev_valid``
       and ``ring_out_valid`` low.
   * - ``make scan-sim-selftest``
     - Chain 0 broken with one scan input open (8,564 flops found on the
       chains), and 9,788 flops on the chains against 9,789 with the added
       flop. Both copies failed. 11 min.
   * - ``make reset-sim-selftest``
     - ``ev_valid`` unknown in reset and after the release. The copy
       failed.

Neither simulation has timing, so hold on the scan path and the lockup
latches is left to static timing in the shift mode. The reset simulation
shows the outputs known after a reset with the lanes disabled and no
traffic, not in every later state.

Surviving mutants
-----------------

``make function`` counts only the top-level bench. Its figures and the
outcome of every mutant that it has let survive are below. A survivor that
a unit bench catches is listed as caught with that bench. A survivor that no
input can expose is listed with its equivalence proof, which
``tb/formal/run.sh`` repeats (see *Mutant proofs*).

The figures of ``signoff run signoff/vld.toml --only
lock,design,bench,mutants,coverage`` on the RTL of commit ``536c0a5``, with
the bench that holds ``reset_queue`` and ``reset_overflow``, are these. The
lock check passed with the locked limits.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 17 of 17 items passed
   * - ``mutants``, all modules
     - 26 of 30 caught (86.7 %, bar 85 %), 4 survivors
   * - ``mutants``, control logic
     - 18 of 20 caught (90 %, bar 70 %), 2 survivors
   * - ``coverage``
     - 97.2 % of lines, 95.0 % of branches

The mutants of ``size_holds`` in the clear of a lane's overflow flag by a
write of ``BUFFER_SIZE`` (stuck at 1 and inverted) are caught by the run
``buffer+size_window+size``, in the step of the ``size`` case that writes a size below
the fullness. ``signoff run signoff/vld.toml --only
lock,design,bench,mutants`` on the RTL and bench of commit ``9686fb6`` catches
both, with 26 of 30 caught over all modules and 19 of 20 in control logic
(95 %). Its one control survivor is the ``engine_blind_now`` row below, and
the ``bs_start_code`` mutant was set aside there as a change of scan mode
only.

The six survivors are the rows below up to the ``bs_start_code`` row and the
last row: four of all modules and two of the control logic. Four are caught
by unit benches and two are proved equivalent, and none of the six is
counted as caught by ``make function``, which runs the top-level bench
alone.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Test or proof
   * - ``coef_neighbours`` of lane 2, ``width[6]`` stuck at 0 in
       ``write_resolved``
     - Caught by a unit bench. An entry that ends before its column is
       known waits until the column tracker is at most a row behind it
       (``write_delta`` below ``width``). The stuck bit shortens that row by
       64 macroblocks in pictures 64 to 120 macroblocks wide. While the
       tracker moves on, the entry then finds its column one cycle later
       from behind, which changes no output. When the tracker stops short of
       the entry, at a slice that starts less than a row before it, the
       entry never finds its column and the fetch of the slice's first
       macroblock waits forever. The late slices of the ``coef_vld`` bench
       only pass the entry on the way, so the bench as it stood passed the
       mutant.
     - ``coef_vld`` unit bench, overlap run, and ``run.sh --mutant-width``,
       which fails from the first overlap frame on (63,009 errors, the first
       being ``nbr_ready never rose``). At the top level an I_PCM
       macroblock takes at least 96 cycles for its samples, while the
       tracker finds a slice's first column within about 16 cycles, so no
       entry is expected to wait there. That is an argument, not a proof,
       and the mutant stays a survivor of ``make function``.
   * - ``sync_2ff`` of ``stc_time``, first stage inverted
     - Caught by a unit bench. The inversion turns a core reset released
       with the toggle low into one extra toggle edge, which raises
       ``time_valid`` with the held base and restart flag. At the ports
       nothing shows it, because every lane is disabled after ``rst_n``,
       so the mutant stays a survivor of ``make function``.
     - ``stc_time`` unit bench and ``run.sh sync_inverted``, which fails
       at the first reset (13 values with 2 restarts, expected 12 and 1)
       and at the core reset released with the toggle low (1 value where
       none is allowed). The bench as it stood caught it already.
   * - ``lane_rec``, ``rec_valid`` stuck at 1 in ``pop``
     - Equivalent. ``pop`` only feeds ``load_output``, which is
       ``!rec_valid || pop``, and ``!rec_valid || (rec_valid && rec_ready)``
       equals ``!rec_valid || rec_ready`` for every input.
     - ``tb/formal/run.sh``, proof ``lane_rec_pop``: 640 of 640 matched
       signals proved, with no constraint on ``rec_ready``. The
       ``lane_rec`` unit bench passes the mutant (``run.sh --mutant
       pop_without_valid``).
   * - ``coef_run_before``, ``!match`` stuck at 1 in ``fits``
     - Equivalent inside ``coef_vld``. The stuck term adds a fit only while
       ``room[11]`` is set, and ``coef_vld`` forms ``room`` as a thermometer
       code of ``win_bits``, so every run_before codeword (1 to 11 bits)
       fits then anyway. The module alone, with any ``room`` vector, is not
       equivalent.
     - ``tb/formal/run.sh``, proof ``coef_run_before_fits`` on the whole
       ``coef_vld``: 3,111 of 3,111 matched signals proved.
   * - ``bs_start_code`` of lane 0, ``zero_run[i] >= 2'd2`` inverted in
       ``run_dropped`` (control logic)
     - Caught by a unit bench. The H.264 zeros that the window shows early
       are withdrawn only when the next word drops them, by a third zero or
       by the ``01`` of a start code. The inverted condition drops them at
       the first or second zero of a run and keeps them at a third. After a
       word that ends in one shown zero, a word that starts with ``00 03``,
       or the one-byte word ``00``, then withdraws that zero, so the byte is
       lost or shown twice. After two shown zeros a third zero no longer
       withdraws them.
     - ``bs_frontend`` unit bench and ``run.sh --mutant
       tail_dropped_by_zero``, which fails seeds 1, 2 and 3, with seed 1 in
       the second phase (``segment 6 shows 16 bits at bit 712 of 704``).
       The bench as it stood caught it already. Its coverage point for one
       shown zero followed by a word that starts with a second zero and
       keeps the run makes sure that the case is reached (56 times with
       seed 1).
   * - ``coef_neighbours`` of lane 1, ``load_pending`` inverted
     - Caught by the top-level bench since the SRAM models follow the
       kit's read timing. The inverted register loads the above entry two
       cycles after the fetch and then again in every idle cycle, and with
       the kit's read timing the late load takes the all-ones word.
     - ``make function``. A copy of the RTL with the register inverted in
       lane 1 fails 9 of the 12 runs on lane 1's events. The ``coef_vld``
       unit bench fails it too.
   * - ``buf_model``, ``overflowing[n] & lane_hot[n]`` stuck at 0 in the
       select of ``lane_overflowing``
     - Caught by the top-level bench and by a unit bench. Without its flag
       in the select, a lane reports ``BUFFER_OVERFLOW`` again at every
       service while its fullness stays above ``BUFFER_SIZE``. The
       ``buffer`` case passed the size on lane 1 alone, so the term of
       another lane went unchecked. Lanes 0 and 2 of that case now pass
       their sizes too and stay above them.
     - Bench case ``buffer``. Copies of the RTL with the term stuck in lane
       0, 1 or 2 repeat ``BUFFER_OVERFLOW`` 46 of lane 0, 52 of lane 1 or
       21 of lane 2 and fail. The ``buf_model`` unit bench with ``run.sh mutant
       select_without_overflow`` fails with the term stuck in each of its
       four lanes (11,235 to 36,342 errors).
   * - ``buf_model``, ``engine_blind_now`` stuck at 1 in
       ``!engine_blind_now``, where a start clears ``overflowing``
     - Caught by a unit bench. The stuck term keeps a lane's overflow flag
       at a start that finds the fullness before it within
       ``BUFFER_SIZE``. While the size stays the same, the fullness falls
       only when an access unit leaves in a service, and that service
       clears the flag itself. A write of ``BUFFER_SIZE`` that holds the
       fullness clears the flag too, so a size raised through the
       registers does not show the mutant either. The unit bench shows it
       by raising ``buffer_size`` without the write strobe just before a
       start: the start finds the fullness within the new size, and the
       next pass of it is not reported. No top-level run can do that, so
       the mutant stays a survivor of ``make function``.
     - ``buf_model`` unit bench, phase ``overflow after the size is raised
       at a start``, on every lane and at every phase of the service, and
       ``run.sh mutant start_keeps_overflow``, which fails with the term
       stuck in each of its four lanes (35 of 36 phases, 70 errors each).

Mutant proofs
~~~~~~~~~~~~~

``tb/formal/run.sh`` (``make proofs``) puts each equivalent mutant into a
copy of its module and proves with Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``, ``equiv_status -assert``) that every register and output
of the unit equals the unchanged RTL. The mutated signal itself is left out
of the matching. Beside each proof a control mutant that does change the
unit (``rec_ready`` stuck at 1 in ``pop``, and a missing run_before code
fitting at one bit) must fail its proof, and the script fails if either
control is proved. Both proofs and both refutations are decided, in about
1.5 minutes on one thread.

Unit benches
------------

Each unit has its own bench under ``tb/unit/``, described in the unit's
chapter, and ``make test-units`` runs all of them. The record FIFO
(``tb/unit/lane_rec``) has a bench of its own, written from the record FIFO
section of the chapter *Lane front end and shell*. The MPEG-2 syntax bench
has held-end cases, in which the last word of a slice, a header or a
sequence end code arrives 60 cycles late and the segment's end 60 cycles
after it, and a model run that holds the end of every picture in the same
way.

Listed misses
-------------

A check that fails on the present design stays in its bench as a listed
miss. The normal run of the bench leaves it out, and the bench's
``listed-misses`` mode runs it alone. That mode passes only while every
listed miss still fails in the way the table gives, and it fails with a
request to move a miss off the list as soon as the miss passes. ``run.sh``
without a mode runs the bench and then its listed misses, so
``make test-units`` runs both.

.. list-table::
   :header-rows: 1

   * - Design review row
     - Check
     - Command
     - Failure on the present design
   * - 35
     - ``buf_model`` unit bench, listed miss: 62 (30) starts on every lane
       at once, 2 ``LANES`` cycles apart, each with an event of its own, in
       18 phases (three rotations of the lane kinds, three phases of the
       time step, the output free or held for 2 ``LANES`` cycles twice).
       Every index is counted, every event comes in order and no
       ``BUFFER_RANGE`` is given.
     - ``tb/unit/buf_model/run.sh listed-misses``
     - Four lanes: 26 ``BUFFER_RANGE``, 31 events missing and 52
       unexpected, all in the held phases. Five lanes: 35, 39 and 66.
   * - 37
     - ``buf_model`` unit bench, listed miss ``second overflow after a
       restart``: unit 1 passes ``BUFFER_SIZE``, unit 2 restarts the model
       with a DTS step above 8191 ticks and passes the size again with the
       model's own count. No unit is ever due. Only ``BUFFER_OVERFLOW`` 1
       and ``BUFFER_RANGE`` 2 may come.
     - ``tb/unit/buf_model/run.sh listed-misses``
     - A third event, ``BUFFER_OVERFLOW`` 2, with four lanes and with five
       (2 errors each).

The top-level bench has no listed miss.

Row 31 of the design review is fixed in the bench. ``h264_syntax_tb``
declares the outputs ``rec_early`` and ``rec_block_armed``, so it builds on
the present RTL and passes its normal runs. The scripts of ``h264_syntax``
and ``lane`` remove the last binary before they build and fail when
Verilator fails, as the other bench scripts fail when their build fails, so
a bench that does not build never runs an old binary.

Row 32 of the design review is fixed in the design. Its cases, ``12 PPS
scaling lists after a switch of the standard`` and ``12 PPS scaling lists
after a switch with an MPEG-2 write``, run in the normal runs of the
``h264_syntax`` bench, which has no listed miss.

Rows 34, 38 and 41 are fixed in the design. Row 34's check runs in the normal
run of the ``lane`` bench (phase 8) and in the top-level case
``switch`` (run ``review+switch``). Row 38's checks run in the normal runs
of the ``buf_model`` bench (phase ``overflow after a write of BUFFER_SIZE
that holds the fullness``) and in the top-level case ``size`` (run
``buffer+size``). On the RTL of commit ``8439ba0``, before both mends, the
runs ``review+switch`` and ``buffer+size`` fail in those cases alone. The
``size`` case also writes a size below the fullness on every lane, which
must keep the overflow flag, so a clear of the flag by that write shows as
an extra ``BUFFER_OVERFLOW`` before the fullness is back within the size.

Row 43 is fixed in the design. Its five streams run in phase 9 of the
normal run of the ``lane`` bench. On the RTL of commit ``0ed23b2``, before
the mend, the three slice-header streams gave no event or ``MISSING_PS`` 1
in place of ``SYNTAX_TRUNCATED`` 0x32, and the two PPS streams gave
``SYNTAX_MARKER`` 0x2A in place of ``SYNTAX_TRUNCATED`` 0x28, with every
other phase passing.

Row 41's checks run in the normal runs of the ``buf_model`` bench (phase
``write of BUFFER_SIZE while a service or a start compares``) and in the
top-level case ``size_window``, the ``size`` case with 10 cycles instead of
20 in the steps below the fullness. Right after the ``buffer`` case, its
write of 8,072 bits on lane 0 lands in the cycle in which the lane's service
loads ``BUFFER_SIZE`` for its compare, so the run ``buffer+size_window+size``
takes the case in that place. The failure depends on the phase of the
service at the write, so the case passes on the RTL before the mend when it
runs alone or after ``size``. On the RTL of commit ``50ae089``, before the
mend, the run fails in ``size_window`` alone with ``unexpected event
82100000 7ffc0001 (class 1 0)`` at 797,668.8 ns, and the ``buf_model``
phase fails with 116 errors with four lanes and 145 with five.

What is not checked
-------------------

The bench reads ``PICTURE_COUNT`` only after every lane has ended, when the
register equals the parser's count. How it follows the records while they
wait is not checked at the ports, so a fault that makes it load the record
field in every cycle passes every run. The ``lane_rec`` unit bench checks
``picture_count`` in every cycle and fails that fault (``run.sh --mutant
count_every_cycle``).

Each of the 21 reset assignments of ``event_queue`` was removed in turn from
a copy of the RTL, and the twelve runs were started on every copy. Fifteen of
the copies fail, thirteen of them in ``reset_queue+reset_overflow`` alone,
and six pass every run. In those six the register cannot change an output,
as read from the RTL and not proved. ``ev_data`` and ``second_word`` are
loaded before they are used. ``head_wait``, ``bucket_turn`` and
``read_issued_half`` are written at the first clock edge after the release,
before they can take effect, and ``read_issued`` can at most write the first
word of a read-ahead entry that is written again before it is sent. The
``event_queue`` unit bench asserts ``rst_n`` only at its start, and it passes
the copy without the read-ahead write pointer's reset.

``scan_en`` and ``test_mode`` stay low, and the scan chains are checked by
their own shift simulation. ``ring_out_data`` and ``ev_data`` are not judged
while their valid signal is low.

One case of the shown zeros of an H.264 NAL unit is not reached by any
bench: the ``bs_frontend`` bench never has a decoder read into the shown
zeros in the cycle in which the next word withdraws them. That bench also
holds ``win_show_tail`` high throughout, as the parser does in slice data,
so the gate that keeps the zeros from headers is exercised only by the
``lane`` bench's header streams.

A lane counts as drained after a fixed wait, not by observation, so a lane
that decodes very slowly would show a larger latency rather than an error.
In ``reset_stc`` the access units before the restart have DTS far ahead of
the lane's time, because the restart clears the buckets at a time that
depends on the clocks. In ``backpressure`` and ``reset_overflow`` the
expected ``EVENTS_LOST`` count rests on the queue capacity of 267 events,
which holds only while events arrive no faster than one every second cycle.
Neither run fills the queue's input FIFO while the SRAM has room, so a queue
that drops events as soon as that FIFO is full passes both. Such a queue
fails the ``event_queue`` unit bench.

The ``coef_vld`` unit bench fails with seed 6 (``nbr_ready 4 cycles after
mb_start of the next address``, MBAFF picture 12, macroblock 47). The slice
starts at an I_PCM macroblock that the bench ends within four cycles, before
the column tracker reaches its pair, and the bench's three-cycle bound on
``nbr_ready`` makes no exception after a slice start. The unit stalls one
cycle and gives the right counts. The unit also holds one waiting I_PCM
entry, so a second I_PCM that ends while the first one's entry still waits
replaces it. From the H.264 parser an I_PCM macroblock takes at least 96
cycles and the tracker needs about 17, so neither state is reached at the
ports. The default seed and seeds 2 to 5 pass, and CI runs the default seed.

An MPEG-2 sequence header or sequence extension that arrives inside a
picture, after its picture header, is judged differently by the model and by
reading the parser's RTL. On a fault the model clears its sequence and skips
the rest of the picture's slices without an event, and even a good sequence
header there changes how the model judges the rest of the picture. The parser
keeps what it read at the picture start code and parses those slices. No
case and no unit-bench test sends such a stream, so the difference is not
checked, and the specification does not state the case.

A probe of the ``stc_time`` unit bench that releases the core reset with the
toggle high, rather than low as the bench does, shows ``time_valid`` once,
at the load after ``rst_n`` (one value within six ``clk`` cycles of the
release), with the held restart flag as ``time_restart``. The chapter
*Common units* says that this load raises neither. Every lane is disabled
then, so no event follows, but the RTL and the specification differ there,
and no bench checks that case.

The stream mix of the generator's H.264 High-profile frames of 8 by 6
macroblocks with no intra, PCM, NxN or skipped macroblocks, a coefficient
density of 0.2 and a generator macroblock limit of 40 bits is not among the
bench's cases. The directed cases that the table of fixed faults names
check its faults. The mix was replayed with the earlier generator,
model and design on seeds 1 to 120 (four pictures each, lane
``MB_BITS_LIMIT`` 1). Seed 39 gave a mismatch that the ``coef_vld`` fault
explains, and no seed gave the exact event of the first report, whose seed
and picture count are not known. The ``no_stop_bit`` case gives that event
directly.

Fixed faults
------------

Each fault below was first shown by a test that failed on the design or
model before the fix, and the test stays in.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test that shows it
     - Fix
   * - A PPS with slice groups was stored as unsupported right after
       ``num_slice_groups_minus1``, so a fault in a later field went
       unreported and a PPS with CABAC and slice groups gave reason 2
       instead of 1.
     - ``h264_syntax`` unit bench: the slice group map of every type up to
       ``rbsp_trailing_bits``, 300 slice group ids with
       ``weighted_bipred_idc`` 3, map type 2 with
       ``num_ref_idx_l0_default_active_minus1`` 32, a cut inside
       ``run_length_minus1`` and CABAC ranked ahead of slice groups (11
       cases failed). Bench run ``faults_h264`` (PPS with slice groups and
       a fault after the map, of map types 0, 2, 4 and 6, which the earlier
       design stored as unsupported, 28 errors).
     - The parser reads the map and goes on with the PPS.
   * - ``first_mb_in_slice`` from 4096 to 8191 in an MBAFF frame was
       doubled into 13 bits and wrapped, so 4096 and 4097 passed the range
       check.
     - ``h264_syntax`` unit bench, MBAFF ``first_mb_in_slice`` 4096, 4097,
       6000 and 8191 (the first two failed with a slice record).
     - Bit 12 of the value is out of range in an MBAFF frame.
   * - A PPS after a 4:4:4 SPS read 8 scaling list flags instead of 12.
     - ``h264_syntax`` unit bench, 12 PPS scaling lists after a 4:4:4 SPS
       (failed with ``SYNTAX_MARKER`` at ``rbsp_trailing_bits``).
     - A 4:4:4 mark for each SPS id.
   * - The ``total_zeros`` no-match fault was missing from the interface
       specification's checks table. The design and the model already gave
       ``SYNTAX_VLC`` 0x54.
     - Bench run ``faults_h264`` (a ``total_zeros`` of nine zero bits at
       TotalCoeff 1 on every lane) and the ``coef_vld`` unit bench case
       ``total_zeros matches no code``.
     - The row is in the table.
   * - The stream mix above gave ``SYNTAX_TRUNCATED`` at ``mb_skip_run``
       that the model did not predict. Reading the bits showed three causes.
       Both generators left out a macroblock that stayed above their bit
       limit after 20 attempts, so the streams were not legal. The model's
       ``more_rbsp_data()`` was false when no one bit was left, so a slice
       whose last element took the stop bit ended without an event, while
       the design reported the truncation. And ``coef_vld`` missed the one
       cycle in which the window showed a spent NAL unit while it waited for
       nC, and decoded the next NAL unit's bits.
     - Model tests ``test_generator_keeps_every_macroblock`` and
       ``test_more_rbsp_data_needs_the_stop_bit_ahead``, which fail on the
       earlier model. Bench run ``faults_h264`` with the faults
       ``truncate_before_token`` (lane 2 gave ``COEF_RANGE`` from the next
       NAL unit instead of ``SYNTAX_TRUNCATED`` 0x52 on the earlier design)
       and ``no_stop_bit``. The mix with the earlier generator, seeds 1 to
       60 (42 of them with left-out macroblocks), replayed on the fixed
       design and model without a mismatch.
     - The generators keep the last attempt, the model reads a rest
       without the stop bit as more data, and ``coef_vld`` counts a window
       with ``win_first`` as empty and ended.
   * - An MPEG-2 slice end held behind a stuffing zero byte (design review,
       row 17).
     - Bench run ``latency``, lane 1 (59 cycles on each of 10 probes on the
       earlier design), the ``bs_frontend`` unit bench and the
       ``mpeg2_syntax`` held-end case with a stuffing byte.
     - A slice keeps its zero bytes at once.
   * - An H.264 macroblock that ends in a zero byte at the end of a word
       waited for the next word, because the start-code stage held the
       zero as a possible trailing zero (design review, row 30).
     - Bench run ``latency``, lane 0 (59 cycles on the zero-byte probe on
       the earlier design), and the ``bs_frontend`` unit bench, phase
       ``h264 paced 51`` (seed 1: 15 bytes decodable up to 54 cycles after
       their own word).
     - The window shows held H.264 zeros in slice data while no further
       word is in the lane and withdraws them when the next word drops them.
   * - An MPEG-2 header codeword that a segment ended at a codeword
       boundary was judged on the next segment's bits, so an empty picture
       start code gave ``SYNTAX_RANGE`` 0x87 instead of
       ``SYNTAX_TRUNCATED`` 0.
     - ``lane`` unit bench, phase 4 (an empty picture start code at each
       byte of a word, all four failed), and the ``mpeg2_syntax`` unit
       bench case ``headers that end where the next segment begins``.
     - The parser chooses the field and the code of a cut header codeword
       from the thermometer that already masks the next segment.
