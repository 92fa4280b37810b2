Release 1.0's shorts at their causes
====================================

Release 1.0 failed routing and LVS on two shorts that detailed routing
left (record *Release 1.0*, section *Detailed routing*). This run puts a
fix at the cause of each into the flow, with a larger hold margin on the
global routes, and builds the block again from an empty build folder.

What changed
------------

Commit ``aaceae4``, and ``0ba652b`` for the global-route stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Cause in release 1.0
   * - Clock stage (``flow/cts.tcl``)
     - A part of the shared area, or a lane, whose group drivers lie on
       two sides of a macro is halved until no part's box reaches across
       one (the macros' outer 20 um left out); each part gets its own tap.
     - The tap ``clk_tap_shared16_1`` north of the event-queue SRAM drove
       a branch buffer south of it; the SRAM reaches the core's east edge,
       so the trunk ran over it and shorted its met4 obstruction and a
       met5 strap.
   * - Floorplan (``flow/floorplan.tcl``)
     - Soft blockages of 10 um beyond the 10 um keep-out in front of the
       read ports of the six row SRAMs and the event-queue SRAM.
     - A signal of lane 1's neighbour unit went onto met5 across a VPWR
       strap 8.8 um inside the south edge of ``ps_seq``, where the read
       port's met4 pins lie and the logic is packed against the keep-out;
       run r33 left a short at the same spot.
   * - Detailed routing (``flow/route.tcl``)
     - For the route only, met5 is obstructed over a strip of 20 um along
       each SRAM edge with pins (14 strips); the obstructions are removed
       before the database is written.
     - The same short: met5 over the pin edge serves only the grid's straps.
   * - Global routing (``flow/global_route.tcl``)
     - Hold repaired to a margin of 0.10 ns instead of 0.05 ns.
     - Release 1.0 had +0.056 ns at ff on the guides and signed off at
       -0.126 ns at ss and -0.027 ns at ff.
   * - Global routing, ``0ba652b``
     - The first route, which only gives the repair its parasitics, may
       end congested.
     - On this run's placement it kept 7,912 overflows on met1 and met3
       (at most 8 in a tile) after 30 iterations and stopped the stage
       (``GRT-0116``), where release 1.0's first route had ended clean.

The run
-------

``FLOW_THREADS=12 make signoff`` in the working checkout, with a build
folder that was empty when the session started. The stages up to the clock
stage ran at ``aaceae4``; the global-route stage stopped as above, and
``make signoff`` at ``0ba652b`` started again from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
     - Release 1.0
   * - Synthesis
     - about 3 min
     - 109,384 cells, as release 1.0
     -
   * - Repair and detailed placement
     - about 9 min
     - setup -2.31 ns, total -2,854.30 ns; 53 % utilization
     - -2.98 ns, -4,007.65 ns
   * - Clock stage, hold repair in shift
     - 1,303 s and 99 s
     - setup -2.795 ns, total -3,849.8 ns; hold at ff +0.092 ns (func),
       +0.079 ns (shift)
     - -3.380 ns, -5,197.0 ns
   * - Global routing with repair, timing on the guides
     - 4,639 s and 63 s
     - 185 overflows (met1 24, met2 55, met3 81, met4 25); setup -4.856 ns,
       total -8,977.2 ns; hold at ff +0.130 ns
     - 38 overflows, -5.672 ns, -10,251.0 ns, +0.056 ns
   * - Detailed routing
     - 8,297 s (2 h 18 min)
     - no violation after pass 38
     - 5,443 s, 60 passes, 4 violations on two shorts
   * - Antenna report on the detailed routes
     - 36 s
     - 286 nets, 337 pins over the ratio
     - 325 nets, 371 pins
   * - Fill, extraction, final timing (OpenROAD)
     - 151 s
     - setup -5.904 ns, total -9,955.1 ns; hold at ff +0.117 ns
     - -5.873 ns, -11,258.6 ns; hold at ff -0.042 ns

Clock stage
~~~~~~~~~~~

.. code-block:: text

   Clock tree clk: 2330 last-level cells (186 leaf buffers), 378 group drivers, 54 taps with 3 levels below them, a trunk of 7 levels
   Clock tree clk: register arrival at ss 3.772 to 4.896 ns before balancing, 4.624 to 5.004 ns after

The split gave 54 taps where release 1.0 had 20, with one level fewer
below them and one more in the trunk; 1,434 trunk nets carry the trunk
rule. A check of every trunk net's pin box against the macros (the
macros' outer 20 um left out, run by hand on the clock stage's database)
found no tap-tree net across a macro; 22 nets of the trunk above the taps
have a pin box that reaches over a macro corner or edge, most of them from
the root beside the ``clk`` pin on the north edge down through the
channels of the north row. A box over a corner does not mean a route over
the macro, and the detailed route below is what tells.

Global routing
~~~~~~~~~~~~~~

``repair_design`` on the first routes' parasitics found 7,236 slew and 82
capacitance violations (1,312 buffers, 6,074 cells resized); setup repair
on all 4,297 violating endpoints took the estimate to -3.429 ns (504
buffers, 994 resized, 17 cloned, 432 pin swaps); hold repair to 0.10 ns
inserted 49 delay cells in the fast role and 417 in the slow role (release
1.0: 159 in all, at 0.05 ns). The route below met5 ended with 185
overflows; 257 nets took their first route back from detours. 1,746 nets
broke the antenna rule on the first routes, 846 before the second diode
round and 178 on the final guides. The worst path on the guides runs from
lane 1's H.264 parser state into lane 1's neighbour SRAM (-4.856 ns).
2,348 lines of the electrical report list violators; the worst is 6.33 ns
of slew on a setup repair buffer's input (``gain6787/A``) whose net also
carries a diode.

