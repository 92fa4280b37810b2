Scan chains ending on clk, parser timing round laid out
=======================================================

This run lays out the RTL of commit ``536c0a5`` (the parser timing round)
with the stitching of commit ``77afd1a`` from an empty build folder
(``make signoff``, twelve threads from the Makefile's default of commit
``116603d``; the stages before the detailed route ran as ``make cts`` and
``make global_route`` in the same folder).

The stitching ends every scan chain on a clk register, since the shift mode
times ``scan_in`` and ``scan_out`` on clk. Run r40's chain 7 ended on the
last ring_clk register by location, so ``scan_out[7]`` was launched from
ring_clk and sign-off's crossings group found an unlisted crossing into the
port. The chain that holds the ring_clk registers now returns to clk through
a second lockup latch for its last flop. The floorplan check gained the item
``scan output clock``, which CI runs on the globally placed database.

.. code-block:: text

   Scan: 11811 flops in domains clk (11649), ring_clk (79), stc_clk (83)
   Scan: chain 7 has 1476 flops and 2 lockup latches, from g_lane\[0\].u_lane.u_coef.u_neighbours.left_bottom\[24\]$_DFFE_PN0P_ to g_lane\[1\].u_lane.u_coef.u_neighbours.above_pair_field\[63\]$_DFFE_PN0P_
   PASS  scan output clock      8 chains end on clk registers

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r41
     - Run r40
   * - Synthesis
     - 110,785 cells (101,392 logic cells, 11,811 flops)
     - 110,312 (100,737, 11,916)
   * - Floorplan
     - 48.7 % utilization
     - 48.7 %
   * - Repair and detailed placement
     - setup -2.20 ns, total -3,740.2 ns; 53 % utilization
     - -3.38 ns, -6,350.5 ns
   * - Clock stage (1,327 s)
     - setup -3.347 ns, total -5,724.6 ns; hold at ff +0.096 ns (func),
       +0.095 ns (shift)
     - -3.717 ns, -7,255.4 ns
   * - Global routing with repair (3,971 s)
     - 8 overflows (met2 7, met4 1); setup -5.509 ns, total -11,234.6 ns;
       hold at ff +0.019 ns
     - 97 overflows, -6.037 ns, -12,686.5 ns
   * - Detailed routing (9,027 s)
     - 11 violations left after 64 passes, all on one net; 1 signal segment
       on met5
     - clean after pass 19 (6,490 s)
   * - Final database (168 s)
     - setup -6.768 ns, total -12,374.1 ns; hold at ff +0.014 ns
     - -7.478 ns, -14,008.6 ns; -0.011 ns

The clock trees balanced clk's registers to 4.577 to 4.978 ns at ss on
placement estimates (3.652 to 4.889 ns before the delay cells).

Detailed routing
----------------

The route took 2 h 26 min at twelve threads and ran all 64 passes:

.. code-block:: text

   passes 0 to 9:    131,038  60,458  56,786  14,934  4,534  2,285  1,456  1,152  849  701
   passes 10 to 19:  285  234  165  136  126  126  109  183  88  70
   passes 20 to 63:  44 ... 11 (11 in each of the last three)
   Route: 1 signal wire segments on met5 in 1 nets

