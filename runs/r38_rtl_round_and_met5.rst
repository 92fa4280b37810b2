RTL round at the ports, SRAM pins and met5 closed to signals
============================================================

This run lays out the RTL after one round of mends of faults found at the
block's ports (commit ``3e0c548``, with the detailed-route fix of
``c6b1dd1``), with two changes to the flow and one to the sign-off
configuration:

- The detailed route obstructs met5 everywhere except in corridors round
  the clock trunks' met5 guides, one met5 pitch wider on each side, so that
  a signal can reach met5 only inside a corridor, and it counts the signal
  segments left on met5. Its router takes the signal range for every net
  and stopped on a trunk guide on met5 when the range ended at met4
  (``DRT-0155`` on ``stc_clk``), so the range still reaches met5 there.
- The ECO stage leaves the chain to the final database. The antenna stage
  reads the first detailed routes again, as at commit ``4fc35f8`` before
  the stage came in, and ``make eco`` runs the stage on its own.
- The SRAMs' 152 address and mask pins are listed for sign-off as macro
  pins. OpenSTA refuses a transition limit on a pin (``unsupported object
  type Pin``), so sign-off holds them to the constraints' 0.75 ns, and the
  flow still repairs them to 0.2 ns through its copy of the SRAM Liberty.

The routing-layer check of CI now reads the signal range of every routing
stage script and the met5 closure of the detailed route. On a copy of the
flow with the global route's range at met5 and the closure removed it
fails with both faults.

A trial (r38a) first took the flow of this round through detailed routing
on the RTL of commit ``4fc35f8``, that of run r35, to judge the met5 closure against r35 on the
same global routes.

Trial r38a: the met5 closure on r35's global routes
---------------------------------------------------

The trial ran synthesis to global routing at commit ``4fc35f8``'s RTL and
stages at six threads. Every stage repeated r35 exactly: 109,384
synthesized cells, placement at -2.31 ns (total -2,854.31 ns), global
routes at -4.856 ns (total -8,977.2 ns, hold +0.130 ns at ff). The detailed
route then read the global-route database with met5 closed:

.. code-block:: text

   Route: met5 closed to signals by 4747 obstructions outside 3288 trunk corridors

The corridors leave 19 % of the die's met5 open, and the obstructions took
one second to lay. Its passes, against r35's on the same guides:

.. list-table::
   :header-rows: 1

   * - Pass
     - r35
     - r38a
   * - 0
     - 133,032
     - 135,855
   * - 1
     - 65,244
     - 66,159
   * - 2
     - 60,597
     - 61,115
   * - 3
     - 17,930
     - 18,288
   * - 4
     - 6,701
     - 6,797
   * - 5
     - 4,049
     - 3,537
   * - 6
     - 2,716
     - 2,520
   * - 7
     - 2,130
     - 1,855
   * - 8
     - 1,442
     - 1,373
   * - 9
     - 1,179
     - 1,105
   * - 10
     - 454
     - 475
   * - 11
     - 320
     - 267
   * - 12
     - 293
     - 174
   * - 13
     - 224
     - 155

The trial was stopped after pass 13 with 155 violations, where r35 had 224. With met5 closed to signals the route converged as fast as r35's in its first 14 passes.

Run r38: the mended RTL
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run r35
   * - Synthesis
     - 110,024 cells (100,483 logic cells, 11,604 flops)
     - 109,384 (99,662, 11,585)
   * - Floorplan
     - core 3039.22 um by 2026.40 um as frozen, 48.5 % utilization
     - 48.0 %
   * - Repair and detailed placement
     - setup -3.12 ns, total -4,537.65 ns; 53 % utilization
     - -2.31 ns, -2,854.30 ns
   * - Clock stage (903 s at eight threads)
     - setup -3.692 ns, total -6,433.0 ns; hold at ff +0.105 ns (func), +0.069 ns (shift, after 121 s of repair)
     - -2.795 ns, -3,849.8 ns
   * - Global routing with repair
     - 79 overflows (met1 11, met2 32, met3 29, met4 7); setup -8.223 ns, total -12,899.0 ns; hold at ff +0.132 ns
     - 185 overflows, -4.856 ns, -8,977.2 ns

