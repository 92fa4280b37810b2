Integration notes
=================

The Ellwangen-VLD is one flat hard macro with three lanes, seven SRAM
macros, its own power grid, clock trees and eight scan chains. It runs at
80 MHz at ss, 1.60 V, 100 C with the derates of the long-life grade. The
port behaviour is specified in the interface specification. These notes give
what you need to place and time the block in the chip.

The block is not signed off. The views, the port, clock and power figures
and the open items below come from release 1.0 (commit ``448d3d7``, run
record *Release 1.0*), built from a clean checkout with an empty build
folder. The pin position ranges by edge were read from the abstract of run
r26 and agree with the abstract of release 1.0, and the release record
compares every pin of that abstract with the floorplan.
Figures that
pass through an SRAM rest on the macros' typical-only view with the grade's
derate and are estimates, as are power and IR drop, which take each SRAM at
6 mW.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Block outline
     - 3059.46 um x 2064.48 um (6,316,194 um²), origin at the lower left
   * - Core area
     - 3039.22 um x 2026.40 um at (10.12, 19.04)
   * - Signal pins
     - 0.30 um x 1.00 um on met2 (north and south edges), 1.00 um x 0.30 um
       on met3 (west and east edges), on the routing tracks
   * - Supply pins
     - 20.00 um x 3.20 um ends of the met5 straps at the west and east edges
   * - Routing over the block
     - none: the abstract blocks met1 to met5 over the whole outline

The pins lie in groups on the edges that face their neighbours in the chip:
the stream inputs face the demultiplexer on the west edge, the event port
faces the event consumer on the east edge, and the ring, clocks and resets
come from the north. The positions are the centres of the pins along their
edge, from the abstract of release 1.0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - west
     - met3
     - lane 2: ``es_dts[98:66]``, ``es_dts_valid[2]``, ``es_bytes[5:4]``,
       ``es_data[95:64]``, ``es_ready[2]``, ``es_valid[2]``
     - 494.70 to 842.86
   * - west
     - met3
     - lane 1: the same for bits of lane 1
     - 857.82 to 1206.66
   * - west
     - met3
     - lane 0: the same for bits of lane 0
     - 1221.62 to 1570.46
   * - east
     - met3
     - ``ev_valid``, ``ev_ready``, ``ev_data[31:0]``
     - 1543.26 to 2028.10
   * - north
     - met2
     - ``rst_n``, ``clk``
     - 1504.43, 1508.57
   * - north
     - met2
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``,
       ``stc_clk``, ``stc_rst_n``
     - 2282.29 to 2396.83
   * - south
     - met2
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 1538.93 to 1633.69
   * - west and east
     - met5
     - ``VGND``, 37 pins on each edge
     - 46.24 to 2004.64, every 54.40
   * - west and east
     - met5
     - ``VPWR``, 37 pins on each edge
     - 73.44 to 2031.84, every 54.40

Within a lane group the pins run from the bottom up in the order
``es_dts``, ``es_dts_valid``, ``es_bytes``, ``es_data``, ``es_ready``,
``es_valid``, each bus with its lowest bit at the bottom. ``make
release-record`` compares the size and every pin of the abstract with the
floorplan.

Power
-----

The block has one supply, ``VPWR`` and ``VGND`` at 1.80 V nominal. Its grid
has met4 straps over the standard cells and met5 straps across the whole
block, the SRAMs included, and every met5 strap ends in a pin at the west
and the east edge. You must connect every one of the 74 pins of each rail,
from met5 straps or a ring of your own at both edges, because the block's
drop was measured with every pin held at the supply.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.0, tt, bench workload)
     - ``VPWR``
     - ``VGND``
   * - Static IR drop, worst
     - 6.46 mV (0.36 %)
     - 6.46 mV (0.36 %)
   * - Worst point
     - a lane 0 clock tap at (1502.36, 919.36)
     - a clock group buffer at (1541.69, 916.64)
   * - Current
     - 82.6 mA
     - 82.6 mA
   * - Mean current per pin
     - 1.12 mA
     - 1.12 mA

