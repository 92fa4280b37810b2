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
