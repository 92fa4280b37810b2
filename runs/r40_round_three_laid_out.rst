Third round of mends laid out
=============================

This run lays out the RTL of commit ``60cc2f3`` from an empty stage chain
(``make signoff FLOW_THREADS=12``, started on a build folder whose stages
all had other inputs, so every stage ran). The RTL holds the mends of
design review rows 34, 36, 38 and 41, and three changes of this round:

- The H.264 parser lets the front end show held zeros in slice data alone
  (``show_tail``), so a header element that needs them waits for the next
  word and a NAL unit cut inside it ends in ``SYNTAX_TRUNCATED`` with that
  element (row 43). The SPS's own wait in ``S_SPS_SIZE`` went with it.
- The parser's state register carries ``fsm_encoding = "none"``. Since the
  idle-state register of the last round (commit ``1adb608``) loaded
  ``next_state == S_IDLE``, Yosys had taken ``state`` as a state machine
  and rebuilt the next-state logic from one term per transition. That
  alone cost about 8,100 um2 per lane, and with the mends' own registers
  the parser had grown from 59,455 to 71,332 um2 in lane 0.
- The buffer model's check of a written ``BUFFER_SIZE`` (row 38) uses the
  service engine's boundary subtractors and selects in the cycle after the
  write instead of its own, and a start whose first engine cycle meets a
  check makes its overflow compare one cycle later.

Area
----

Areas from a synthesis that keeps the hierarchy (the flow's synthesis with
``stat -liberty`` before the flatten, a script that is not committed), in
um2, lane 0:

.. list-table::
   :header-rows: 1

   * - Module
     - ``3e0c548`` (run r38)
     - ``0ed23b2``
     - ``60cc2f3``
   * - ``h264_syntax``
     - 59,455
     - 71,332
     - 60,985
   * - ``hdr_parser`` (own logic)
     - 4,428
     - 5,530
     - 5,530
   * - ``buf_model``
     - 81,203
     - 85,429
     - 81,423

The parser stays about 2,600 um2 per lane above run r38's, almost all of
it in the mends' 49 registers and the shell's 44 copy registers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r40
     - Run r38
     - Run r35
   * - Synthesis
     - 110,312 cells (100,737 logic cells, 11,916 flops)
     - 110,024 (100,483, 11,604)
     - 109,384 (99,662, 11,585)
   * - Floorplan
     - 48.7 % utilization
     - 48.5 %
     - 48.0 %
   * - Repair and detailed placement
     - setup -3.38 ns, total -6,350.5 ns; 53 % utilization
     - -3.12 ns, -4,537.65 ns
     - -2.31 ns, -2,854.30 ns
   * - Clock stage (1,275 s)
     - setup -3.717 ns, total -7,255.4 ns; hold at ff +0.105 ns (func),
       +0.102 ns (shift)
     - -3.692 ns, -6,433.0 ns
     - -2.795 ns, -3,849.8 ns
   * - Global routing with repair (5,430 s)
     - 97 overflows (met1 8, met2 48, met3 29, met4 12); setup -6.037 ns,
       total -12,686.5 ns; hold at ff +0.047 ns
     - 79 overflows, -8.223 ns, -12,899.0 ns
     - 185 overflows, -4.856 ns, -8,977.2 ns

Placement misses by 0.26 ns more than run r38 and 1.07 ns more than run
r35. The worst placed path runs in lane 1's parser from the window's
``win_first`` register, whose buffer tree takes 1.7 ns to reach the parser,
through ``segment_over`` and the Exp-Golomb decode's ``enough`` into the
next-element format (``format_q[13]``, -3.385 ns). The codeword loop misses
by 3.05, 3.09 and 2.81 ns in lanes 0, 1 and 2. The same RTL placed at
-2.92 ns (total -4,334 ns) at four threads, so the figure moves by about
0.5 ns with the thread count alone.

On the global routes the worst path runs from lane 2's parser state into the
neighbour unit's ``write_data[0]``, over nets of 0.43 and 0.37 pF, as in run
r38. The routes' electrical report lists 3,005 violators, the worst (4.72 ns
of slew) on a net of lane 1's window that carries six antenna diodes.

.. code-block:: text

   Total          2986146       1435838           48.08%             4 /  4 / 97
   setup slow: worst -6.037 ns, total -12686.5 ns; hold fast: worst 0.047 ns, total 0.0 ns