Against release 1.0 the worst slack on the guides is 0.82 ns better and
the total 1,274 ns better, and hold at ff has 0.074 ns more room, but the
route below met5 has 185 overflows instead of 38. The congestion picture
of the final guides is ``runs/congestion_r35.png``: the hot areas are
lane 1's band under ``ps_seq``, the middle of lanes 0 and 1, and lane 2
west of the buffer model, as before. ``runs/units_r35.png`` shows the
global-route database's cells colored by unit (``flow/unit_picture.py`` on
a DEF of ``global_route.odb``). The gate for detailed routing (no
overflow, -0.3 ns) is still missed.

Detailed routing
~~~~~~~~~~~~~~~~

The detailed route ended clean, with no violation, after 38 passes, where
release 1.0's stopped after 60 with four violations on its two shorts:

.. code-block:: text

   passes 0 to 9:   133,032  65,244  60,597  17,930  6,701  4,049  2,716  2,130  1,442  1,179
   passes 10 to 19: 454  320  293  224  215  213  141  141  70  33
   passes 20 to 38: 24  24  6  4  4  4  3  3  3  3  3  2  2  2  1  1  1  1  0

It took 2 h 18 min at twelve threads against release 1.0's 1 h 31 min:
the middle passes were slower on the route's 185 overflows. From pass 13
on, every violation in the router's per-pass reports was a met1 or met2
short or spacing fault, in three places (lane 1's east end near
(2000, 1250) um, the border of lanes 0 and 1 near (950, 1100) um, and
lane 2 near (1750, 500) um); none lay at ``ps_seq``'s south edge or on
met3 to met5. The route left 38.4 mm of wire on met5.

On the final database OpenROAD's timing reads -5.904 ns at ss and hold
+0.117 ns at ff, where release 1.0 read hold -0.042 ns at ff on its final
database; the electrical report lists 4,607 violating pins. The antenna
report finds 286 nets over the ratio (release 1.0: 325).

Sign-off
~~~~~~~~

``make signoff`` ran ``signoff run --record`` on this database. The first
attempt had reached LVS and routing when the working period ended; the
next working period ran ``make signoff`` again in the same build folder at
eight threads (every stage's inputs were unchanged, so only the sign-off
command and the own checks ran), and it ended after 2,801 s:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1705 s
   PASS  routing      6 of 6 items passed, 1854 s
   PASS  drc          3 of 3 items passed, 2801 s
   OPEN  slack        39 of 45 items passed, 1150 s
   OPEN  electrical   7 of 19 items passed, 1149 s
   OPEN  antenna      0 of 1 items passed, 388 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vld (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

LVS, routing and DRC pass, where release 1.0 failed LVS and routing on its
two shorts. Lock, design, bench, size, structure, placement, crossings,
coverage, mutants, grid, gatesim, equiv, power (151.8 mW), macros,
parasitics, IR, corners, constrained, clocks, exceptions, SDC, RTL and
goals pass as well. The three open groups stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r35
     - Release 1.0
   * - Setup at ss, func
     - -6.544 ns, 5,404 of 25,706 endpoints, 11,870 ns in all; lane 1's
       H.264 parser state into the address of lane 1's neighbour SRAM
     - -6.761 ns, 5,576, 13,220 ns
   * - Hold, func
     - passes at every corner
     - -0.126 ns at ss, -0.027 ns at ff
   * - Hold, shift
     - -0.107 ns at ss, -0.045 ns at tt, -0.075 ns at ff on the ring
       node's write data into ``level_limit[39]``; ``scan_out[7]`` -0.040 ns
       at ff and -0.00003 ns at tt
     - ``scan_out[7]`` -0.059 ns at ff
   * - Slew and capacitance
     - ss: 6,080 and 41 pins, worst 9.16 ns at ``gain6787/A``, a net that
       also carries a diode; tt: 872 and 18; ff: 361 and 16
     - ss: 6,905 and 50
   * - Antenna
     - 286 nets
     - 325 nets

The shift-mode hold miss is a functional path that the shift mode times:
the ring node's write-data register (clocked by ``ring_clk``, at 2.485 ns
at ss) into a configuration register's D pin (``clk``, at 5.666 ns), which
the shift mode times as one test clock. Two delay cells of 1.15 and 0.45 ns
from the clock stage's shift repair stand on it, and the 3.18 ns of skew
between the two trees at ss outgrew them by 0.107 ns after routing. The
flow repairs hold in the shift mode only in the clock stage, on estimated
wires.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan on the placed database
     - passes
   * - Clock layers on the routed database
     - fails: 8,109 trunk segments below met4 away from pins, 6 signal
       segments on met5 (release 1.0: 7,752 and 50); trunk width and rule pass
   * - Grade, each corner
     - passes: every clock pin at or below 0.35 ns (worst 0.344 ns at ss, at a
       clock-gate copy of lane 0's parser; release 1.0 had 21 pins over),
       derates and limits as the grade sets them, port registers of clk
       within 0.266 ns of their mean of 5.099 ns at ss (ring_clk 0.048 ns)
   * - 2k+2 bound
     - passes
   * - Scan shift of the placed and final netlists, four-state reset of the
       final netlist
     - pass

The own checks' self-tests failed their damaged inputs as they should.

Not run or not checked
----------------------

- The run was made in the working checkout, not a fresh clone; its build
  folder was empty when it started, and the sign-off command ran in a
  second working period on the same build folder.
- The clock stage's change was judged by pin boxes, not by the routed
  trunks; the trunk above the taps still has 22 nets whose pin box reaches
  over a macro.