The RTL round adds 640 synthesized cells and 19 flops. Placement misses by
0.81 ns more than r35. Its worst path runs in lane 2's H.264 parser from
``slot_mask`` through the Exp-Golomb decode into the next-element format
(``format_q[25]``), one of the two path groups that have set the placed
slack in earlier runs. Whether the parser's mends lengthen it was not
traced.

The clock stage reads 0.9 ns worse than r35's, and the global routes
3.4 ns worse, with fewer overflows (79 against 185). The worst path on the
written guides runs from lane 1's H.264 parser state into the neighbour
unit's ``pair_top_right[5]``. One gate on it, ``_1737_`` of lane 1's
neighbour unit (a ``nor2b_4`` with a fanout of 2), drives 0.856 pF at a
slew of 8.18 ns and takes 5.8 ns: its net is one of the nets that the
final global route sends far round the crowded central band after the
stage's repair, which ran on the first routes (``runs/congestion_r38.png``).

.. code-block:: text

   Total          2987929       1455069           48.70%             3 /  5 / 79
   setup slow: worst -8.223 ns, total -12899.0 ns; hold fast: worst 0.132 ns, total 0.0 ns

The first detailed route of r38 started at eight threads and was stopped
after pass 0 (140,328 violations, r35: 133,032) with the working period.

Detailed routing and final database
-----------------------------------

The next working period ran ``make route FLOW_THREADS=14`` and then
``make signoff FLOW_THREADS=14`` in the same build folder. Every stage up to
global routing found its inputs unchanged, so the detailed route started
again from the saved global-route database, with met5 closed as in the
trial:

.. code-block:: text

   Route: met5 closed to signals by 4006 obstructions outside 2989 trunk corridors
   Route: 1 signal wire segments on met5 in 1 nets

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
     - Run r35
   * - Detailed routing
     - 5,279 s (1 h 28 min at fourteen threads)
     - no violation after pass 27
     - 8,297 s at twelve threads, no violation after pass 38
   * - Antenna report on the detailed routes
     - 39 s
     - 285 nets, 333 pins over the ratio
     - 286 nets, 337 pins
   * - Fill, extraction, final timing (OpenROAD)
     - 149 s
     - setup -9.068 ns, total -14,350.8 ns; hold at ff +0.085 ns
     - -5.904 ns, -9,955.1 ns; hold at ff +0.117 ns

.. code-block:: text

   passes 0 to 9:   140,328  68,517  61,992  19,047  6,590  3,356  2,222  1,519  1,202  1,018
   passes 10 to 19: 390  155  93  62  58  57  57  57  32  21
   passes 20 to 27: 7  6  6  6  6  6  6  0

With met5 closed to signals the route converged in 28 passes where r35's
took 39, and in 1 h 28 min at fourteen threads where r35's took 2 h 18 min
at twelve. The one signal segment left on met5 belongs to ``net1773``, a
net of lane 1's neighbour unit driven by the repair buffer ``gain1782``,
at (1976.6, 1504.5) um, inside one of the corridors round the trunks'
met5 guides, where the closure leaves met5 open.

OpenROAD's final timing is 3.16 ns worse than r35's and 0.85 ns worse than
its own global routes. Its electrical report lists 5,991 violating pins;
the worst three (up to 9.26 ns of slew) are on the net of ``_1737_`` in lane
1's neighbour unit that the global routes already sent round the central
band.

Sign-off
~~~~~~~~

``make signoff`` ran ``signoff run --record`` on the final database and the
own checks beside it; the sign-off command took 2,589 s:

