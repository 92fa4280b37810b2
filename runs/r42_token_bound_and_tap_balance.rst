Token table bound, guides clear of the SRAMs and taps balanced on routes
========================================================================

This run lays out the RTL of commit ``5437f29`` with the flow of commit
``9252df1``, stage by stage in one build folder at twelve threads (``make
synth``, ``make place``, ``make cts``, ``make global_route``, ``make
route``, then ``make signoff``). Every stage ran, since the RTL changed.
The global-route stage ran twice: the first attempt stopped after its
first route (see below), and the second ran at commit ``344256d``, whose
global-route inputs are those of ``9252df1``.

Changes of this round
---------------------

- RTL: the coefficient token table judges a no-match on each table's
  longest code, 14 bits for 2 <= nC < 4 and 10 bits for 4 <= nC < 8 (16
  before for both). A ``coeff_token`` of ten or thirteen zeros with 11 to
  15 bits left in the NAL unit now ends the block with ``SYNTAX_VLC``
  ``0x52`` instead of ``SYNTAX_TRUNCATED``. The other tables' bounds are
  their longest codes already: 16 for 0 <= nC < 2, 6 for the fixed-length
  codes, 8 for chroma DC, 9 for ``total_zeros``, 11 for ``run_before``, and
  16 for the MPEG-2 DCT tables, whose longest code has 16 bits before the
  sign. The ``coef_vld`` unit bench has eleven new cases at nC 2 to 7 with
  11 to 15 bits left, which failed on the RTL of ``9e7c4e8`` (fault code 04
  instead of 01) and pass now, and controls with 16 bits left, at nC 1 and
  with cut codes.
- Guides: every signal net whose final guides overlap an SRAM's
  obstruction on their own layer by a whole gcell each way is routed again
  in the router's incremental mode, and a detour's first route is not taken
  back when it runs into a macro. On run r41's global-route database the
  check finds ``net17681``, the scan-enable net that the detailed route left
  inside ``ps_seq``.
- Clock tree: a tree cell whose point falls on a macro goes beside the
  macro's west or east side; clk's taps are balanced again on the first
  global route's parasitics before the repair, and trimmed once more on the
  written guides at the start of the route stage (``flow/clock_trim.tcl``).

Run r41's global-route database, timed on its guides with a script that is
not committed, put the taps north of the event store at +0.59 to +0.65 ns
from the mean of clk's registers at ss. Sign-off had them at +0.47 to
+0.51 ns, so the guides show the lateness that placement estimates miss.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r42
     - Run r41
   * - Synthesis
     - 110,602 cells in Yosys's count, 11,811 flops
     - 110,785 (11,811 flops)
   * - Repair and detailed placement
     - setup -2.38 ns, total -4,300.4 ns; 53 % utilization
     - -2.20 ns, -3,740.2 ns
   * - Clock stage (1,091 s)
     - setup -4.126 ns, total -6,122.7 ns; hold at ff +0.097 ns (func),
       +0.099 ns (shift); clk's registers 4.672 to 5.131 ns at ss after
       balancing on placement estimates
     - -3.347 ns, -5,724.6 ns
   * - Global routing with repair (3,272 s)
     - 6 overflows (met2); setup -6.295 ns, total -12,131.2 ns; hold at ff
       -0.033 ns on the written guides
     - 8 overflows, -5.509 ns, -11,234.6 ns, +0.019 ns
   * - Tap trim (95 s)
     - one tap trimmed; setup -6.295 ns, hold at ff +0.129 ns
     - not a stage
   * - Detailed routing (10,891 s)
     - 2 violations left after the last pass, shorts of two trunk nets with
       SRAMs on met1; 4 signal segments on met5 in 2 nets
     - 11 violations on one signal net; 1 signal segment on met5
   * - Antenna report on the detailed routes
     - 302 nets
     - 317 nets
   * - Final database (152 s)
     - setup -7.853 ns, total -13,251.1 ns; hold at ff +0.028 ns
     - -6.768 ns, -12,374.1 ns; +0.014 ns

The first global-route attempt stopped in its repair with EST-0104
(inconsistent parasitics state), because the tap balance had changed tree
nets after the routes' parasitics were read. Commit ``344256d`` estimates
and reads them again after the balance, and the stage then ran through.

Clock taps
----------

On the first route the balance took a delay cell out in front of three
taps:

.. code-block:: text

   Clock balance clk: clk_tap_shared21 +0.475 ns, takes out clkdlybuf4s25_1
   Clock balance clk: clk_tap_shared25 +0.223 ns, takes out clkbuf_2
   Clock balance clk: clk_tap_shared12 +0.157 ns, takes out clkbuf_2

The trunk nets then took the guides of a later route, on which
``clk_tap_shared21`` stood 0.605 ns before the mean, and the hold at ff
into the bucket SRAM from its registers was -0.033 ns. The tap trim at the
start of the route stage (commit ``9252df1``) put two delay cells back:

.. code-block:: text

   Clock balance clk: clk_tap_shared21 -0.605 ns, gets clkdlybuf4s15_1, clkbuf_2
   Clock taps: clk register mean 4.885 ns at ss, tap means -0.114 to +0.144 ns from it after the trim

On run r41's guides the same report read -0.160 to +0.652 ns.

Guides and the detailed route
-----------------------------