The current is the block's power of 148.7 mW on the bench workload over
the 1.80 V supply. The specification limits the static IR drop to 3 % of
the supply on each rail. The drops of the chip's grid and the block's
grid add, so the limit must be shared out between them. With the block's
0.36 %, your grid may drop up to 2.64 % (47.5 mV) to the block's pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Registers it clocks
   * - ``clk``
     - ``clk``
     - 12.5 ns (80 MHz)
     - 50 ns
     - lanes, checkers, buffer models, event queue, configuration
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns (20 MHz), asynchronous
     - 50 ns
     - ring node
   * - ``stc_clk``
     - ``stc_clk``
     - 37.037 ns (27 MHz), asynchronous
     - 50 ns
     - system time counter

In functional use the three clocks have no phase relation. In the shift mode
you drive all three from one tester clock at 20 MHz, in phase. Setup
uncertainty is 0.4 ns and hold uncertainty 50 ps on every clock in both
modes.

Each clock port drives its own balanced tree inside the block. The insertion
delay below is the mean arrival at the registers, from the grade check of
release 1.0. The Liberty models carry the same delay as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with the grade's
derates.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.0)
     - ss
     - tt
     - ff
   * - ``clk`` insertion delay (mean)
     - 5.395 ns
     - 2.972 ns
     - 2.037 ns
   * - ``clk`` port registers, farthest from the mean
     - 0.375 ns
     - 0.186 ns
     - 0.138 ns
   * - ``ring_clk`` insertion delay (mean)
     - 2.517 ns
     - 1.399 ns
     - 0.964 ns
   * - ``stc_clk`` insertion delay (mean)
     - 2.551 ns
     - 1.418 ns
     - 0.979 ns
   * - Clock pin transition, worst
     - 0.593 ns
     - 0.392 ns
     - 0.301 ns

The tree structure and its derivation are in the specification, section
*Clock structure*.

Resets
------

Each domain has its own active-low reset. Each is asserted asynchronously
and released through a two-flop synchronizer in its own domain, so the
release takes effect two cycles of that domain's clock after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What you must do
   * - ``rst_n``
     - ``clk``
     - Hold ``clk`` running for at least two cycles after the release
       before you expect ``es_ready``. The lanes come up disabled.
   * - ``ring_rst_n``
     - ``ring_clk``
     - Leave three idle ``ring_clk`` cycles after the release, because the
       ring has no back-pressure and an earlier byte is dropped.
   * - ``stc_rst_n``
     - ``stc_clk``
     - After the release, rewrite each enabled lane's ``TIME_OFFSET_HIGH``
       and then ``TIME_OFFSET_LOW``, once its ``TIME_BASE`` event has
       arrived.

A reset pin is timed only for its delay to the synchronizers (at most
12.5 ns) and has no hold check. You must hold ``test_mode`` low in
functional use, because it bypasses the synchronizers, and high in the
shift mode.

Port budgets
------------

The constraints give each port an external delay that counts from the mean
clock arrival at the block's registers, not from the clock pin. Your logic
on the other side of a port therefore has the budget below after the clock
reaches your registers, if your tree delivers it at the same time as the
block's. Otherwise you time the ports with the Liberty models, which carry
the block's insertion delay. Every input is driven by
``sky130_fd_sc_hd__buf_2`` and every output loads 15 fF in the block's own
timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, max and min
     - ``shift``, max and min
   * - ``es_valid``, ``es_data``, ``es_bytes``, ``es_dts_valid``,
       ``es_dts`` (in), ``es_ready`` (out)
     - ``clk``
     - 5.0 ns, 0 ns
     - 5.0 ns, 0 ns
   * - ``ev_ready`` (in), ``ev_valid``, ``ev_data`` (out)
     - ``clk``
     - 5.6 ns, 0 ns
     - 5.6 ns, 0 ns
   * - ``ring_in_valid``, ``ring_in_data`` (in), ``ring_out_valid``,
       ``ring_out_data`` (out)
     - ``ring_clk``
     - 22.0 ns, 0 ns
     - 22.0 ns, 0 ns
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``clk``
     - 5.0 ns, 0 ns
     - 10.0 ns, 0 ns
   * - ``rst_n``, ``ring_rst_n``, ``stc_rst_n``
     - none
     - at most 12.5 ns, no hold check
     - at most 12.5 ns, no hold check
   * - ``test_mode``, ``scan_en``
     - static
     - held at 0
     - held at 1