.. code-block:: text

   OPEN  electrical   7 of 19 items passed, 771 s
   OPEN  slack        42 of 45 items passed, 774 s
   OPEN  antenna      0 of 1 items passed, 1005 s
   PASS  lvs          11 of 11 items passed, 1540 s
   PASS  routing      6 of 6 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 2589 s
   SIGNOFF OPEN vld (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

LVS, routing and DRC pass, as in r35. Lock, design, bench, size, structure,
placement, coverage, mutants, gatesim, parasitics, corners, grid,
crossings, power (152.5 mW), equiv, IR, macros, constrained, clocks,
exceptions, SDC, RTL and goals pass as well. The electrical group notes
that the 152 listed macro pins are held to the constraints' limits in
place of their own, so the macro-pin patterns matched every SRAM address
and mask pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r38
     - Run r35
   * - Setup at ss, func
     - -10.532 ns, 5,879 of 25,748 endpoints, 16,890 ns in all;
       ``lane_enable[1]`` of the configuration registers into
       ``write_addr[3]`` of lane 1's neighbour unit
     - -6.544 ns, 5,404 of 25,706, 11,870 ns
   * - Setup at tt, func
     - -0.295 ns, 4 endpoints, on the same path
     - passes
   * - Hold, func
     - passes at every corner
     - passes at every corner
   * - Hold, shift
     - ``scan_out[7]`` from the ring reset synchronizer -0.011 ns at ff;
       the ring node's write data into the configuration registers passes
     - ring write data -0.107 ns at ss, -0.045 ns at tt, -0.075 ns at ff;
       ``scan_out[7]`` -0.040 ns at ff
   * - Slew and capacitance
     - ss: 7,602 and 52 pins, worst 10.34 ns at ``_1739_/B`` and 914.5 fF
       at ``_1737_/Y`` of lane 1's neighbour unit; tt: 1,010 and 13; ff:
       342 and 10
     - ss: 6,080 and 41; tt: 872 and 18; ff: 361 and 16
   * - Antenna
     - 285 nets
     - 286 nets

The worst setup path leaves the configuration register at 6.68 ns and
reaches ``write_addr[3]`` of lane 1's neighbour unit through four gates
(the lane's enable gate among them), four buffers from synthesis and twelve
repair buffers. Two nets of over 0.8 pF each cost most of the miss:
the net after ``_2921_`` (823.5 fF) gives 4.74 ns to the buffer
``wire16724``, and the net of ``gain953`` (833.8 fF) gives 3.46 ns to
``_5230_``. Their routes were not traced.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan on the placed database, with the routing layers of every
       routing script
     - passes
   * - Clock layers on the routed database
     - fails: 8,333 trunk segments below met4 away from pins (r35: 8,109)
       and 1 signal segment on met5 (r35: 6); trunk width, rule and
       routing pass
   * - Grade, each corner
     - fails at ss: 27 of 15,738 clock pins above 0.35 ns, worst 0.440 ns
       at a clock-gate copy of lane 0's parser (r35: none above, worst
       0.344 ns); derates and limits as the grade sets them; port
       registers of clk within 0.323 ns of their mean of 5.160 ns at ss
       (ring_clk 0.018 ns); tt and ff pass
   * - 2k+2 bound
     - passes
   * - Scan shift of the placed and final netlists, four-state reset of the
       final netlist
     - pass

The own checks' self-tests failed their damaged inputs as they should. Why
27 clock pins at ss rose above 0.35 ns where r35 had none was not traced.

ECO stage on r38's routes (trial)
--------------------------------

``make eco`` (``FLOW_THREADS=8``, the second detailed route restarted at
fourteen threads) ran on r38's detailed routes, outside the chain to the
final database. Shift-mode hold repair changed 68 nets (hold at ff from
+0.051 to +0.103 ns). The repair took OpenROAD's estimate from -9.068 ns
(total -14,350.8 ns; 5,950 slew and 38 capacitance violators at ss) to
-4.017 ns (total -8,678.6 ns; 765 and 9), with hold at ff +0.116 ns; it
changed or added 3,363 cells and put diodes at 319 pins. The stage took
5,653 s, most of it in the incremental global route, which ended with 61
overflows. The second detailed route, with met5 closed, had these
violations after each pass when it was stopped with the working period:

.. code-block:: text

   passes 0 to 9:   158,477  76,014  69,540  23,423  9,488  5,568  3,862  3,213  2,668  2,191
   passes 10 to 19: 1,016  620  301  283  250  242  240  240  178  165
   passes 20 to 28: 157  122  97  96  95  95  82  78  78

It converged more slowly than r38's first route (21 violations after pass
19, none after pass 27), so the ECO stage stays out of the chain and has no
final database or sign-off.

Not run or not checked
----------------------

- The run was made in the working checkout, not a fresh clone; the stages up
  to global routing ran in one working period and the detailed route, the
  final database and sign-off in the next, in the same build folder.
- The ECO stage ran only as the trial above, and its second detailed route
  was stopped after pass 28 with 78 violations.
- The trial r38a's detailed route was stopped after pass 13.
- Views (``make views``) were not written from this database.
- ``.ci/run`` passed on a clean clone of commit ``bffe94a``, which records
  this run, with an empty home in 22 min 2 s, while the ECO stage ran
  beside it at eight threads.