Passes 10 to 20 spent about ten minutes each on a crowded spot of met1 and
met2 near (1,000 um, 1,150 um) in the central band, which cleared by pass
24. The 11 violations left are shorts and spacing faults of one net,
``net17681``, a buffer of the scan enable that drives the ``SCE`` pins of
lane 1's neighbour unit. Its route enters the obstruction of
``u_ps_store.g_store[0].g_seq.u_ps_seq.u_macro`` near (2,062 um, 1,617 um)
on met2 to met4 and runs 500 um along met2 inside it, and it is also the net
with the signal segment on met5. No ECO reroute of the net was run.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/vld.toml --record`` and the own
checks. The pending list of that run was run r40's, so the verdict was
SIGNOFF FAIL; the pending rows now follow this run.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   FAIL  clocks       18 of 19 items passed
         fail port_skew/func/ss_100C_1v60/clk: 0.602 ns (at most 0.5), u_event_queue.second_word[6]$_DFFE_PN0P_/CLK at 5.711, mean 5.109; 27 of 304 port registers over
   OPEN  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -7.9782 ns, u_buf_model.engine_hot[2]$_DFFE_PN0P_/Q to u_buf_model.engine_work_dts[24]$_DFFE_PN0P_/D; 6163 of 26222 endpoints miss
   OPEN  electrical   7 of 19 items passed (slew at ss: 5641 pins over)
   OPEN  antenna      0 of 1 items passed (317 nets)
   FAIL  lvs          10 of 11 items passed
         fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 54 faults at the macro's edge
   FAIL  routing      5 of 8 items passed (shorts of net17681 with the macro on met2, met3 and met4)
   FAIL  drc          3 of 4 items passed
         fail rule/m2.2: 4 of 'm2.2 : min. m2 spacing : 0.14um' at (1650.64, 1676.79) in vld, (2043.85, 1665.10) in vld, (2042.83, 1665.10) in vld and 1 more
   SIGNOFF FAIL vld (not signed off): 23 passed; failed: routing, drc, lvs, clocks; open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r41
     - Run r40
   * - Setup at ss (sign-off)
     - -7.978 ns, 6,163 endpoints
     - -9.013 ns, 6,339
   * - Hold (sign-off)
     - passes
     - -0.003 ns at ff
   * - clk port register skew at ss
     - 0.602 ns (sign-off), 0.567 ns (grade check, 90 registers)
     - passes (grade check 0.363 ns)
   * - Pins above 0.75 ns at ss
     - 5,641
     - 7,080
   * - Clock pins above 0.35 ns at ss
     - 12 (worst 1.004 ns, stc_clk trunk)
     - 60 (0.588 ns)
   * - Antenna nets
     - 317
     - 335
   * - Signal segments on met5
     - 1
     - 0
   * - Static IR drop, power
     - 0.37 % (6.61 mV), 154.0 mW
     - 0.36 % (6.57 mV), 154.3 mW

The crossings group passes: every scan output is now launched from clk.
The routing check names ``net17681`` in each of its 12 shorts. The lvs
faults at the SRAM's edge lie along the same met2 line (y = 1,676.7 um,
x from 1,545 to 2,043 um), and the drc faults at (1,651 um, 1,677 um) and
(2,043 um, 1,665 um) beside it. Sign-off's faults check
plants the four event queue reset faults and passes 4 of 4.

The port register skew fails at ss alone. The registers furthest after the
mean are the event queue's, whose clock passes the tap ``clk_tap_shared25``
after three delay cells that the balancing put in front of it. A timing
script on the clock stage's database (placement estimates, not committed)
already read those registers as the latest, about 0.18 ns after the mean,
and the extracted routes make it 0.60 ns. No stage balances the tree again
on routed parasitics.

The own checks: the floorplan check passes every item, scan output clock
among them; its self-test stopped on the placed database, since the damage
read the scan input of the output buffer that drives ``scan_out[7]`` there
(mended in commit ``23d5c3c`` and run again by hand on this run's placed
database, where the damaged copy fails every item that it should). The
clock-layer check fails its trunk layers item (8,535 segments below met4
away from pins) and its signal layers item (the one met5 segment of
``net17681``). The grade check fails clock pin slew at every corner (12
pins at ss, 2 at tt and at ff, the worst on stc_clk's trunk) and the clk
port register skew at ss, and passes every derate and limit. The 2k+2
bound, the scan shift simulations of the placed and final netlists and the
four-state reset simulation of the final netlist pass.


Not run
-------

No ECO stage ran on the routed database, so the one net's violations and
the antenna faults stay as the detailed route left them.
