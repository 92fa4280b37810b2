Ellwangen-VLD specification
===========================

The Ellwangen-VLD is the stream conformance analyzer of the broadcast
monitoring chip. It watches ``LANES`` elementary streams at once, one program
per lane, and parses each one as H.264 with CAVLC or as MPEG-2 video down to
the last coefficient. It never reconstructs a picture. Every rule that a
stream breaks leaves the block as an event on the event port. The block is
built on sky130 (``sky130_fd_sc_hd`` and ``sky130_sram_macros``) for the
long-life grade and closes at 80 MHz at ss, 1.60 V, 100 C. The chip runs
unattended in headend and transmitter-site probes for 15 years, so the grade
adds an aging derate, tighter transition limits and wide clock trunks.

``LANES`` may be set from 3 to 5. The planned value was 4, with an estimate
of about 8,800 cells a lane for a block of about 38,000 cells. The first
synthesis measured about 27,700 cells a lane, so ``LANES`` is 3 in this
implementation, the accepted value that comes nearest the 38,000 cells (run
record *Trial synthesis and the lane count*). The block then has seven SRAM
macros.

Planned size
------------

The planned size was corrected after trial synthesis to about 100,000
synthesized cells at three lanes with seven SRAMs, and the size limit of
sign-off is twice that (200,000 cells). The figure comes from the
synthesized netlist, counted by unit with ``flow/cell_report.tcl``. The
table gives the count of run r26.

.. list-table:: Synthesized cells by unit, run r26
   :header-rows: 1

   * - Part
     - Cells
     - Logic cells
     - Flip-flops
   * - One lane (lane 0)
     - 29,334
     - 26,803
     - 2,559
   * - Three lanes
     - 87,733
     - 80,123
     - 7,677
   * - Shared units and top level
     - 18,464
     - 16,740
     - 3,603
   * - Block
     - 106,197
     - 96,863
     - 11,280

A lane holds the bit window and its start code search (about 5,200 cells),
the two syntax parsers (about 11,500), the coefficient decoder with its
neighbour unit (about 10,800) and the lane's record store (1,760). The
shared units are led by the buffer model (7,316) and the event queue
(3,580). Logic cells leave out buffers and ties, as the size check counts
them. After the RTL round under the freeze, run r31 synthesized 109,384 cells
(99,662 logic cells, 11,585 flip-flops). The original target of about 38,000
cells stands beside the measured count in the targets table of the README.

.. toctree::
   :maxdepth: 1

   interface
   units
   unit_lane
   unit_h264_syntax
   unit_mpeg2_syntax
   unit_coef_vld
   unit_shared
   model
   verification
   integration
   design_review

Block and levels
----------------

The block is one flat level, ``vld``, with top module ``vld``. The lanes are
instances of ``vld_lane`` (``g_lane[i].u_lane``). They stay separate in
synthesis, so that equal registers of different lanes are never merged, and
each lane is placed beside its own neighbour row. A hardened lane was
rejected, because the grade puts clock trunks on met4 and met5 and a
partition would have to share met5 with the top's power grid.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Contents
   * - ``clk``
     - 12.5 ns
     - 50 ns
     - lanes, shared checkers, event queue, parameter-set stores,
       configuration registers
   * - ``ring_clk``
     - 50 ns, asynchronous
     - 50 ns
     - ring node
   * - ``stc_clk``
     - 37.037 ns, asynchronous
     - 50 ns
     - system time counter

In ``shift`` the tester drives the three clock ports at 20 MHz in phase, so
the shift constraints time the three clocks as one group. Setup uncertainty
is 0.4 ns and hold uncertainty 50 ps on every clock in both modes. The
clock-domain crossings are the ring node's request and acknowledge handshake
with held address and data, and the time base's toggle handshake with held
binary data. Both are bounded by a maximum delay of one core period and have
no hold check. No multicycle or false path lies inside one clock.

The interface specification, section *Resets*, describes the resets as they
are seen at the ports.

Lane pipeline
-------------