The block's own side of each budget (for example 12.5 - 5.0 - 0.4 = 7.1 ns
from a stream input to its first register) is derived in the specification,
section *Timing budgets*. Every input and output other than the clocks,
resets and scan ports is registered at the pin, with two exceptions.
``ev_ready`` drives the event queue's port logic in the same cycle, within
the 6.5 ns (12.5 - 5.6 - 0.4) that its budget leaves. ``ring_in_valid`` and
``ring_in_data`` enter the ring node's packet decode, within 27.6 ns
(50 - 22 - 0.4).

Register ring
-------------

The block is one node of the chip's register ring, between the node that
drives ``ring_in_valid`` and ``ring_in_data`` and the node that takes
``ring_out_valid`` and ``ring_out_data``. A request is for this node when
its ``hop`` count has reached 0 on arrival, so its ``hop`` is the number of
nodes before the block on the ring. The node has no back-pressure, so you
must keep one request outstanding on the whole ring. A request for the node
while its own access is open is dropped without a response, and bytes that
arrive while it sends its response are not forwarded.

Scan
----

The block has full scan in eight chains of 1,448 or 1,449 flops (11,585
scan flops in release 1.0), stitched by placement. A lockup latch stands wherever a
chain changes clock domain, so the chains shift with the three clocks in
phase. Each chain's last flop is on clk, the clock on which ``scan_in`` and
``scan_out`` are timed. ``scan_en`` selects the scan path of every flop and opens every clock
gate.

To shift the chains, you:

1. hold ``rst_n``, ``ring_rst_n`` and ``stc_rst_n`` high and ``test_mode``
   high,
2. raise ``scan_en``,
3. drive ``clk``, ``ring_clk`` and ``stc_clk`` from one tester clock of at
   most 20 MHz,
4. apply each bit on ``scan_in[7:0]`` and strobe ``scan_out[7:0]`` before
   the rising edge.

A bit applied before edge 1 leaves at ``scan_out`` after 1,448 or 1,449
edges, by chain. The shift simulations of the placed and the final netlists
of release 1.0
(``make scan-sim-placed`` and ``make scan-sim-final``) passed every chain
this way. Capture was not simulated, and no test patterns are handed over.

