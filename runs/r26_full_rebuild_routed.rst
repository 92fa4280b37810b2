Full rebuild to GDS and a whole sign-off run
============================================

This run rebuilt the block from the committed files with ``make`` on an
empty build folder: ``make cts`` at eight threads from commit ``a450c75``
(the flow of ``5eef058``), then the global-route stage in three variants
side by side at five threads each, then ``make route`` and ``make signoff``
at fourteen threads from commit ``21d42c5``, which holds the chosen
variant.

Synthesis, placement and clock trees
------------------------------------

Synthesis, floorplan, placement and the clock stage repeated runs r22 and
r23: placed setup -2.55 ns (total -4,190.24 ns against r22's -4,190.23),
setup after the clock stage -2.856 ns (total -5,313.2 ns), hold +0.103 ns
at ff, and a clk spread of 0.385 ns at ss. The shift-mode step took hold
from -0.836 to +0.059 ns in 163 s.

Global routing in three variants
--------------------------------

The three variants started from the same clock database. A is the stage
as committed in ``5eef058`` (run r25 again). C gives the route below met5
more of met2 and met3 (reductions of 0.28 and 0.05 in place of 0.35 and
0.10). B does the same and also gives a diode to every gate pin within
30 % of its antenna ratio on the guides, in both diode rounds, from the
verbose antenna report.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (as r25)
     - B (chosen)
     - C
   * - First diode round
     - 2,279 diodes on 1,737 nets
     - 3,873 diodes on 2,721 nets
     - 2,279 diodes on 1,737 nets
   * - Overflow, route for the trunk guides
     - 0
     - 0
     - 0
   * - Overflow, route below met5
     - 140 (met1 16, met2 55, met3 52, met4 17)
     - 0
     - 0
   * - Detours taken back, kept below met5
     - 140, 87
     - 168, 89
     - 145, 87
   * - Nets over the ratio before the second round
     - not counted
     - 843
     - 939
   * - Second diode round
     - 1,281 diodes on 992 nets
     - 1,910 diodes on 1,502 nets
     - 1,124 diodes on 902 nets
   * - Nets over the ratio at the end
     - 181
     - 164
     - 162
   * - Slew and capacitance violators at ss
     - 3,230
     - 3,349
     - 3,154
   * - Setup at ss, worst and total (ns)
     - -6.513, -12,958.4
     - -7.328, -13,285.2
     - -12.622, -13,979.6
   * - Hold at ff, worst (ns)
     - -0.061
     - -0.061
     - -0.061
   * - Stage time
     - 3,091 s
     - 3,427 s
     - 3,394 s

B was chosen: it ends with no overflow and with the most diodes. The
repair on the first route was the same in all three (1,229 buffers,
6,018 resized cells, 51 hold buffers). The worst setup paths of B and C
run from the H.264 parser's state of lane 1 through nets of 0.47 to
0.75 pF, which are detours kept below met5. ``runs/congestion_r26.png``
is B's map: the central band between the SRAM rows is the busiest, and
the kept detours run through the empty corners east of the parameter-store
SRAMs.

Detailed routing
----------------

``make route`` at fourteen threads ended with no violation after 44 passes
in 10,695 s (2 h 58 min), against r19's 14 passes in 1 h 30 min at twelve.
The count fell quickly to 15 met1 shorts by the 23rd pass and then took
another 21 passes to clear:

.. code-block:: text

   125841 65242 61422 19011 7565 4600 3257 2371 1683 1296 593 351 272 183
   114 93 48 48 27 18 17 16 16 15 15 15 15 4 4 4 4 4 1 1 1 1 1 1 1 1 1 1 0
   flow: route took 10695 s

The wires total 9.43 m (met1 2.78, met2 2.93, met3 2.57, met4 1.12 and
met5 0.035 m). The antenna stage, with its repair rounds left out since
run r24, took 48 s and reported 241 nets (278 pins) over the ratio, against
861 on r19's routes: 19 clock trunk nets, which get no diode, and 222
signal nets, most of them nets of repair buffers.

The clock layer check on the routed database:

.. code-block:: text

   Clock layers: 548 trunk nets and 1044 leaf nets from clk, ring_clk, stc_clk
   PASS  trunk routed: every trunk net has wires
   PASS  trunk width: 68077 um of met4 and met5 at twice the minimum width
   FAIL  trunk layers: 3349 segments below met4 away from pins: ...
   PASS  trunk rule: every trunk net has its rule
   FAIL  signal layers: 227 segments above met4: ...

So ``make route`` stops with the check's failure, as it did in r19
(4,594 and 80 segments there). The global guides put no signal on met5,
but the detailed router, which takes one layer range for every net, laid
227 signal segments there.

Final database
--------------

Fill (396,406 filler cells), extraction and timing took 183 s:

.. code-block:: text

   setup slow: worst -7.421 ns, total -13068.2 ns; hold fast: worst -0.018 ns, total -0.0 ns

The worst setup path runs from the H.264 parser's state of lane 1 into
its ``first_mb`` register through a kept detour, and the worst path into
the buffer model's clock gate from the ring node's access address misses
by 6.76 ns. The final report lists 4,337 pins over a slew or capacitance
limit at ss (worst 5.94 ns at a repair buffer's input), against 14,358 in
r19's sign-off. Hold at ff is -0.018 ns where r19 had -0.14 ns.
``runs/routed.png`` is the picture of this database (``make
routed-picture``).

Sign-off
--------

``make signoff`` ran the sign-off command once, whole, with ``--record``
on this final database, its GDS and the synthesized netlist, and the own
checks beside it. It took 3,947 s from the first group to the last
(``rtl``). The command's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  bench        17 of 17 items passed, 32 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  placement    4 of 4 items passed, 343 s
   PASS  coverage     3 of 3 items passed, 353 s
   OPEN  antenna      0 of 1 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  crossings    9 of 9 items passed, 824 s
   PASS  parasitics   3 of 3 items passed, 1150 s
   OPEN  electrical   7 of 19 items passed, 1151 s
   OPEN  slack        36 of 45 items passed, 1158 s
   PASS  corners      12 of 12 items passed, 1165 s
   PASS  grid         7 of 7 items passed, 1171 s
   PASS  power        5 of 5 items passed, 1187 s
   PASS  equiv        6 of 6 items passed, 1298 s
   PASS  exceptions   3 of 3 items passed, 1557 s
   FAIL  clocks       19 of 20 items passed, 1557 s
           fail pending/*: nothing fails under the pending row vld:clocks: remove the row
   PASS  constrained  19 of 19 items passed, 1558 s
   PASS  sdc          24 of 24 items passed, 1558 s
   PASS  macros       11 of 11 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1751 s
   PASS  routing      6 of 6 items passed, 2159 s
   PASS  lvs          11 of 11 items passed, 2310 s
   PASS  drc          3 of 3 items passed, 3619 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 3947 s
           note: not a full proof: 321 of 34739 compare points rest on 20000 random cycles (...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row vld:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vld (not signed off): 25 passed; failed: clocks, record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The two failures are pending rows with nothing left under them: the
balanced tree holds every port register within the 0.5 ns allowed and
every clock pin within 150 ps at tt, and the run itself wrote the
record's row. Both rows were removed after the run; a run with the
corrected list has not been made. The open groups:

- ``slack``: setup -8.47 ns at ss in func mode (5,768 of 25,027 endpoints,
  14,640 ns in all), from lane 1's H.264 parser state into its
  ``first_mb`` register; hold -0.17 ns at ss (3 endpoints) and -0.003 ns
  at ff (1) in func mode, -0.31 ns at ss in shift mode (12 endpoints, the
  ring node's write data into the configuration registers) and -0.07 to
  -0.12 ns on ``scan_out[7]`` in shift mode.
- ``electrical``: 5,621 pins over 0.75 ns and 43 over their capacitance
  limit at ss (worst 6.52 ns, and 703 fF on a net of lane 1's neighbour
  unit), against 14,358 and 99 in run r19.
- ``antenna``: the 241 nets of the detailed routes.

IR drop was 0.35 % on each rail at tt and power 145.3 mW on the bench
workload. ``runs/signoff.csv`` holds the run's 16 figures.

Own checks
----------

Beside the command: the floorplan check and the scan shift simulations
of the placed and final netlists (8 chains of 1,410 flops) and the
four-state reset simulation of the final netlist passed, as did the
unit bench's 2k+2 bound and the self-tests of the floorplan, clock layer
and grade checks. The clock layer check failed as above. The grade check
found every derate as the grade sets it at each corner, failed its clock
pin limit item, since the timer applies 0.75 ns to clock pins, and found
15 of 15,063 clock pins over 0.35 ns at ss (worst 0.90 ns at a clock gate
copy of the event queue), and one at tt and at ff.

Not run
-------

No repair after detailed routing, and ``make views`` was not run on this
database.
