Design review
=============

The plan of the block was reviewed before design work started, against the
requirements alone, by reviewers who had no part in it. A finding is listed
only when a concrete case, worked through the plan, shows the fault. The
table keeps every finding with its severity, its fix or the reason for none,
and the test or run that checks it.

Later findings are kept in the same table:

* Rows 12 to 15 are faults in the plan found during design and the first
  runs.
* Rows 16 to 19 come from a review of the plan after its structure changed,
  held in the same way as the first and likewise stopped at a few faults.
* Rows 20 to 25 are cases from a second reading of the plan against the
  requirements. Each was worked into a directed test and run on the design,
  and the row says whether the design needed a fix.
* Rows 26 and 27 are faults of the design found by directed experiments
  during the mutation analysis.
* Rows 28 and 29 are open faults found while the tests and the meeting
  cases of the interface specification (section *Shared resources*) were
  written.
* Rows 30 to 32 come from a review of the chapters that the RTL timing round
  and the six fault fixes after row 29 changed. Each was shown by a directed
  test that failed on the design of that time.
* Rows 33 and 34 are faults found while switches of ``LANE_CONFIG`` were
  tested.
* Row 35 is a fault found by a stress test of the buffer model's start
  engine. It stays open for long holds of the event output.
* Row 36 is a fault of the fix of row 30, found while that fix was
  designed.
* Row 37 is an open fault found by the buffer model's stress test, and row
  38 one found by a probe of its unit bench. Row 39 is an open fault of the
  neighbour unit found while a mutant test was written.
* Row 40 is a limit of the fix of row 38, found by reading the mended
  buffer model.
* Row 41 is a fault of the fix of row 38, found by the extended top-level
  case of that fix.
* Row 42 is a limit of the fix of row 41, found while that fix was made.