Use ``scan_out`` only while ``test_mode`` is high. In functional use it
shows the last register of each chain, which can be unknown after reset, so
a receiver that acts on it in functional use, or a chip-level check that
expects every block output to be known after reset, must select it through
the chip's test multiplexer.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/vld/views``. ``VIEW_FROM`` names the folder that holds the final
database, its GDS and the netlists (the build folder unless you give
another), and ``VIEW_CORNERS`` chooses the corners by role (``make views
VIEW_CORNERS=slow``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vld.gds``
     - The layout with the SRAMs' layout merged, a copy of the final GDS
   * - ``vld.lef``
     - The abstract: the pins above, and obstructions over the whole outline
       on every layer that the block uses (met1 to met5 and below)
   * - ``vld_ss_100C_1v60.lib``, ``vld_tt_025C_1v80.lib``,
       ``vld_ff_n40C_1v95.lib``
     - Liberty timing models of the functional mode, one a corner
   * - ``vld_ss_100C_1v60.spef``, ``vld_tt_025C_1v80.spef``,
       ``vld_ff_n40C_1v95.spef``
     - Parasitics of the final layout, one a corner
   * - ``vld_scan.v``
     - The scan-inserted netlist after placement, with the scan flops,
       lockup latches and chains
   * - ``vld.v``
     - The final netlist
   * - ``vld_func.sdc``, ``vld_shift.sdc``, ``grade.tcl``
     - The constraints of both modes and the grade script that they source

Each SPEF is extracted by OpenRCX in an OpenROAD run of its own with the
kit's rules for its corner, which give maximum wire RC for ss, nominal for tt
and minimum for ff.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD run
that reads only its own corner, because a run with several corners loaded
gives each model the delays of the first. The run reads the final database,
the corner's SPEF and the functional constraints without
``set_driving_cell``, because ``write_timing_model`` adds the delay of the
clock port's driving cell to every arc. The arcs of a model therefore start
at the block's ports, and your own drivers are timed in front of them.
``write_timing_model`` sets the constraints' derates aside while it times the
ports, so the run takes the grade's derates from scaled copies of its
views: the cells' and SRAMs' delay tables and the nets' wire resistance,
scaled by the late derate for the max analysis and by the early derate for
the min analysis. The derates are read from the grade script itself. The
models hold ``test_mode`` and ``scan_en`` low. Scan shift has no model, so
you time it from the netlist, the SPEF and ``vld_shift.sdc``.

The constraints are the block's own files. The grade script takes the
corner from the variable ``SIGNOFF_ROLE`` (``slow``, ``typical`` or
``fast``), which you must set before you read either mode. Both modes take
their port budgets from the mean clock arrival with the procedures of the
sign-off installation (``/opt/signoff/sdc.tcl``), so you need that
installation to read them.

``make views`` fails when a view is missing or empty, when the GDS has a top
cell other than ``vld`` or an SRAM without layout, when the abstract has no
obstruction on one of met1 to met5, or when a model, SPEF or netlist lacks
its cell, nets or module. ``make views-selftest`` shows that check failing
on an empty abstract, a missing SPEF and a GDS with an empty SRAM.

``make release-record`` then times a few ports of the block itself in an
OpenROAD run for each corner, with the real Liberty, SPEF and the
grade's derates in the constraints, and compares their setup and
clock-to-output figures with the models. It also compares the abstract's
size and every pin's edge, layer and place with the floorplan database, and
writes the views' checksums and the commit into
``build/vld/views/release_record.txt``. It fails when a model reads more
than 50 ps later or 10 ps earlier than the block, or when the size or a pin
differs by more than 5 nm. ``make release-record-selftest`` shows it failing
on the typical model in place of the slow one and on a wider abstract.

``make -j3 views`` wrote the views of release 1.0's final database in
4 min at four threads a run, and ``make release-record`` passed on them. Their
checksums stand in the release record.

.. list-table::
   :header-rows: 1

   * - View (release 1.0)
     - Size (bytes)
     - Run time
   * - ``vld.gds``
     - 240,523,096
     - copy of the final GDS
   * - ``vld.lef``
     - 54,593
     - 23 s
   * - ``vld_ss_100C_1v60.spef``, ``vld_tt_025C_1v80.spef``,
       ``vld_ff_n40C_1v95.spef``
     - 237,759,700, 233,690,484, 230,714,042
     - 76 s, 81 s, 72 s
   * - ``vld_ss_100C_1v60.lib``, ``vld_tt_025C_1v80.lib``,
       ``vld_ff_n40C_1v95.lib``
     - 186,138, 186,078, 186,082
     - 112 s, 113 s, 109 s
   * - ``vld_scan.v``, ``vld.v``
     - 23,576,055, 42,792,425
     - copies of the placed and the final netlist

The release record compared these ports (in ns). A setup figure is the
model's setup time against the rising edge at the clock pin (``clk``, and
``ring_clk`` for the ring ports), and a clock-to-output figure the delay
from that edge to the output with the 15 fF load and the output's own wire.
The slow models read up to 41 ps late on ports behind heavily loaded
drivers, on the safe side.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - ss model
     - ss block
     - tt model
     - tt block
     - ff model
     - ff block
   * - ``es_data[0]``
     - setup
     - -2.988
     - -2.991
     - -1.847
     - -1.847
     - -1.269
     - -1.269
   * - ``es_valid[2]``
     - setup
     - -2.513
     - -2.519
     - -1.622
     - -1.623
     - -1.143
     - -1.143
   * - ``es_dts[98]``
     - setup
     - -2.971
     - -2.975
     - -1.848
     - -1.849
     - -1.275
     - -1.276
   * - ``ev_ready``
     - setup
     - 2.235
     - 2.194
     - 0.742
     - 0.737
     - 0.321
     - 0.317
   * - ``ring_in_valid``
     - setup
     - 2.005
     - 1.987
     - 0.756
     - 0.755
     - 0.376
     - 0.377
   * - ``es_ready[0]``
     - clock to output
     - 7.173
     - 7.159
     - 3.688
     - 3.688
     - 2.447
     - 2.447
   * - ``es_ready[2]``
     - clock to output
     - 7.165
     - 7.152
     - 3.688
     - 3.688
     - 2.451
     - 2.451
   * - ``ev_valid``
     - clock to output
     - 8.065
     - 8.044
     - 4.129
     - 4.128
     - 2.720
     - 2.720
   * - ``ev_data[31]``
     - clock to output
     - 7.830
     - 7.815
     - 3.995
     - 3.994
     - 2.655
     - 2.656
   * - ``ring_out_valid``
     - clock to output
     - 4.887
     - 4.875
     - 2.483
     - 2.483
     - 1.649
     - 1.649

