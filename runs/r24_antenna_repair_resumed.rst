Antenna repair resumed in a new session
=======================================

Run r19's antenna stage stopped with DRT-1231 after it had placed 1,089
diodes, so its routed database had no repair and 861 nets broke the rule.
This run took r19's detailed routes (``route_wires.odb``) through the
antenna stage of commit ``5eef058`` with its two repair rounds on (the
commit leaves them out after this run) at four threads, outside ``make``,
with a shell loop equal to the Makefile's.

Cause of the stop
-----------------

A detailed route of r19's routes with no change at all, in a scratch
session, stopped in its first pass on the same two pins:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_coef.u_neighbours.left_top\[25\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_parser.u_mpeg2.seq_vertical_q\[2\]$_DFFE_PN0P_/RESET_B does not have access point

So the stop comes from routing a routed database again, not from the
diodes. A second route in the same session after the stop, with the wires
of those pins' nets removed, began with 5,552 violations carried over from
the stopped route and reached 8,800 that no longer fell after eight
passes. The stage therefore removes the wires of the named nets, writes a
resume point and ends with status 3, and the Makefile starts a new session
from it.

Result
------

.. code-block:: text

   Route: a pin of net net2465 has no access point, its wires are removed
   Route: a pin of net net2405 has no access point, its wires are removed
   Route: resume round 1

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Session 1
     - 1,089 diodes on 848 nets, route stopped on DRT-1231 (20 minutes)
   * - Session 2, round 1 route
     - 17,351 violations after the first pass, 0 after 14 passes (1 h 16 min)
   * - Antenna check after round 1
     - 124 nets, 129 pins
   * - Round 2
     - 104 diodes on 104 nets (trunk nets get none); 3,598 violations after the first pass, 0 after 7 passes (23 min)
   * - Antenna check after round 2
     - 68 nets, 73 pins

Of the 68 nets left, 67 broke the rule before round 2 as well, so one more
diode beside the gate did not repair them. Twenty of them are clock nets
(trunk nets, which get no diode, and clock-gate outputs), 42 are long nets
of repair buffers (``wire`` and ``gain`` buffers) that already carry a
diode, and 6 are other signals. A third round, or a second diode per pin,
was not tried.

Sign-off of the repaired routes
-------------------------------

The final database (fill, extraction and timing in 232 s) and its GDS were
judged by the sign-off groups ``antenna`` and ``routing``, each with
``--only`` and its own output folder, and by the clock layer check:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 245 s
           fail nets: 68 nets break an antenna rule: _29860_ on met4 at g_lane[1].u_lane.u_coef.u_neighbours._982_/A (ratio 3743.02, at most 3317.36), ...
   FAIL  routing      4 of 9 items passed, 1220 s
           fail opens: 41 of 123967 signal nets open: clk_group_133_net (clk_leaf_86/A on li1 at 711.940 828.560 um does not reach g_lane[1].u_lane.u_gate_frontend.u_cell_copy30/CLK), ...
           fail rules/Metal_Spacing/met5: 1 ...
           fail rules/Min_Area/met4: 19 ...
           fail rules/Min_Area/met5: 36 ...
           fail rules/Min_Width/met5: 48 ... clk_group_133_net at 1032.820 824.500 um, ...

   FAIL  trunk layers: 4666 segments below met4 away from pins
   FAIL  signal layers: 1329 segments above met4: _04329_ met5 at (606.7, 1470.5); ...

The repair broke the clock trunks. The trunk nets were neither given a
diode nor stripped of their wires, yet 41 of them are open and their met4
and met5 shapes break the width and area rules, which r19's routes passed.
The detailed router reported no violation, because it holds nets with a
non-default rule to other figures than sign-off does. An incremental
detailed route on these routed trunks is therefore not usable as it
stands. The signal nets that the repair routed again also took met5 (1,329
segments, against r19's 80), since the incremental global route needs met5
in its grid. So r19's routes without repair stay the best routed database.
The ways left are to repair at global routing with a margin on the ratio,
or to route the whole block again from its guides after the diodes are
placed; neither was tried.

``lvs`` on the same GDS fails on the same 41 open trunk nets:

.. code-block:: text

   fail opens: 41 opens: clk_group_133_net is in 3 pieces, the smallest with clk_leaf_86/A (711.16, 828.24), ...

The antenna stage now leaves its repair rounds out and writes the detailed
routes unchanged with its antenna report. On r19's routes it did so in 39
seconds and reported the 861 nets.