Each lane has four units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``bs_frontend``
     - Input register and four-word skid buffer. A start-code stage that
       looks at four bytes a cycle with two bytes of history, removes
       emulation-prevention bytes and compacts the bytes into an eight-byte
       FIFO. Bit and access-unit counts for the buffer model. The 64-bit bit
       window, refilled by bytes.
   * - ``hdr_parser``
     - The H.264 and MPEG-2 syntax parsers (``h264_syntax`` and
       ``mpeg2_syntax``) for headers and the macroblock layer. It calls the
       coefficient decoder for each residual block and forms the records.
   * - ``coef_vld``
     - H.264 ``coeff_token`` with the table chosen from nC, trailing-one
       signs, levels, ``total_zeros`` and ``run_before``, and the MPEG-2 DCT
       tables with escape. It keeps the left neighbour counts in registers
       and the above counts in the lane's neighbour-row SRAM. It keeps only
       what the checks need.
   * - ``lane_rec``
     - A four-entry record FIFO toward the shared checkers. The lane stalls
       when it is full.

The codeword loop
~~~~~~~~~~~~~~~~~

A lane decodes one codeword a cycle. The registered codeword kind and the
leading 32 bits of the window give the length and the value, the window
advances by the length, and the parser's next state gives the next kind.
Because the next kind depends on the value, the value decode and the
next-kind logic are in the loop as well.

The budget for the loop follows from the period and the grade.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Period less setup uncertainty
     - 12.5 ns - 0.4 ns = 12.1 ns
   * - Late derate on cells at ss (OCV 1.05 times aging 1.06)
     - 1.113
   * - Time available before derate
     - 12.1 ns / 1.113 = 10.87 ns
   * - Clock to output and setup of the window register
     - 0.75 ns + 0.2 ns
   * - Logic and wire delay left for the loop
     - about 9.9 ns

At the slow corner a mux2 level costs 0.6 to 0.8 ns and a NAND2 about
0.2 ns. The loop therefore holds no carry chain wider than the length, and
the window advances through two AND-OR stages over one-hot selects decoded
from the length (0 to 7 bits, then 0 to 56 bits in steps of 8) in place of
six multiplexer levels. A clear or a skip empties the window through the
coarse selects rather than through a multiplexer after the shift. The window
is kept aligned, so the shift is at the end of the cycle. The leading-zero
count and the table lookups run in parallel, and the next kind is decoded
beside the length for each kind that can follow. The refill position of the
window comes from registered state, so the refill stays outside the loop. A
codeword is decoded as soon as its own bits are in the window. Exp-Golomb
codewords longer than 32 bits take a second cycle.

The owner of the window (``coef_vld`` from ``blk_start`` to ``blk_done``,
the active syntax module otherwise) comes from registers, so the lane's
``take_len`` is one AND-OR gate over the three lengths. The syntax modules
read a registered copy of the window that loads the same next value as the
front end's window, so the window registers drive ``coef_vld`` alone. The
H.264 parser holds the format of its next codeword (Exp-Golomb, a fixed
length or none) in a register that loads the format of the next state beside
the state register, so its length and value decode start from that register
and not from a decode of the state. An H.264 fixed length that depends on
the first window bit is sized for both values of that bit from the format
register, and the bit selects one. A wide
value that is read only several states later (``first_mb_in_slice``) is
loaded one cycle after its codeword from the registered field, so it is not
formed from the value decode in the codeword's cycle. The macroblock's
bit count and largest level are not formed from the length in the loop's
cycle. The record carries the count before its last codeword, and
``coef_vld`` registers the level, so the record FIFO completes both one cycle
later (see *Event latency*).

The flow's synthesis maps every module against that module's own worst
path, so a fast output that shares a module with a deeper one is mapped for
area up to the deeper one's depth. Each part of the loop therefore has a
module whose worst path is its own: the window refill
(``bs_window_fill``), the window advance (``bs_window_advance``), the H.264
length (``h264_expgolomb``, with the value in ``h264_value``) and the
coefficient length (``coef_length``, with the level value in
``coef_level_value``).

The placed loop does not close yet. In run r28 (placement 4, the RTL of the
timing round, run record *RTL timing round at the causes of run r26*) its
worst path runs in lane 0 from the window through the MPEG-2 coefficient
table back into the window, and spends its time as follows.