Detailed routing
----------------

The detailed route (6,490 s, 1 h 48 min at twelve threads) closed met5 to
signals by 4,956 obstructions outside 3,412 trunk corridors and ended with
no violation after pass 19:

.. code-block:: text

   passes 0 to 9:   121,367  65,962  62,325  17,941  6,122  3,383  2,200  1,723  1,306  1,225
   passes 10 to 19: 608  227  101  48  43  43  1  1  1  0
   Route: 0 signal wire segments on met5 in 0 nets

Run r38's route took 28 passes (140,328 violations after pass 0) and left
one signal segment on met5 inside a corridor. The antenna report on the
detailed routes lists 335 nets and 367 pins over the ratio (run r38: 285
and 333).

Final database and sign-off
---------------------------

Fill, extraction and OpenROAD's final timing (183 s) read setup -7.478 ns,
total -14,008.6 ns, and hold -0.011 ns at ff (run r38: -9.068 ns, +0.085
ns). ``make signoff`` then ran ``signoff run signoff/vld.toml --record``
and the own checks:

.. code-block:: text

   SIGNOFF FAIL vld (not signed off): 25 passed; failed: crossings; open: antenna, slack, electrical
   fail setup/func/ss_100C_1v60: -9.0126 ns, g_lane[2].u_lane.u_parser.u_h264.state[3]$_DFF_PN0_/Q to
        g_lane[2].u_lane.u_coef.u_neighbours.write_data[0]$_DFFE_PN0P_/D; 6339 of 26445 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.002764 ns, u_buf_model.engine_entry[12] to u_buf_model.engine_entry[16]/SCD
   fail slew/func/ss_100C_1v60: 7080 pins over
   fail unlisted/func: u_ring_node.running (ring_clk) to scan_out[7] (clk)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r40
     - Run r38
     - Run r35
   * - Setup at ss (sign-off)
     - -9.013 ns, 6,339 endpoints
     - -10.532 ns, 5,879
     - -6.544 ns
   * - Setup at tt
     - passes
     - -0.295 ns
     - passes
   * - Pins above 0.75 ns at ss
     - 7,080
     - 7,602
     - 6,080
   * - Clock pins above 0.35 ns at ss
     - 60 (worst 0.588 ns)
     - 27 (0.440 ns)
     - none (0.344 ns)
   * - Antenna nets
     - 335
     - 285
     - 286
   * - Signal segments on met5
     - 0
     - 1
     - 6
   * - Static IR drop, power
     - 0.36 % (6.57 mV), 154.3 mW
     - 0.36 %, 152.5 mW
     - 

Scan chain 7 ends on ``u_ring_node.running``, a ring_clk register whose D
is tied and whose output repair has buffered. The stitching takes the clock
domains in a fixed order and ends the last chain on the last ring_clk
register by location, so ``scan_out[7]`` is launched from ring_clk. Sign-off
finds that crossing unlisted (its configuration names the ring reset
synchronizer on which run r38's chain ended), and the floorplan check on
the placed database reads the register as a synchronizer's first stage. The
mend is to end the last chain in the clk domain, which changes the
stitching and needs a new layout.

The own checks: the floorplan check passes but for that scan-chain item
(starting utilization 48.73 %); the clock-layer check passes its signal
layers item (131,500 nets on met1 to met4) and fails its trunk layers item
(8,544 trunk segments below met4 away from pins); the grade check fails on
clock pin slew (60 pins above 0.35 ns at ss, 3 at tt) and passes every
derate, limit and port skew item (clk port registers within 0.363 ns of the
mean at ss); the scan shift and four-state reset simulations of the final
netlist pass.

The final layout with its cells colored by unit (``runs/units_r40.png``,
``make unit-picture``'s script) shows lane 1 split: a band of its cells sits
at the die's west edge between lanes 0 and 2, away from the rest of the
lane, and a strip of lane 0 runs east below lane 1. Whether those cells
carry the long nets of the worst paths was not traced.

Not run
-------

The parser timing round merged after this run (commit ``536c0a5``) was
placed only, on its own branch at four threads: -2.20 ns, total -3,740 ns,
where this run's RTL placed at -3.38 ns, -6,350 ns at four and at twelve
threads, and run r35's RTL at -2.31 ns, -2,854 ns. No clock tree, route or
sign-off ran on it. The ECO stage was not run.