Derates of the grade
--------------------

The grade script ``grade.tcl`` sets these derates for each corner role. The
models carry them, and you apply them when you time the block from its
netlist.

.. list-table::
   :header-rows: 1

   * - Derate
     - ss (``slow``)
     - tt (``typical``) and ff (``fast``)
   * - Cell delays, late
     - 1.113 (1.05 OCV x 1.06 aging)
     - 1.05
   * - Cell delays, early
     - 0.95
     - 0.95
   * - Net delays, late and early
     - 1.05 and 0.95
     - 1.05 and 0.95
   * - SRAM delays, late
     - 1.166 (1.10 x 1.06)
     - 1.10
   * - SRAM delays, early
     - 0.90
     - 0.90
   * - Maximum transition
     - 0.75 ns on data, 0.35 ns on clock nets
     - the same

The aging derate applies at ss alone, so hold at ff is timed without it.
The SRAMs' address, mask and control pins are held to 0.2 ns in the block's
run-time copy of their Liberty, in place of the macros' own 0.04 ns, which
no cell meets.

Not signed off
--------------

Release 1.0 left the groups below open or failed. Each item stands in
``signoff/pending`` or failed one of the block's own checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in release 1.0
     - Effect for you
   * - Setup slack (``vld:slack``)
     - -6.761 ns at ss in ``func``, 5,576 of 25,702 endpoints (13,220 ns in
       all), worst inside lane 1's H.264 parser
     - The block does not run at 80 MHz at ss with the grade. The worst
       paths are inside the block.
   * - Hold slack (``vld:slack``)
     - -0.126 ns at ss and -0.027 ns at ff in both modes (6 and 3
       endpoints), lane 1's H.264 parser into a scan input; ``scan_out[7]``
       -0.059 ns at ff and -0.027 ns at tt in ``shift``
     - ``scan_out[7]`` needs 60 ps more hold at your capture register in
       the shift mode at ff; the rest is internal.
   * - Transition and capacitance (``vld:electrical``)
     - 6,905 pins over 0.75 ns and 50 over their capacitance limit at ss,
       worst 4.80 ns
     - Internal only.
   * - Antenna (``vld:antenna``)
     - 325 nets over the ratio
     - The GDS breaks the antenna rule on those nets.
   * - LVS and routing
     - two shorts that detailed routing left: a signal on met5 across a
       ``VPWR`` strap at the south edge of ``ps_seq``, and a clock trunk
       net across the event-queue SRAM's met4 obstruction and a met5 strap
     - The GDS is not usable as it stands.
   * - Clock layers (own check)
     - 7,752 trunk segments below met4 away from pins and 50 signal
       segments on met5
     - Internal only. The abstract blocks met1 to met5 over the whole
       block.
   * - Clock pin transition (own check)
     - 21 of 15,699 clock pins over 0.35 ns at ss, worst 0.593 ns; 6 at tt
     - Internal only.
   * - Placed slack (``placed_wns``)
     - -2.98 ns at placement against -0.63 ns allowed
     - None beyond the setup slack.

DRC (density not checked, SRAMs as black boxes), the power grid, IR drop
(0.36 % on each rail), crossings, constraints, clocks and the equivalence
of the netlist with the RTL passed in that run.