.. list-table:: Worst placed loop path, run r28, placement 4
   :header-rows: 1

   * - Segment
     - Delay (ns)
   * - Clock to output and the window bit's buffers
     - 2.53
   * - MPEG-2 coefficient table (``coef_mpeg2_dct``)
     - 4.59
   * - Take decision and length (``coef_length``)
     - 1.85
   * - Wires to the owner selection and the selection (``hdr_parser``)
     - 1.25
   * - ``take_len`` buffers and select decode
     - 1.79
   * - Two shift stages
     - 2.53
   * - Arrival, against 11.33 ns required (12.1 ns less a scan flop's setup)
     - 14.53

The loop misses by 3.19 ns in that placement, and by 2.40 to 3.19 ns over the
four placements of that run, whose worst loop paths run through the
``coeff_token`` table, the MPEG-2 coefficient table or the H.264 length.
About a third of each path is fanout and wire buffering.

A 4x4 block with k nonzero coefficients takes at most 2k + 2 cycles: one for
``coeff_token``, one for all trailing-one signs, one for each other level,
one for ``total_zeros`` and at most k - 1 for ``run_before``. A block with
k = 0 may spend its second cycle on the next block's nC, so nC is never
computed inside the loop.

Every codeword holds at least one bit. An H.264 coded macroblock also takes
cycles that consume no bits: one for each block call, one more for each block
that the coded block pattern leaves out, and one for the macroblock (two after
a skip run), at most 52 in all. A P_L0_16x16 macroblock with zero motion
vector differences and ``coded_block_pattern`` 0 is five one-bit codewords
and takes 54 cycles, so a stream of them runs at 1.48 million macroblocks a
second, or 7.4 Mbit/s. A 50 Mbit/s stream leaves 30 million cycles a second
beyond one for each bit, which is 52 cycles for each of 577,000 coded
macroblocks. The lane therefore keeps up with any 50 Mbit/s stream of up to
577,000 coded macroblocks a second, which covers the 522,240 of level 4.2.
The 983,040 macroblocks a second that level 5.1 allows at the supported sizes
lie beyond this bound.

Neighbour counts
~~~~~~~~~~~~~~~~

The above-neighbour words of a macroblock are read as soon as its address
(in MBAFF its pair's address and its field mode) is known. The read data is
registered, and nC is computed in the next cycle and registered. The shortest
header between the address and the first ``coeff_token`` (an I_16x16
macroblock after ``mb_skip_run``) gives exactly the three cycles that this
takes. A ``coeff_token`` whose counts are not yet registered waits, so any
shorter case gives a stall and never a wrong table. In MBAFF the lane keeps
the field flags of the above pair row in a 120-bit register and reads only
the word that the field modes select. After a skip run the lane writes zero
entries for the skipped macroblocks that stay above neighbours, oldest column
first.

Event latency
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - -3
     - word accepted into the input register
   * - -2
     - start-code and emulation-prevention stage
   * - -1
     - window refill
   * - 0
     - last codeword of the macroblock decoded
   * - 1
     - record completed in the record FIFO's entry register
   * - 2
     - macroblock record registered at the lane output
   * - 3
     - record arbiter and legality check
   * - 4
     - event formatted into the queue's bypass register
   * - 5
     - ``ev_valid`` at the port register

This gives 5 cycles from the decode of the last codeword, within the limit of
8, and 8 cycles from the acceptance of a word whose first codeword completes
the macroblock. The entry register costs one of these cycles. It takes the
length and the level of the last codeword, which arrive late in the cycle,
off the path into the record.

Shared units
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rec_arb``
     - Round-robin over the lanes' record FIFOs, one record a cycle. It
       takes no record of a disabled lane.
   * - ``legality``
     - Coefficient and run ranges, macroblock address order, bits per
       macroblock. One event a cycle.
   * - ``buf_model``
     - The leaky-bucket model of each lane against its DTS and the system
       time. Uses the ``bucket`` store.
   * - ``ps_store``
     - The two parameter-set stores, each with one write and one read
       arbiter over the lanes. Each lane enable starts a sweep that marks
       every parameter set of the lane unknown.
   * - ``event_queue``
     - Formats events and queues them in SRAM, with a bypass register when
       the queue is empty. It drops and counts events when full and never
       stalls the lanes.
   * - ``ring_node``
     - The ring node in the ``ring_clk`` domain, with a four-phase handshake
       to the core.
   * - ``cfg_regs``
     - Configuration and status registers in the ``clk`` domain.
   * - ``stc_time``
     - The free-running 90 kHz time base in the ``stc_clk`` domain.

Memories
--------

All memories (``LANES`` + 4 of them, seven at three lanes) are kit macros
behind the wrappers ``sram_512x32`` and ``sram_256x32``. Port 0 reads and
writes, port 1 only reads. The macros'
Liberty is typical only and their read data leaves after the falling edge,
so every SRAM output is registered with at most one gate in front of the
register, and the timing of the macros carries a 10 % derate (16.6 % late at
the slow corner).

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0
     - Port 1
     - Contents
   * - ``nbr`` of each lane
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - current macroblock's entry, skip-run zero entries
     - above entries
     - two words for each of 240 macroblocks (120 pairs, top and bottom)
   * - ``ps_seq``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - SPS and MPEG-2 sequence headers
     - reads at activation
     - one slice a lane, four words an SPS (the first two used), the MPEG-2
       sequence word at word 2
   * - ``ps_pic``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - PPS
     - reads at activation
     - one slice a lane, one word a PPS
   * - ``evq``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - enqueue
     - dequeue
     - two words an event, 256 events
   * - ``bucket``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ring entry writes
     - ring entry reads
     - one slice a lane, one word for each pending access unit after the
       head (DTS step and byte count)

Each shared store is cut into slices of a power-of-two size, one a lane.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``ps_seq`` slice
     - SPS ids
     - ``ps_pic`` slice
     - PPS ids
     - ``bucket`` slice
   * - 3 or 4
     - 128 words
     - 0 to 31
     - 128 words
     - 0 to 127
     - 64 words
   * - 5
     - 64 words
     - 0 to 15
     - 64 words
     - 0 to 63
     - 32 words

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Period at ss, 1.60 V, 100 C
     - 12.5 ns
     - 80 MHz
   * - Late derate on cells at the slow corner
     - 1.113
     - 1.05 OCV times 1.06 aging
   * - Derates on nets, early derates, other corners
     - 1.05 and 0.95
     - OCV, no aging derate
   * - Derate on the SRAMs
     - 1.10, and 1.166 late at ss
     - typical-only view
   * - Logic and wire between two flops
     - about 9.9 ns
     - see the codeword loop
   * - Stream input to the first register
     - 7.1 ns
     - 12.5 - 5.0 input delay - 0.4
   * - Last register to the event output
     - 6.5 ns
     - 12.5 - 5.6 output delay - 0.4
   * - Ring ports
     - 27.6 ns
     - 50 - 22 - 0.4
   * - SRAM read data to the next rising edge
     - about 5.0 ns
     - half a period less the macro's read delay
   * - Maximum transition
     - 0.75 ns data, 0.35 ns clock
     - grade
   * - SRAM address, mask and control pins
     - 0.2 ns
     - the macro's own 0.04 ns limit cannot be met by any cell

The aging derate, the transition limits and the clock trunk rule are applied
by one grade script that the constraints and the flow both read. The flow
reads a run-time copy of the SRAM Liberty that puts 0.2 ns on the address,
mask and control pins in place of the kit's 0.04 ns, so its repair holds
those pins to 0.2 ns. OpenSTA accepts no transition limit on a single pin, so
the constraints cannot state the 0.2 ns. The 152 address and mask pins that
carry the 0.04 ns limit are listed for sign-off with that reason, and sign-off
holds them to the constraints' 0.75 ns data limit. The control pins carry
the Liberty's default of 0.5 ns at sign-off.

Floorplan
---------

The outline is set by a starting utilization of 48 %, taken as the standard
cells of the scan-inserted netlist with taps and ties, plus the macros, over
the core area. The flow derives it from the synthesized netlist and prints
the derivation. For the three-lane block at RTL freeze (the floorplan of run
r12, record *Placement of the frozen RTL at a density of 0.40*) it reads as
follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Synthesized standard cells
     - 919,099 um²
   * - Scan flops in place of plain flops (11,241 flops)
     - 70,593 um²
   * - Lockup latches
     - 120 um²
   * - Taps, estimated
     - 67,463 um²
   * - Seven macros (six of 683.1 um by 416.54 um, one of 479.78 um by
       397.5 um)
     - 1,897,943 um²
   * - Core at 48 %
     - 6,156,705 um², 3038.9 um by 2025.9 um (1.50:1)

Rounded to the sites and rows, the core is 3039.22 um by 2026.40 um. This
outline is frozen from RTL freeze on, and a later netlist keeps it and
reports the utilization that it gives.

In release 1.0 the present RTL (109,384 synthesized cells) starts placement
at 48.4 % and ends at 55.0 % of the core with 135,923 placed cells, after
taps, scan, the clock trees, repair buffers, hold cells and diodes. Its
routes are 9.84 m long (met1 2.87 m, met2 3.02 m, met3 2.66 m, met4 1.26 m,
met5 0.04 m), from sign-off's ``placement`` and ``routing`` groups.

Each macro row is then moved onto the routing grid (the read-port edge about
0.8 um above a multiple of 6.9 um) on the side away from the die edge, so
that its edge channel is at least 40 um wide.

.. code-block:: text

   north: ring_*, stc_*, clk, rst_n
   +-----------------------------------------------------------------+
   | nbr[0] MX       | nbr[1] MX       | ps_seq MX     |             |
   |-----------------------------------------------------------------|
   | lane 0          | lane 1          | ring, stc,    |   evq       |
   | lane 2          |                 | checkers      |   bucket    |  east: ev_*
   |-----------------------------------------------------------------|
   | nbr[2] R0       | ps_pic R0       |               |             |
   +-----------------------------------------------------------------+
   west: es_* lanes 0 to 2, top to bottom        south: test_mode, scan_*

The macros lie in a north row and a south row. The north row takes the first
half of the neighbour rows (rounded up) and ``ps_seq``, and the south row
takes the rest and ``ps_pic``. The same script therefore places three,
four or five lanes.

Each lane sits beside its own neighbour row, with the read port (``dout1``,
on the macro's north edge) facing the logic band, which is why the north row
is mirrored. The write port (``din0`` and ``dout0`` on the macro's other
long edge, ``addr0``, ``csb0``, ``web0`` and ``clk0`` on its west edge) is
reached through channels of at least 40 um on the die side of each row and
between the core's west edge and the first macro of each row, and through
the 60 um channels between the macros. Each macro has a 10 um keep-out. The
channels, their mouths and the edge channels carry soft blockages, which keep
logic out and leave the rows to repair buffers. A further soft blockage of
10 um beyond the keep-out stands in front of the read port of every row
SRAM and of the event-queue SRAM, so that the read port's met4 pins have
room for their wires, and the detailed route sees met5 obstructed over a
strip of 20 um along each SRAM edge with pins (run r35; run r33 and release
1.0 each left a signal on met5 across a supply strap at the south edge of
``ps_seq``).

The lanes are not fenced into regions. The placer refused the regions of run
r03, and regions held during global placement alone (run r27) kept each lane
beside its neighbour row but crowded the global routes of lane 1 (33
overflows, and setup on the routes fell from -6.4 ns to -21.5 ns). Global
placement keeps each lane near its neighbour row by connectivity alone.
Both parameter-set stores at the east ends of their rows (run r32) opened
the band's middle to the die's edges and shortened the routes by 6 %, but
the lanes spread into the opened columns and their parser and window paths
lost about 0.8 ns, so the stores stay beside the neighbour rows.

The stream pins are spread along the band's west edge in lane order, and the
event pins lie on the east edge beside ``evq``. The floorplan script finds
every macro and port by query, so a change of ``LANES`` needs no edit of the
flow.

Power grid
----------

The grid has met4 straps (vertical) over the standard cells and met5 straps
(horizontal) across the whole block, the macros included, whose met4 rings
join the met5 straps. The block's supply pins are the met5 straps, fed at
both the west and the east ends. Signals route on met1 to met4.

The static IR drop budget is 3 % of the supply on each of ``VPWR`` and
``VGND``, 54 mV at the typical corner's 1.80 V, with each SRAM taken at
6 mW. The block is one level, so the whole budget is its own.
Release 1.0 drops 6.46 mV (0.36 %) on each rail at tt with 148.7 mW on the
bench workload, the worst points at clock buffers near the middle of the
die (1502.36, 919.36 and 1541.69, 916.64 um). A chip that
adds its own grid drop above the block must share the limit out between the
levels, because the drops add.

Clock structure
---------------

Each clock port drives a tree that the clock stage builds by script from the
placement. The ``clk`` tree starts at a root buffer inside the core beside
the north pin, in the channel west of ``ps_seq``. A balanced trunk of
``sky130_fd_sc_hd__clkbuf_16`` buffers runs from the root to one tap buffer
in each region, which is each lane (the registers of ``g_lane[i].u_lane``)
and each part of the shared area. The shared area spans the core from the
stream ports on the west edge to the event port on the east edge, so it is
split into parts of at most 1,200 um. A tap stands at the centroid of its
region's group drivers, and a balanced tree of the same depth in every
region runs from it down to them. Each group driver feeds the last level,
which is a clock gate or a leaf buffer that drives one leaf cluster. Every
register and macro clock pin of a clock is therefore the same number of
cells from its port. The ``ring_clk`` and ``stc_clk`` trees are built the
same way from their north pins, with the shared area as their only region.

A tree cell whose point falls on a macro is placed beside the macro's west
or east side instead. The trunk nets route on met4 and met5 alone, and the
SRAMs obstruct met4, so a trunk net cannot run north or south across an
SRAM. Beside the macro, the nets into and out of the cell run in the gap. A
point within 20 um of a macro's north or south edge goes just beyond that
edge, so that the leaf cell of an SRAM clock pin on that edge stands next
to its pin. A trunk net between cells on the two sides of an SRAM crosses
it on met5.

Equal depth is not equal delay. Once the tree is placed, it is timed at ss,
and delay cells (``clkdlybuf4s15_1`` to ``clkdlybuf4s50_1`` and
``clkbuf_2``, at most five) are put in front of each tap and then of each
group driver until its registers' mean arrival meets that of the latest
group. Registers on port paths must arrive within 0.5 ns of the mean.

The clock stage times the tree on placement estimates, which miss the way
that a trunk net takes round a macro. The global-route stage therefore
times the tree again on the parasitics of its first route, before its
repair, and balances the ``clk`` taps a second time. A tap whose registers'
mean arrival at ss lies more than 0.15 ns after the mean of all ``clk``
registers loses delay cells, and one more than 0.15 ns before it gets new
ones, whichever comes closest. A delay cell is never left to drive a tap in
place of a ``clkbuf_2``. The trunk nets keep the guides of a later route
than the first, so the route stage starts by timing the tree on the written
guides and trimming the taps once more by the same rule, with the changed
nets routed in the router's incremental mode (``flow/clock_trim.tcl``, report
``clock_trim.txt``). The trim comes after the global-route stage's hold
repair, and the shift mode times ``clk`` against ``ring_clk`` and
``stc_clk`` as one test clock, so hold is then repaired again on the trimmed
guides to the same 0.10 ns margin, in the functional and in the shift mode
(``flow/clock_trim_hold.tcl``).

The clock transition limit of 0.35 ns at ss and the 150 ps limit on clock
pins at tt set the sizes, as follows. Slew at tt is about 0.64 of that at
ss, so the leaf nets are held to about 0.2 ns at ss.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Load
   * - Trunk and tap trees
     - ``clkbuf_16``
     - two branches, each at most 500 um
   * - Group driver
     - ``clkbuf_8``
     - up to 12 last-level cells within about 100 fF
   * - Last level
     - ``sdlclkp_4`` (gate copy) or ``clkbuf_8``
     - one leaf cluster of up to 20 clock pins within 32 fF (gate) or 55 fF (buffer)

Clock gates are copied so that each copy drives exactly one leaf cluster,
which makes the gates the last level. A cluster holds at most 20 clock pins,
and fewer where they lie apart or behind a gate, because 20 register clock
pins alone take 47 fF. Every copy takes the enable and test enable of its
gate. The buffer model has one gate in front of further gates. Its copies
stand at the group level and drive the copies of the inner gates and the leaf
buffers of its own registers.

Every clock net from the port to the last level is a trunk net. Only leaf
nets, which drive nothing but register and macro clock pins, are ordinary
nets. Trunk nets carry the rule ``clock_trunk`` of double width and double
spacing on met4 and met5. The global router keeps them on met4 and met5,
because its clock layer range applies to every clock net that reaches no
register clock pin, so they reach the pins of their cells through via
stacks. It routes them without the rule, since its track count for the rule
stalled beside a few trunk buffers and overflowed. The detailed router
applies the rule's width and spacing on the little used met4 and met5. Leaf
nets and all other signals route on met1 to met4. The detailed router
takes one layer range for every net, and a range that ends at met4 stops it
on the trunks' met5 guides, so its range reaches met5. For the detailed
route only, met5 is obstructed everywhere outside corridors round the
trunks' met5 guides, and over 20 um strips along the SRAMs' pin edges except
where a trunk guide crosses them, so a signal can reach met5 only inside a
corridor. A corridor is three met5 pitches wider than its guide on each
side: a trunk wire at double width on a track one pitch outside its guide
then keeps the rule's double spacing from the obstruction. A trunk-first route
(``make route-trunk-first``) routes the trunk nets alone and then holds them
as fixed shapes while every other net is routed with met4 as the router's
top layer, so no signal can reach met5. It is outside the chain, because on
run r38's global routes its signal route still had about 1,600 violations
after ten passes, most of them met1 shorts against held clock nets (run
r39).

The global router ends congested, and on a congested map it can lay a
signal guide across a macro's obstruction, which the detailed router then
follows into the macro's metal. Before the guides are written, every signal
net's guides are compared with the SRAMs' obstructions on their own layer.
A net that overlaps one by a whole gcell each way is routed again in the
router's incremental mode, and the stage stops if any is left after two
such rounds. A net that the route below met5 sent far round takes its first
route back, unless that route reaches met5 or runs into a macro; a detour
whose first route runs into a macro is routed again in the same incremental
rounds. The incremental route can still send such a net round on met1 and
met2 where met3 and met4 are full, and the stage's repair comes before its
final guides, so nothing buffers such a net. Guides over the pins' box for
those nets (``flow/detour_guides.tcl``) are outside the chain: with them
the detailed route crowded the corner between ``ps_seq`` and the event
store and kept about 3,000 violations after eight passes.

``make check-clock-layers`` holds the routed database to these rules. A
trunk shape below met4 must lie within 2 um of a pin of its net, every
met4 and met5 shape of a trunk net must have twice the minimum width, and
no signal wire may lie above met4.

The clock stage of run r31 (RTL of commit ``2587427``) built the trees
below, with the arrivals at the register and macro clock pins from
placement parasitics (the stage's report ``cts_tree.txt``). Before the delay
cells, ``clk`` arrived at ss between 3.691 and 5.320 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Tree
     - Arrival at ss (mean)
     - Spread at ss
     - Spread at ff
   * - ``clk``
     - trunk of 6 levels, 20 taps with 4 levels below them, 390 group
       drivers, 2,335 last-level cells (193 leaf buffers), 507 delay cells;
       1,365 trunk nets
     - 4.884 to 5.341 ns (5.150 ns)
     - 0.457 ns
     - 0.169 ns
   * - ``ring_clk``
     - trunk of 3 levels, 1 tap, 8 leaf buffers; 8 trunk nets
     - 2.428 to 2.469 ns (2.443 ns)
     - 0.040 ns
     - 0.020 ns
   * - ``stc_clk``
     - trunk of 3 levels, 1 tap, 3 group drivers, 15 leaf buffers; 11 trunk
       nets
     - 2.376 to 2.512 ns (2.452 ns)
     - 0.136 ns
     - 0.053 ns

On the routed and extracted layout of release 1.0, ``make check-grade``
measured the arrivals below. The spread at the registers is two to three
times that of the clock stage, since the routes of the leaf nets and the
repairs after the tree add delay unevenly. The port registers stay within
0.5 ns of the mean.

.. list-table::
   :header-rows: 1

   * - Clock, release 1.0
     - ss
     - tt
     - ff
   * - ``clk`` arrival (mean)
     - 4.923 to 6.189 ns (5.395 ns)
     - 2.729 to 3.422 ns (2.972 ns)
     - 1.863 to 2.343 ns (2.037 ns)
   * - ``clk`` port registers, farthest from the mean
     - 0.375 ns
     - 0.186 ns
     - 0.138 ns
   * - ``ring_clk`` arrival (mean)
     - 2.503 to 2.537 ns (2.517 ns)
     - 1.390 to 1.412 ns (1.399 ns)
     - 0.958 to 0.975 ns (0.964 ns)
   * - ``stc_clk`` arrival (mean)
     - 2.472 to 2.638 ns (2.551 ns)
     - 1.373 to 1.468 ns (1.418 ns)
     - 0.947 to 1.013 ns (0.979 ns)
   * - Clock pins over 0.35 ns
     - 21 of 15,699, worst 0.593 ns
     - 6, worst 0.392 ns
     - none, worst 0.301 ns

Release 1.0 also shows where the structure breaks the layer rules. The
detailed router left 7,752 trunk segments below met4 away from pins, and
one tap-level buffer of the shared area (``clk_tap_shared16_1_1``) lies in
the channel between the event-queue and buffer-model SRAMs while its driver
lies north of the event-queue SRAM, so that trunk net crosses the macro and
shorts its met4 obstruction.

Since run r35 the clock stage halves a part of the shared area, or a lane,
whose group drivers lie on two sides of a macro, until no part's box
reaches across one, and each part gets its own tap: run r35's ``clk`` tree
has 54 taps with 3 levels below them and a trunk of 7 levels, and no
tap-tree net whose pins lie across a macro. Its register arrivals at ss
after balancing span 4.624 to 5.004 ns at the clock stage.

Test
----

The block has full scan in eight chains, balanced within one flop and
stitched by placement after global placement. A lockup latch stands wherever
a chain changes clock domain. Every chain ends on a clk register, because
the scan ports are timed on clk, and no chain ends on a synchronizer's first
stage. ``scan_en`` drives the scan multiplexers and the test enable of every
clock gate. ``test_mode`` bypasses the reset synchronizers. Clock gates are
kit cells (``sky130_fd_sc_hd__sdlclkp``) behind the ``clk_gate`` wrapper,
with one enable for each lane unit and each shared unit. A lane that is
disabled in the configuration keeps only its enable register and the three
handshake registers of its front end on the free clock, so that it goes on
taking and discarding words. Every other unit of the lane is cleared in the
first cycle after the disable and then gated off. The scan ports stand in the
RTL with ``scan_out`` tied low, and the flow rewires them.

``scan_out`` is a test output and not a control output. In ``shift`` each bit
carries its chain, which the scan shift simulation checks. In ``func``
(``test_mode`` and ``scan_en`` low) the flow leaves each bit on the last
register of its chain, which the stitching chooses by placement and which
may have no reset, so the bit follows that register's data and can be
unknown after every reset. In the four-state reset simulation of the final
netlist of run r26, some bit of ``scan_out`` was unknown in all 464 ``clk``
cycles, and ``scan_out[5:2]`` at the end, because chains 2 to 5 end on data
registers without reset. No receiver may act on it in ``func``, and the chip
must select ``scan_out`` only while ``test_mode`` is high. The four-state
reset simulation therefore judges ``es_ready``, ``ev_valid`` and
``ring_out_valid`` as control outputs, and only reports how long
``scan_out`` is unknown.

RTL freeze
----------

The RTL is frozen at commit ``eb8ed2e``, the netlist of run r12. A later RTL
change needs a written reason from a timing report, a review finding or a
failing test, and is listed here with it. Every change keeps the function at
the ports, the 2k + 2 bound of the coefficient decoder, the lane's throughput
and the event latency of 8 cycles, and the record of its run gives the
figures measured again.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Run
   * - The window's refill and flush inside the shift (``bs_window_fill``,
       ``bs_window_advance``).
     - The placed timing of run r12, in which the window registers missed by
       2.2 ns (record *Placement of the frozen RTL at a density of 0.40*).
     - r18
   * - The timing round listed below.
     - The placed and routed timing of run r26 (record *Full rebuild to GDS
       and a whole sign-off run*, sections *Synthesis, placement and clock
       trees* and *Final database*): placed setup of -2.55 ns at ss, and
       -7.42 ns on the extracted final database (-8.47 ns in the sign-off
       run). Its causes are the H.264 parser's state decode into
       ``first_mb`` and the other per-slice registers, the
       parser's codeword format decoded from the state after the window bits
       (design review row 18), the window's byte FIFO, the neighbour unit's
       selects behind the parser shell, and the ring node's held address
       decoded on its way into the buffer model's clock-gate enable
       (-6.76 ns routed).
     - r28

The timing round makes these changes, each at one of the causes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``h264_syntax``
     - The format of the next codeword and the state's acceptance rule load
       into a register beside the state, so the length and value decode and
       the length's gating start from a register. Five states complete
       their format from other registers (see the chapter *H.264 syntax
       parser*), and the motion slot and whether its ``te()`` range is 1
       are registered beside the slot mask for ``S_MB_MV``. ``first_mb`` loads one cycle after its codeword from
       the registered field. The store's grant for the last word of a
       parameter set is registered, and the cycle after it does the work of
       ``S_SKIP``. The block's record is armed from registers.
   * - ``hdr_parser``, ``vld_lane``
     - The shell's selects are two copies of ``mpeg2`` of their own. The
       neighbour unit's context comes from the H.264 module alone. The
       record valid flag is formed without a select, and a block's record is
       completed in the shell from the modules' registered conditions and
       ``blk_done``.
   * - ``mpeg2_syntax``
     - The store request leaves out the lane clear, which the store's lane
       enable already masks. The held record's fields load in every cycle
       without a held record, and only its valid flag waits for the block
       end.
   * - ``coef_vld``
     - The neighbour-count write is completed in the neighbour unit from
       the token table's outputs, apart from the decision over every kind
       and so from the MPEG-2 table. The neighbour unit forms the above
       pair's field flag and its column compares for both columns that the
       incoming macroblock can take, and the address selects one.
   * - ``bs_window``, ``bs_frontend``
     - The FIFO places above the bytes that stay load the word's slots
       whether or not the word is taken, so the take reaches only the count.
       The skid buffer writes every accepted word at its tail, so the take
       reaches only its pointers and count.
   * - ``ring_node``, ``cfg_regs``
     - The held address and write flag are decoded into registers at the
       edge at which ``access_valid`` rises, so the crossing ends there and
       the write enables start from registers.