Each reviewer's list stops at five faults, so the table does not say that
the rest of the plan is sound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane 0 carries a program with DTS near ``0x0_0100_0000`` and lane 1
       one near ``0x1_4000_0000``. With one shared time base every access
       unit of lane 1 looks hours overdue and underflows. Loading a
       Gray-coded time base changes many bits at once, so the core can
       sample a value far from both, and a time-base reset does the same.
     - high
     - The time base runs free and is never loaded. Each lane has its own
       33-bit ``TIME_OFFSET``. The base crosses as held binary data with a
       toggle handshake and a restart flag.
     - Bench run ``review`` (lanes with far-apart DTS and offsets, no
       event) and run ``reset_stc`` (one ``TIME_BASE`` event for each
       enabled lane). Unit bench of ``buf_model``.
   * - 2
     - A P slice codes macroblock 1320 with a count of 5 in block 10, then
       ``mb_skip_run`` = 239 skips the rest of row 11 and all of row 12.
       Macroblock 1560 reads count 5 from row 11 and chooses the wrong
       ``coeff_token`` table.
     - high
     - After a skip run the lane writes zero entries for the skipped
       macroblocks that stay above neighbours, oldest column first. A
       ``coeff_token`` whose above entry is still pending waits.
     - Bench run ``review`` (skip runs across rows followed by coded
       macroblocks) and run ``real`` (x264 streams).
   * - 3
     - An MBAFF field macroblock needs the top or the bottom macroblock of
       the above pair by that pair's field mode, which is stored in the same
       words. For an I_16x16 macroblock after ``mb_skip_run`` the dependent
       second read lands one cycle after the DC ``coeff_token``.
     - high
     - A 120-bit register per lane holds the above pair row's field flags.
       Reads start as soon as the pair address is known, and a
       ``coeff_token`` waits until its counts are registered.
     - Bench run ``review`` (MBAFF I_16x16 after skip runs) and run
       ``real`` (x264 MBAFF stream), with no event and no loss of sync.
   * - 4
     - The 8-cycle event latency was counted from the arrival of a word.
       One word can hold 32 codewords, so a macroblock's last codeword can
       be decoded 15 or more cycles after its word arrives.
     - high
     - Latency counts from the cycle in which the lane decodes the codeword
       holding the macroblock's last bit. The pipeline gives 4 cycles from
       there and 7 from the acceptance of a word whose first codeword ends a
       macroblock.
     - Bench run ``latency``, figure ``bench_event_latency_cycles``, goal at
       most 8.
   * - 5
     - A word with ``es_bytes`` = 2, or one that loses an emulation byte,
       leaves bytes in the FIFO that never form a whole word, so the last
       bits of a macroblock wait for the next word. A six-bit pointer at 64
       wraps to 0 and decodes stale bits.
     - medium
     - The window is refilled by bytes and carries a count of valid bits.
       It is kept aligned, and the refill position comes from registered
       state.
     - Bench run ``review`` (short words, emulation bytes, a lane paced at
       one word every 51 cycles) and the unit bench of ``bs_frontend``
       (window empty and full).
   * - 6
     - With ``LANES`` = 5, five slices of 128 words need 640 words of a
       512-word macro and the bucket store needs 320 of 256. Lane 4's
       addresses fall off the macro.
     - high
     - Slices are a power-of-two size from ``LANES`` (128 words at 3 or 4
       lanes, 64 at 5). A parameter set whose id lies beyond the slice is
       reported once as unsupported, and slices that use it are skipped.
     - Trial synthesis at 3 and 5 lanes (run record). Bench run ``review``
       (a PPS id beyond the slice).
   * - 7
     - The ring writes a register and raises its request. The core samples
       the held data just as ``ring_rst_n`` clears it, and applies a word
       that is partly new and partly the reset value.
     - high
     - The configuration registers live in the core. The held address and
       data have no reset. After its reset the ring node raises no request
       until the acknowledge is low. An access completes with its data or is
       never performed.
     - Unit bench of ``ring_node`` (``ring_rst_n`` at each phase of a write,
       then a read-back) and bench run ``reset_ring``.
   * - 8
     - "Every port accepts a transfer in the first cycle after reset" was
       false. The ring has no ready signal and its reset release is
       synchronized, so a byte in the first ring cycle is dropped. After
       ``rst_n`` the lanes waited for a configuration reload of unknown
       length.
     - medium
     - Release means the synchronized release. The ring master leaves three
       idle ring cycles, and earlier bytes are dropped. After ``rst_n`` the
       lanes are disabled, and a disabled lane accepts and discards stream
       words.
     - Bench runs ``reset_core``, ``reset_ring`` and ``reset_stc``, each
       with an access in the first cycle after the release.
   * - 9
     - A five-level shifter before the length decode, a 32-bit leading-zero
       count, the table, a six-bit add and the next-state logic in one cycle
       come to about 10.5 ns before derates at the slow corner, against
       9.9 ns.
     - high
     - The window is kept aligned, so the loop holds one shifter and no
       wide carry chain. The leading-zero count and the tables run in
       parallel, and the next kind is decoded beside the length. The loop's
       path is reported at every synthesis and placement.
     - Placed timing at the slow corner within 5 % of the period, with the
       loop's worst path in the run record.
   * - 10
     - The kit's Liberty gives the 152 address and mask pins of the seven
       macros a 0.04 ns transition limit, which no cell meets. Repair stops
       at the slow corner and the electrical check fails.
     - high
     - The flow reads a run-time copy of the view with 0.2 ns on the address,
       mask and control pins, so its repair holds them to 0.2 ns. The
       constraints cannot state a limit on a pin, so the 152 pins are listed
       for sign-off with that reason, and sign-off holds them to the
       constraints' 0.75 ns.
     - Sign-off electrical check on the final layout; the flow's final
       timing report for the 0.2 ns.
   * - 11
     - A front-end clock gate drives about 300 flops, so the tree builder
       adds buffers below it. The nets from the tap to the gate and from the
       gate to those buffers are single-width nets on met1 to met4, against
       the rule that no trunk segment lies below met4 or at single width.
     - high
     - Every clock net but the leaf nets follows the trunk rule, the nets
       into and out of clock gates included. Clock gates are split so that
       each drives one leaf cluster.
     - The project's trunk check over every clock net of the routed design,
       seen once to fail on a single-width trunk net.
   * - 12
     - The plan estimates about 8,800 cells a lane for a block of about
       38,000 cells. The first synthesis of the full function measures about
       27,700 cells a lane (about 11,200 in the two syntax parsers together and
       9,900 in the coefficient decoder), and 124,905 cells at four lanes.
     - high
     - ``LANES`` is 3, the accepted value nearest the target. The size miss
       stays open.
     - Trial synthesis at 3, 4 and 5 lanes (run r01).
   * - 13
     - An MPEG-2 sequence extension with ``low_delay`` 0 ends in a zero byte,
       followed by the next start code. With zero bytes before a start code
       cut from the segment, as the plan has it for both standards, the
       header ends early and every real MPEG-2 stream gives
       ``SYNTAX_TRUNCATED`` and then ``MISSING_PS`` on every picture.
     - high
     - In MPEG-2 a segment keeps every byte up to the next start code
       prefix, and a slice ends on 23 zero bits.
     - Unit bench of ``bs_frontend`` (segments ending in zeros, stuffing) and
       bench run ``real`` (ffmpeg streams).
   * - 14
     - An event takes two words of the 32-bit queue SRAM, whose port 0 writes
       one word a cycle, while the legality unit can give one event a
       cycle. Two macroblocks with three faults each give six events in six
       cycles. The SRAM takes three of them in that time, and the plan's
       single bypass register cannot hold the rest.
     - medium
     - A four-event input FIFO absorbs bursts. An event that finds no room is
       dropped and counted, and the interface specification states that a
       burst can be dropped while the SRAM still has room.
     - Unit bench of ``event_queue`` and bench run ``backpressure``.
   * - 15
     - Access units can start a few words apart (a skipped P picture is a
       few dozen bytes), and a buffer model that serves the lanes in turn
       lost the access unit between two starts within one service round.
     - medium
     - A start engine writes each start into the bucket store's ring with its
       own index, with two waiting starts per lane. The limit is stated in
       the interface specification.
     - Unit bench of ``buf_model`` (starts in consecutive cycles on every
       lane) and bench run ``faults_h264``.
   * - 16
     - With the queue empty and ``ev_ready`` high, nine legality events in
       nine cycles (three lanes whose macroblock records each carry
       ``COEF_RANGE``, ``RUN_RANGE`` and ``MB_BITS``) lose two events. The
       ``EVENTS_LOST`` event takes the first free input place ahead of the
       next real event, which is dropped in turn, so under sustained overload
       almost every free place carries a loss report and the SRAM stays
       empty (18,000 events in 18,000 cycles gave 7 real events and 8,997
       ``EVENTS_LOST`` events in a unit simulation).
     - high
     - Real events take the free places first, the legality event ahead
       of the buffer-model event, and ``EVENTS_LOST`` is queued in the first
       cycle with room and no arrival, while its count keeps growing. The
       input FIFO has eight places, so a burst of fifteen events at one a
       cycle passes without a loss. The queue holds 267 events.
     - Unit bench of ``event_queue``: nine events in nine cycles lose
       nothing, and one event a cycle for 200 cycles gives real events and
       a single ``EVENTS_LOST`` event at the end. Bench run
       ``backpressure``.
   * - 17
     - An MPEG-2 slice whose last macroblock ends in the first bits of a
       byte that is otherwise stuffing (``0x00``), followed by the next start
       code: the start-code stage holds the zero byte until it knows whether
       a prefix follows, which at the last slice of a picture can be the next
       picture's packet, about 30,000 cycles later at 4 Mbit/s. The
       macroblock's event then leaves far beyond 8 cycles from the arrival
       of its last bit, although the latency counted from its decode is 4.
     - medium
     - Fixed. A slice (start code value 01 to AF) keeps every zero byte at
       once, the two zeros of the next start code prefix included, so no
       zero byte of a slice waits for the next word. The prefix zeros are
       16 more zero bits, which the slice end rule reads as stuffing, and the
       reference model gives a slice the same bytes. Headers keep the held
       zeros. No cycle is added, and ``event_latency_cycles`` stays 8.
     - Bench run ``latency``, lane 1: ten MPEG-2 probe words, each the zero
       byte in which a slice's last macroblock ends, with the next start
       code 51 cycles later. The earlier design gave 59 cycles on every
       probe. Unit bench of ``bs_frontend`` (slice zeros decodable 3 cycles
       after their word), which failed on the earlier design, and the
       ``mpeg2_syntax`` held-end case with a stuffing byte, which fails when
       the stuffing byte is kept back with the prefix.
   * - 18
     - The placed codeword loop of lane 2 runs from ``win_data[63]`` back to
       ``win_data[63]`` in 18.2 ns against 12.1 ns: 0.9 ns clock to output,
       1.3 ns of fanout buffers on the window's top bit, 8.1 ns of parser
       state decode and Exp-Golomb length, 1.9 ns in the ``take_len``
       multiplexer and 4.6 ns of ``take_len`` buffering and shift.
     - high
     - Partly fixed. The parsers read a registered copy of the window, the
       shift is two one-hot AND-OR stages selected from registers, and the
       lengths are decoded apart from the values. The loop's placed slack
       went from -5.41 ns to -3.77 ns. The H.264 parser now holds the next
       codeword's format and acceptance rule in a register that loads beside
       the state, so no state decode stands before the length (run r28).
       The loop still misses at placement, by the table lookups, the owner
       selection and the shift.
     - Placed timing at the slow corner (runs r04, r05 and r28), open.
   * - 19
     - The specification's floorplan still showed eight macros, a core of
       2840 um by 1895 um and lanes 0 to 3 after ``LANES`` became 3, and
       claimed a region for each lane that the flow does not create.
     - low
     - The floorplan section gives the measured derivation, the three-lane
       arrangement and no regions.
     - This document and the floorplan check.
   * - 20
     - At 50 Mbit/s a word arrives about every 51 cycles. A P slice's last
       macroblock ends inside the last byte of a word, which leaves the
       trailing bits ``10000``, and the next start code comes in the next
       word. A parser that decodes a codeword as soon as its own bits are
       present reads the ``1`` as ``mb_skip_run`` = 0, waits inside
       ``mb_type`` and reports ``SYNTAX_TRUNCATED`` when the start code
       arrives. The optional PPS fields from ``transform_8x8_mode_flag`` on
       are tested in the same way.
     - high
     - The H.264 syntax parser decides ``more_rbsp_data()`` only with
       ``win_end`` and waits while the window holds a one followed by
       zeros, or no bits at all, without the end of the NAL unit, as its
       chapter states.
     - Unit bench of ``h264_syntax`` (I, P, B and MBAFF slices with and
       without a final skip run, and a PPS with and without the optional
       fields, each with its last word and then its end held back 60
       cycles, and the word-gap cases, whose last element ends a word
       with one word every 50 cycles). Bench run ``review`` (lane 1, a gap
       of 51 cycles after every slice and PPS) and run ``reset_ring`` (lane
       2, the same after every MPEG-2 slice).
   * - 21
     - A legal 1080-line Level 4 H.264 stream at 8 Mbit/s with a 16 Mbit
       CPB and 25 pictures a second keeps about 2 s of data, or 50 access
       units, in the buffer. Each pending access unit took a two-word slot,
       so a 64-word slice held 31, and the 32nd start was folded into the
       newest access unit and reported as ``BUFFER_OVERFLOW``, a false event
       on every such stream.
     - high
     - Each pending access unit after the head takes one word (a 13-bit DTS
       step and a 19-bit byte count), with the head and the tail in lane
       registers, so the ring holds 64 access units at three or four lanes
       (32 at five). The derivation from the delay limit of ITU-T H.222.0,
       2.4.2.6, shows that no exact fit exists for every legal stream, so a
       start beyond the ring, the step or the size restarts the model with
       the new ``BUFFER_RANGE`` event, which never follows a stream within
       the stated limits.
     - Unit bench of ``buf_model`` (64 pending access units with no event
       and the fullness to the byte, the 66th with ``BUFFER_RANGE``, steps
       of 8191 and 8192 ticks, access units of 524,287 and 524,288 bytes).
       Bench runs ``buffer``, ``faults_h264`` and ``faults_mpeg2`` still
       expect the old depth and fail until their cases are regenerated.
   * - 22
     - With ``ev_ready`` low, three lanes finish faulty macroblocks
       together, their records reach the legality checks in consecutive
       cycles and one record breaks two rules, so four events arrive in
       four cycles. Repeated every six cycles, this fills the input FIFO of
       the event queue, which then drops events while the SRAM is nearly
       empty. In the unit bench before the fix, 60 such events gave 41 real
       events and 10 ``EVENTS_LOST`` events, the first loss at a
       ``QUEUE_LEVEL`` of 12.
     - high
     - The queue takes an event whenever its input FIFO has a free place
       and otherwise holds the legality unit and the buffer models back.
       The legality unit then keeps its event and holds ``rec_ready`` low,
       so records wait in the lanes' record FIFOs. Events are dropped and
       counted only when the whole queue is full, and it still holds 267.
       A buffer-model event that was refused gets the next single free
       place. The readies come from registers alone, and the bypass keeps
       the latency.
     - Unit bench of ``event_queue`` (three and four lanes with the port
       stalled, fills at one event a cycle, no drop below a
       ``QUEUE_LEVEL`` of 256) and of ``legality`` (refused events on three
       and four lanes). Bench runs ``latency`` and ``backpressure``.
   * - 23
     - The host disables lane 2 while its record FIFO and skid buffer are
       full and the legality unit is between two events of a lane-2
       macroblock record. In the lane's clear cycle the arbiter still
       offers that record, so the lane reports an event after its disable,
       and the record is then withdrawn with the legality unit's flag of the
       fault already reported still set. The next record of lane 0 loses its
       ``COEF_RANGE`` event. An MPEG-2 lane disabled after its clear keeps a
       write request to ``ps_seq`` raised, which is granted in every cycle
       of the disable.
     - high
     - The record arbiter takes ``LANE_ENABLE``, offers no record of a
       disabled lane, and leaves one empty cycle when it drops a held record.
       The store ignores the requests of a disabled lane. The stream
       handshake and the lane's clear were already on the free clock.
     - Lane unit bench, phase 1 (disable in mid-traffic), which failed on the
       earlier design with the lost ``COEF_RANGE`` event, the late lane-2
       event and the grants.
   * - 24
     - Lane 0 has stored SPS 0 and PPS 0 of one program. After ``rst_n``, or
       a disable and an enable, a new program starts with a slice on PPS 0
       before its own sets. The stores still hold the old sets, so the lane
       parses the slice with them and reports false faults. An MPEG-2 lane
       wrote an invalid word at each clear and reported ``MISSING_PS`` for
       each picture before the first sequence header.
     - high
     - Each lane enable sweeps the lane's slices of both stores with an
       unknown mark, and the lane's requests wait until the sweep ends. A
       slice on an unknown set, and an MPEG-2 picture on an unknown sequence
       word, is skipped without an event. A set that a fault has made
       missing still gives ``MISSING_PS``.
     - Lane unit bench, phases 1 to 3, and the MPEG-2 unit bench case
       ``clear in mid-stream``.
   * - 25
     - After ``stc_rst_n`` alone the time base restarts at 0 while every
       lane's ``TIME_OFFSET`` still belongs to the old base. With a base
       that had run past 2^32 ticks, every access unit of a legal stream
       looks overdue and is reported as ``BUFFER_UNDERFLOW``. After a shorter
       run nothing leaves for as long as the base had run, and the lane
       reports ``BUFFER_OVERFLOW``. Both last until the host writes the
       offset again.
     - high
     - The restart empties and suspends the model of each enabled lane.
       It keeps counting access units and checking DTS order, but checks
       neither underflow nor overflow. The write of ``TIME_OFFSET_LOW``,
       which the host makes after ``TIME_OFFSET_HIGH``, resumes it, and the
       model starts empty at the next access unit.
     - Unit bench of ``buf_model`` (restart with old offsets on two lanes,
       ``DTS_ORDER`` while suspended, one lane armed by its offset write and
       checked for overflow and underflow, the other still silent, and the
       register strobe of ``TIME_OFFSET_LOW`` alone). Bench run
       ``reset_stc`` does not yet write the offsets after its restart.
   * - 26
     - An SPS of 32 x 17 macroblocks is stored with a picture size of 32
       instead of 544. The size is formed by shift and add, and the
       multiplicand was as wide as the width (7 bits), so every partial
       product that was shifted past bit 6 was lost. Each slice then ends
       with a false ``SYNTAX_RANGE`` (element ``0x56``) at macroblock 32,
       and later slices of the picture give false faults of
       ``first_mb_in_slice`` and ``mb_skip_run``. Most pictures of 128 or
       more macroblocks are hit, 1920 x 1088 (size 96 instead of 8160)
       among them.
     - high
     - The shifted multiplicand has the product's 13 bits, which hold
       120 x 68 = 8160. The ``mb_skip_run`` limit, the address counters and
       the neighbour rows already had the widths that 8160 macroblocks and
       120 columns need.
     - Bench run ``review``, lane 1 (32 x 17 frames and 32 x 18 MBAFF
       frames with skip runs across rows and coded macroblocks up to
       address 575), which failed on the earlier design with false
       ``SYNTAX_RANGE`` events.
   * - 27
     - ``rst_n`` alone is released while the time-base toggle is low. The
       core's copy of the base was cleared by the reset and loaded again
       only at the next toggle edge, up to 300 ``stc_clk`` cycles (11 us)
       later, so a lane enabled in that time had TIME_OFFSET alone as its
       time. An access unit whose DTS lies 2^32 - 1 ticks behind the offset
       then counts as due and gives a false ``BUFFER_UNDERFLOW``, and every
       DTS near the lane's time is judged against a time that is as many
       ticks early as the base has run.
     - medium
     - The core takes the held base once after ``rst_n``, as soon as the
       toggle synchronizer shows a value sampled after the release, and
       then at every toggle edge. The load gives no ``time_valid`` and no
       restart, and no lane can be enabled before it.
     - Unit bench of ``stc_time`` (core reset held over two steps and
       released in mid-step with the toggle low, and released at 16 phases
       around a step). Bench run ``reset_core`` (a lane enabled right after
       a second ``rst_n`` with such an access unit, which must give no
       event). Both failed on the earlier design.
   * - 28
     - ``rst_n`` alone is released while the time-base toggle is high. The
       first load after the release then raises ``time_valid`` once and
       carries the held restart flag, where the fix of row 27 says that the
       load raises neither. No event follows, since every lane is disabled
       at that time.
     - low
     - Open. The specification or the RTL has to change, and no bench
       checks the case yet.
     - A probe of the ``stc_time`` unit bench with the toggle high at the
       release, not kept as a test.
   * - 29
     - A stream word reaches the buffer model in the cycle of a time-base
       restart. The restart clears the lane's state and drops the word, so
       an access-unit start in that word is never counted, against the rule
       that every start counts.
     - medium
     - Open. The interface specification states the outcome as the RTL gives it.
     - Found by reading ``buf_model.sv`` (the restart branch ahead of the
       word) while the interface's meeting cases were written; no test yet.
   * - 30
     - An H.264 P slice in which macroblock n ends with the last bit of a
       ``total_zeros`` codeword ``010`` in the top bit of a zero byte that
       ends a stream word, followed by ``mb_skip_run`` = 200 (seven zero
       bits, then ``11001001``). The start-code stage holds the zero byte
       until the next word shows that it is not a trailing zero, so at
       50 Mbit/s (a word every 51 cycles) macroblock n is decoded about 54
       cycles after its last bit crossed the port, and its ``MB_BITS`` event
       leaves about 59 cycles after it. When the rest of the NAL unit comes
       with a later transport packet, the wait is far longer. The latency
       paragraph of the interface specification excepts only the MPEG-2
       slice of row 17.
     - medium
     - Fixed. While no further word is in the lane, the window shows the
       held zeros of an H.264 NAL unit as its next bytes, and it withdraws
       those not yet taken when the next word makes them trailing zeros or
       a start code prefix. A well-formed NAL unit reads into them only
       where the next word keeps them as its own bytes. Such a
       macroblock's event leaves 8 cycles after its word is accepted, with
       the next word 50 or 400 cycles later. A cut NAL unit can read into
       zeros that are withdrawn later, which row 36 covers.
     - Unit bench of ``bs_frontend``, phases ``h264 paced 51`` and
       ``mpeg2 paced 51``: every byte of an H.264 NAL unit or an MPEG-2
       slice decodable 3 cycles after the word that carries it (seed 1 on
       the earlier design: 15 H.264 bytes up to 54 cycles). Bench run
       ``latency``, lane 0, a last I_PCM sample 0x00 as a word of one byte
       (59 cycles on the earlier design).
   * - 31
     - The timing round gave ``h264_syntax`` the outputs ``rec_early`` and
       ``rec_block_armed``. Its unit bench connects the module with ``.*``
       and declares neither, so the bench does not build on the present
       RTL. Its run script then ran the binary of an earlier build and
       passed, so the parser's cases (the slice group map, the MBAFF
       ``first_mb_in_slice`` and the 4:4:4 scaling lists among them) were
       not run on the timing round's RTL, and the record of run r28 says
       that every unit bench passed.
     - medium
     - Fixed. The bench declares both outputs and builds and passes its
       four runs on the present RTL, and every run script deletes its old
       binary and fails when the build fails. The record of run r28 notes
       the correction.
     - ``tb/unit/h264_syntax/run.sh`` on the committed bench: ``FAIL: bench
       did not build``, with Verilator's ``Can't find definition of
       variable: 'rec_early'`` and ``'rec_block_armed'``.
   * - 32
     - Lane 0 runs in H.264 and has stored SPS 1 with ``chroma_format_idc``
       3. ``LANE_CONFIG`` is written to MPEG-2 and back while the lane stays
       enabled, which the register chapter of the interface allows. The
       H.264 module is cleared with its 4:4:4 marks, but SPS 1 stays valid
       in ``ps_seq`` (the MPEG-2 parser writes word 0 only). The next PPS on
       SPS 1 with ``transform_8x8_mode_flag`` and
       ``pic_scaling_matrix_present_flag`` reads 8 list flags instead of 12
       and gives ``SYNTAX_MARKER`` 0x2A, and its slices give ``MISSING_PS``
       instead of ``UNSUPPORTED`` (reason 4), against the rule that the SPS
       is taken as it stands in the lane.
     - low
     - Fixed. Only the lane clear empties the marks, since the sweep at the
       next enable makes every SPS unknown. The marks stay while the H.264
       module is inactive, because the MPEG-2 parser writes only word 2 of
       the slice, which belongs to no SPS (row 34).
     - Unit bench of ``h264_syntax``, cases ``12 PPS scaling lists after a
       switch of the standard`` (the module inactive for 4 cycles after the
       SPS write) and ``12 PPS scaling lists after a switch with an MPEG-2
       write`` (SPS 0, one store write granted while inactive), in all six
       runs.
   * - 33
     - Lane 0 parses an MPEG-2 program of two pictures, and ``LANE_CONFIG``
       is then written to H.264 with the lane enabled, followed by an H.264
       program. Each syntax module keeps its own picture count and clears it
       while the other standard is selected, so the H.264 events carry
       counts from 1 and ``PICTURE_COUNT`` starts again, where the interface
       cleared the count only while the lane was disabled. The switch from
       H.264 to MPEG-2 does the same.
     - low
     - Fixed in the interface, which states that the picture count is also
       cleared when the lane's standard changes. ``MB_COUNT`` goes on
       across the switch. The design is unchanged.
     - Unit bench of the lane, phase 6 of the normal run
       (``tb/unit/lane/run.sh normal``), lanes 0 and 1. Each lane gets a
       program of its first standard, of the other and of the first again,
       with a switch of ``LANE_CONFIG`` before the second and the third.
       The events and ``PICTURE_COUNT`` of every program count from 1, and
       ``MB_COUNT`` adds up over the three programs.
   * - 34
     - Lane 0 runs in H.264 with SPS 0 and PPS 0 stored, and ``LANE_CONFIG``
       is written to MPEG-2 and back with the lane enabled. The MPEG-2 parser
       writes its sequence word, or the unknown mark after its clear, into
       word 0 of SPS 0, its only word in ``ps_seq``. The next slices on PPS 0
       are then skipped without an event, or give ``MISSING_PS`` with 131072,
       until SPS 0 arrives again, against the rule that only an enable makes
       parameter sets unknown. The MPEG-2 sequence likewise becomes unknown
       at a switch to H.264 and back.
     - low
     - Fixed. The MPEG-2 parser keeps its sequence word at word 2 of the
       lane's ``ps_seq`` slice, which no SPS uses, and writes nothing at a
       clear. The sweep at each enable still makes the word unknown, and the
       H.264 parser no longer clears the 4:4:4 mark of SPS 0 on a grant
       while it is inactive.
     - Top-level case ``switch`` (run ``review+switch``): lane 0 (SPS 0, PPS 0) and lane 2 (SPS 5,
       PPS 3) in H.264 and lane 1 in MPEG-2, switched to the other standard
       for 200 cycles and back, then two pictures without parameter sets.
       Unit bench of the lane, phase 8 of the normal run (lane 2, H.264
       on SPS 0).
   * - 35
     - Every lane starts an access unit every 2 ``LANES`` cycles (8 with
       four lanes), and each start has an event of its own. On some lanes
       the access unit before one start passed ``BUFFER_SIZE`` in its last
       word, or a time step made it due. At this spacing the start engine
       has no cycle to spare. A start whose access unit before it had an
       event loaded that event first and waited for it to leave, which
       cost two more cycles, and a start with two events of its own cost
       one. The start places filled and later starts were folded into the
       one before them, with ``BUFFER_RANGE``, against the interface's rule
       that such starts are never lost. An event output that is held
       stops the engine, so any hold adds to the delay, which does not
       drain at this spacing.
     - low
     - Fixed for the output free and for holds of 2 ``LANES`` cycles in
       all. The engine loads the events of the access unit before a start
       together with the start's own, with the index before the start in
       a register of its own, and loads while the last event leaves. Open
       for longer holds, which the two start places of a lane cannot take
       up. The interface has to state how long the event path may hold
       the buffer model at this spacing.
     - Unit bench of ``buf_model``: the normal run has the starts 2
       ``LANES`` to 11 ``LANES`` cycles apart with the output free or held
       for ``LANES`` cycles twice. Listed miss (``tb/unit/buf_model/run.sh
       listed-misses``) with the output held for 2 ``LANES`` cycles twice,
       which fails on the present design in the held phases with four
       lanes and with five.
   * - 36
     - An H.264 IDR slice is cut after the second last sample of its first
       I_PCM macroblock, and its last byte ends a word together with the
       first zero of the next start code, which comes 60 cycles later. The
       window shows that zero while the lane waits, the parser reads it as
       the missing sample and completes the macroblock, and the truncation
       is reported at macroblock 1 with element 0x49 (``mb_type``) instead
       of macroblock 0 with element 0x51. Any NAL unit whose stop bit the
       lane has read as part of an element can read into a shown zero in
       the same way.
     - low
     - Fixed. The window tells the H.264 parser when a decoder has read
       into the shown zeros and when they are withdrawn. The parser notes
       the element and macroblock of the codeword that first took a shown
       bit, and a truncation of that NAL unit after the withdrawal carries
       them. A macroblock that was completed on the zero has sent its
       events by then, and the interface specification states that the
       truncation follows them at the same address. Faults that the parser
       raises in slice data on the value of such zeros before the next word
       arrives stay as raised. Outside slice data the zeros are not shown
       (row 43).
     - Unit bench of ``lane``, phase 9 of the normal run
       (``tb/unit/lane/run.sh normal``), stream ``lane0_cut`` with
       ``SYNTAX_TRUNCATED`` at macroblock 0 with element 0x51 (macroblock
       1 with 0x49 on the earlier design), and streams of an SPS, a PPS,
       an IDR and a P slice cut after every byte, each paused 60 cycles
       behind the next start code's first zero, which gave later elements
       on the earlier design.
   * - 37
     - A lane passes ``BUFFER_SIZE`` and reports ``BUFFER_OVERFLOW``. No
       access unit leaves, so the fullness stays above the size. A start
       then breaks a model limit (a DTS step above 8191 ticks), and the
       model restarts at it with ``BUFFER_RANGE``. The restart clears the
       lane's overflow flag, and the fullness that the model counts from
       the start's first word soon passes the size again, so the lane
       reports ``BUFFER_OVERFLOW`` a second time. The interface allows a
       second report only after the fullness has returned to the size or
       below, and states that a restart gives no event that the stream
       does not cause.
     - low
     - Open. The model cannot tell after a restart whether the true
       fullness has returned to the size, so a mend has to keep the
       overflow flag set until the access units forgotten at the restart
       have left.
     - Unit bench of ``buf_model``, listed miss (``tb/unit/buf_model/run.sh
       listed-misses``), case ``second overflow after a restart``. Fails on
       the present design with four lanes and with five: a third event,
       ``BUFFER_OVERFLOW`` with the index of the start that restarted.
   * - 38
     - After a ``BUFFER_OVERFLOW``, ``BUFFER_SIZE`` is raised to the
       fullness or above, and the lane's words pass the new size before its
       next service with no start in between. The model compares the
       fullness with the size only at a service and at a start, so the
       service that follows finds the flag still set and gives no second
       ``BUFFER_OVERFLOW``, which the interface asks for once the fullness
       has been back within the size.
     - low
     - Fixed. A write of ``BUFFER_SIZE`` opens the model's clock gate and
       is checked against the fullness in the cycle after it, and a size
       that holds the fullness clears the lane's overflow flag at once.
     - Unit bench of ``buf_model``, phase ``overflow after a write of
       BUFFER_SIZE that holds the fullness``, with four lanes and with
       five: the size written at every phase of the service on every lane
       and passed by words of the same access unit, and 1,005 bytes against
       8,000 bits, a write of 8,040 or 8,064 bits and one more word 0 to 100
       and 700 cycles later. Top-level case ``size`` (run
       ``buffer+size_window+size``), the same case at the ports in 29 steps
       on lanes 0, 1 and 2, with a
       size below the fullness on every lane that must give no event.
   * - 39
     - In the ``coef_vld`` unit bench, an I_PCM macroblock that ends within
       four cycles, before the column tracker has found its column, leaves
       its entry waiting in the neighbour unit's write register. A slice
       that then starts a row or more before that entry, or a new picture,
       stops the tracker short of it, and the fetch of the slice's first
       macroblock waits for ever (``nbr_ready never rose`` at a distance of
       120 in a frame 120 macroblocks wide).
     - low
     - Open. From the H.264 parser an I_PCM macroblock takes at least 96
       cycles for its samples and the tracker finds a column within about
       17, so no entry is left waiting at the ports. That is an argument,
       not a proof. Entries left waiting at ``pic_start`` or at a slice
       start can be dropped, or the unit's interface can state the limit.
     - No bench checks it. The ``coef_vld`` bench's overlap run keeps the
       distance below one row, and a probe at 120 hung.
   * - 40
     - After ``BUFFER_OVERFLOW`` a time step makes the lane's oldest access
       unit due, and ``BUFFER_SIZE`` is raised to a size that holds the
       fullness without that unit but not with it, before the service that
       removes the unit. The check of the written size counts the due unit,
       so the overflow flag stays set until that service, and a word that
       passes the new size before it gives no second ``BUFFER_OVERFLOW``.
     - low
     - Open. The window lasts from the time step to the lane's next
       service. The check can leave out a due unit, or the interface can
       state the window.
     - No bench checks it. Found by reading ``buf_model.sv`` after the fix
       of row 38.
   * - 41
     - After ``BUFFER_OVERFLOW``, ``BUFFER_SIZE`` is raised to hold the
       fullness in the cycle in which the lane's service loads the size for
       its compare. The service compares with the old size and commits one
       cycle after the check of the written size has cleared the overflow
       flag, so it reports a false ``BUFFER_OVERFLOW`` and sets the flag
       again. A start that waits at the engine while the size is written
       does the same. The clear of row 38 only took precedence over a
       commit in the cycle after the write.
     - low
     - Fixed. A service whose size was written in its fullness or compare
       step, and a start whose size was written from its first engine cycle
       until it finishes, neither report ``BUFFER_OVERFLOW`` nor set or clear
       the flag, and the lane's next service judges the new size.
     - Unit bench of ``buf_model``, phase ``write of BUFFER_SIZE while a
       service or a start compares``, with four lanes and with five: a size
       of exactly the fullness written in every service step on every lane
       and 0 to 16 cycles after a start that waits at the engine, each
       followed by a word that passes it. Top-level case ``size_window``
       (run ``buffer+size_window+size``), where the write of 8,072 bits on
       lane 0 lands in the service's fullness step.
   * - 42
     - A word passes ``BUFFER_SIZE``, and the size is raised to hold the
       fullness before the lane's model has compared that word. Since the
       fix of row 41 the service or start that had loaded the old size
       leaves the flag alone, and the next service judges the new size, so
       the pass of the old size is never reported. The gap is up to about
       9 ``LANES`` + 3 cycles, and a start that waits behind a refused
       event output stretches it without limit.
     - low
     - Open. The interface specification states only that the lane uses
       the old value up to the edge at which the write takes effect. It can
       state this window, or the model can judge the word against the size
       that was in force when the word arrived.
     - No bench checks it. Found while the fix of row 41 was made.
   * - 43
     - An H.264 NAL unit is cut outside slice data, and its last byte ends
       a word together with the first zero of the next start code, which
       comes 60 cycles later. The window shows that zero, and the parser
       completes the cut element on it and takes the element's outcome at
       once: a slice header cut inside ``pic_parameter_set_id`` (bits
       ``01``) looks up PPS 1 and is skipped without an event, or gives
       ``MISSING_PS`` 1 after a faulty PPS 1, and a PPS cut inside
       ``second_chroma_qp_index_offset`` gives ``SYNTAX_MARKER`` 0x2A on the
       zeros behind it. The withdrawal then finds nothing to truncate. The
       same held for every range check, lookup and unsupported reason of a
       header element. Only the SPS waited for the next word.
     - low
     - Fixed. The H.264 parser lets the front end show held zeros only in
       slice data (``show_tail``, registered from the parser state), so a
       header element that needs them waits for the next word, and a unit
       cut inside it gives ``SYNTAX_TRUNCATED`` with that element. The SPS's
       own wait in ``S_SPS_SIZE`` is no longer needed.
     - Unit bench of ``lane``, phase 9 of the normal run, streams
       ``lane0_header_slice``, ``lane0_header_slice_shifted`` and
       ``lane0_header_slice_faulty`` (``SYNTAX_TRUNCATED`` 0x32; no event and
       ``MISSING_PS`` 1 on the earlier design), ``lane0_header_pps`` and
       ``lane0_header_pps_split`` (``SYNTAX_TRUNCATED`` 0x28;
       ``SYNTAX_MARKER`` 0x2A on the earlier design).