No signal net's final guides ran into a macro, so no net was routed again
for it. Eight detours kept their second route because their first route
ran into a macro. One of them, ``net14227`` between ``wire14236`` east of
``ps_seq`` and ``wire7616`` south of it (353 um apart), kept 4,071 um of
guides round the crowded corner of ``ps_seq`` and the event store, and it
carries the worst path of the final database: 0.82 pF and 3.4 ns from lane
1's parser state into lane 1's neighbour SRAM.

The detailed route ran all its passes in 3 h 2 min at twelve threads:

.. code-block:: text

   passes 0 to 9:    130,795  60,953  57,294  15,695  4,567  2,432  1,609  1,334  992  732
   passes 10 to 19:  477  381  233  221  200  195  142  283  89  66
   last passes:      ... 3  3  3  5  4  4  4  2  2  2  2  2  2  2
   Route: 4 signal wire segments on met5 in 2 nets

From about pass 20 the violations left were spacing faults between two
trunk nets and the route's own met5 obstructions, where those trunks cross
``ps_seq`` and lane 0's neighbour SRAM from east to west on met5 inside
their corridors. The router ended by laying the two trunks
(``clk_root_2_2_2_net`` at y = 1,740 um and ``clk_root_1_2_1_2_2_net`` at
y = 1,757 um) on met1 across the SRAMs, which shorts their obstructions.
The corridors are one met5 pitch wider than the guides on each side, less
than the trunk rule's double spacing next to a double-width wire at the
guide's edge. Both trunks cross a macro because the clock stage now places
a cell whose point falls on a macro beside its west or east side, while its
parent or child lies beside the other one.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/vld.toml --record`` and the own
checks on the final database. The pending list of that run held run r41's
rows for placement, slack, electrical and antenna, and none for the clocks,
lvs, routing and DRC items that run r41 had failed.

.. code-block:: text

   PASS  clocks       19 of 19 items passed
   PASS  crossings    8 of 8 items passed
   OPEN  slack        40 of 45 items passed
         fail setup/func/ss_100C_1v60: -9.1123 ns, g_lane[1].u_lane.u_parser.u_h264.state[0]$_DFF_PN0_/Q to g_lane[1].u_lane.u_nbr.u_macro/addr1[4]; 6073 of 26180 endpoints miss
         fail setup/func/tt_025C_1v80: -0.066779 ns; 10 of 26180 endpoints miss
         fail hold/shift/ff_n40C_1v95: -0.056565 ns, u_ring_node.access_wdata[6]$_DFFE_PP_/Q to u_cfg_regs.level_limit[40]$_DFFE_PN1P_/D
   OPEN  electrical   7 of 19 items passed (slew at ss: 5276 pins over)
   OPEN  antenna      0 of 1 items passed (302 nets)
   FAIL  lvs          10 of 11 items passed
         fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 1796 faults at the macro's edge: a wire touches its inner met1 at (1878.14, 1740.29) ...
   FAIL  routing      5 of 6 items passed
         fail rules/Short/met1: 2: clk_root_1_2_1_2_2_net and inst:g_lane[0].u_lane.u_nbr.u_macro at 391.690 1756.950 um, clk_root_2_2_2_net and inst:u_ps_store.g_store[0].g_seq.u_ps_seq.u_macro at 1877.890 1740.290 um
   FAIL  drc          3 of 4 items passed
         fail rule/m1.2: 396 of 'm1.2 : min. m1 spacing : 0.14um' at (2080.68, 1740.16) in vld, (2018.28, 1740.16) in vld, (2050.76, 1740.15) in vld and 393 more
   SIGNOFF FAIL vld (not signed off): 24 passed; failed: routing, drc, lvs; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r42
     - Run r41
   * - Setup at ss (sign-off)
     - -9.112 ns, 6,073 endpoints
     - -7.978 ns, 6,163
   * - Setup at tt (sign-off)
     - -0.067 ns, 10 endpoints
     - passes
   * - Hold (sign-off)
     - func passes; shift -0.028 ns at ss, -0.057 ns at ff, one path
     - passes
   * - clk port register skew
     - passes at every corner (grade check 0.334 ns at ss)
     - 0.602 ns at ss (grade check 0.567 ns)
   * - Pins above 0.75 ns at ss
     - 5,276
     - 5,641
   * - Clock pins above 0.35 ns
     - 37 at ss (worst 0.466 ns, event store clk1), none at tt and ff
     - 12 at ss (1.004 ns), 2 at tt, 2 at ff
   * - Antenna nets
     - 302
     - 317
   * - Signal segments on met5
     - 4 in 2 nets
     - 1
   * - Static IR drop, power
     - 0.36 % at tt, 153.6 mW
     - 0.37 %, 154.0 mW

The own checks: the floorplan check passes every item and its self-test
fails the damaged copy on every item that it should. The clock-layer check
fails its trunk layers item (8,704 segments below met4 away from pins) and
its signal layers item (the 4 met5 segments). The grade check fails clock
pin slew at ss only and passes the port register skew at every corner and
every derate and limit. The 2k+2 bound, the scan shift simulations of the
placed and final netlists and the four-state reset simulation of the final
netlist pass.

What the next round must mend
-----------------------------

- The route's met5 corridors must leave a trunk the rule's spacing beside
  a double-width wire at its guide's edge, or the trunks must not cross an
  SRAM from side to side. Neither was changed or run here.
- A detour whose first route runs into an SRAM keeps its second route, and
  ``net14227`` kept 4,071 um of guides. Routing such a net again instead,
  as the final guide check does, was not tried.
- The antenna repair on the detailed routes stays out of the chain, and the
  placement and setup misses need RTL changes that this round did not take.
