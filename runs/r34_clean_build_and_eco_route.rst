Clean build to global routing, and the ECO stage's incremental route
====================================================================

This run has two parts. The first built the present flow from a fresh
clone with an empty build folder through global routing, as the first half
of a release build, and found that the global-route stage of ``ce04e3c``
stops on the padded placement. The second rebuilt the ECO stage's routing
around the detailed router's own incremental route and tried it on run
r33's routed database.

Clean build through global routing
----------------------------------

``FLOW_THREADS=6 make global_route`` ran in a fresh clone of ``9a27180``
whose build folder was empty. Synthesis, floorplan, placement and the clock
stage ran to their ends. The global-route stage stopped 29 minutes in:

.. code-block:: text

   [ERROR GRT-0267] Net net7692 has disconnected segments.
   Error: global_route.tcl, 120 GRT-0267

Line 120 ended the incremental route that the repair on the first global
routes runs inside (``global_route -end_incremental``). The same code had
run to its end in run r32 on r31's placement; the padded placement of
``a7d926a`` is new, and on it the setup repair changed a net (it removed 31
buffers, cloned 2 gates and swapped pins on 376 cells) in a way that the
incremental route could not join again. Commit ``2a92c2b`` leaves the
incremental route out: after the repair and legalization the stage routes
the whole design again (5 min 34 s), and the antenna check and the later
routes read that route. The clone was moved to ``2a92c2b`` and ``make``
rebuilt only the global-route stage, since the inputs of the earlier stages
were unchanged.

.. list-table:: Stages of the clean build, six threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min 36 s
     - 109,384 cells (99,662 logic cells, 11,585 flops), as run r31
   * - floorplan, power grid, taps, scan, global placement
     - 2 min 6 s
     - core 3039.22 um by 2026.40 um, utilization 48.4 %; 8 chains of 1,448 to 1,449 flops, 2 lockup latches
   * - repair and detailed placement
     - 16 min 48 s
     - worst setup -2.98 ns, total -4,007.65 ns (the padded trial of run r32 gave the same)
   * - clock stage, and hold repair in the shift mode
     - 19 min 23 s and 1 min 46 s
     - func: setup -3.380 ns, total -5,197.0 ns, hold at ff +0.097 ns; shift: hold at ff +0.092 ns
   * - global routing (at ``2a92c2b``)
     - 4,536 s (1 h 16 min), timing 85 s
     - 38 overflows in the route below met5; setup -5.672 ns, total -10,251.0 ns, hold at ff +0.056 ns on the written guides

The clock stage built 1,384 trunk nets for clk (19 taps, a trunk of 6
levels), 8 for ring_clk and 11 for stc_clk, with register arrivals at ss of
4.867 to 5.221 ns on clk after balancing.

In the global-route stage, ``repair_design`` on the first routes' parasitics
found 7,298 slew and 48 capacitance violations and inserted 1,324 buffers;
the setup repair on every violating endpoint (4,372) took the estimate from
-4.924 to -3.265 ns (279 buffers, 667 cells resized) in about 15 minutes;
hold repair inserted 159 delay cells. The route below met5 took 24 min 43 s
and ended with 38 overflows (met1 7, met2 10, met3 20, met4 1); 460 nets
that it sent far round took their first route back. Before the second
antenna round 897 nets broke the rule, and 200 on the final guides. The
worst path on the guides runs from lane 0's MPEG-2 parser state into the
bit window's data (``win_data[39]``), and the codeword loop's worst path
reads -4.193 ns. 3,054 pins break the transition limit on the guides
(worst 3.91 ns at ``gain1594/A``).

Against run r32's stage on r31's clock database (-5.745 ns, total
-8,073.6 ns, 51 overflows), the worst slack is 0.07 ns better, the total
2,177 ns worse and the overflows fewer; the gate for detailed routing (no
overflow, -0.3 ns) is still missed.

Detailed routing of this build was not started: it took 2 h 55 min at ten
threads in run r33, and it would not have ended before this working
period. The build folder is kept for it.

The congestion picture of this build's final guides is
``runs/congestion_r34.png``.

ECO stage: an incremental route with only the trunks held
---------------------------------------------------------

Run r30's ECO round held every routed net as fixed shapes and routed the
changed nets among them; with about 7,000 changed nets the router found no
room on met1 and met2 (107,033 violations in its second pass). The stage
now holds only the clock trunk nets (``flow/eco_route.tcl``): every other
net keeps its wires as an ordinary routed net, so the detailed router's
first three passes route only the nets without wires, and its later passes
may reroute a neighbour where a violation needs room. Every ordinary net's
wires come back to the stage, since any of them may have been rerouted. The
trunk nets still never move, and the stage still compares their wires with
the routed database's at its end.

Three faults had to be cleared first, each seen in this run:

#. The route process read the stage's DEF, and the router's reader took
   156 nets for diagonal wires (``DRT-1010``, for example a met2 wire from
   (2702.27, 616.59) to (2700.89, 616.93) on ``net2540``) and stopped. A
   dump of ``net2540``'s wire showed why: r33's routed database holds each
   segment and via as a path of its own, as the router wrote it, while the
   DEF read back, and the database after OpenRCX's extraction, join them
   into long paths with vias between points. The route process now reads
   the round's database (``read_db``), and the stage extracts a copy in a
   process of its own (``flow/eco_extract.tcl``), so that its own wires stay
   as the router wrote them.
#. Read from the database, the held trunks kept the guides of the flow's
   global route, and the router stopped on a met5 guide outside its layers
   (``DRT-0155`` on ``stc_clk``). The process clears every stored guide
   before its own global route.
#. The router stopped in its first pass on pins without an access point
   (``DRT-1231``) on nets that still had their wires: two ``RESET_B`` pins
   of lane 0's and lane 2's neighbour units in the first route, five other
   nets in the second and one in the third. The stage now removes those
   nets' wires and runs the route again, at most four times in a round.
   Each stop costs about 11 to 18 minutes of pin access, global route and
   first pass.

The stage also removes the wires of every signal net that reaches met5
(15 nets on r33's routes, one of them the net that shorts a ``VPWR``
strap) and routes them again with met4 as the top layer, which
``set_routing_layers`` now gives the detailed router (its own
``-top_routing_layer`` is refused in this OpenROAD build, ``DRT-0509``).

The trial ran ``flow/eco.tcl`` at eight threads on r33's routed database
with ``ECO_ROUNDS=2``, outside ``make`` with the Makefile's environment.

.. code-block:: text

   ECO: 1384 trunk nets and 1673 tree buffers held
   ECO round 0: setup ss -7.446 ns, total -11948.2 ns; hold ss 0.013 ns, ff -0.029 ns; 5026 slew, 36 capacitance violators; 304 antenna nets; - DRC violations
   ECO round 1: 6221 nets to route, 15 of them signal nets on met5, 816 s

Round 0 equals r33's final report. Round 1's repair:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design``, 10 % margins
     - 1,713 slew and 31 capacitance violations; 1,219 cells resized, 249 buffers in 1,072 nets
   * - ``repair_timing -setup`` on the worst path
     - estimate -7.446 to -3.833 ns on 4,863 failing endpoints (4,634 left); 365 resized, 119 buffers, 30 removed, 193 pin swaps
   * - hold, fast role then slow role
     - 3 and 83 delay cells
   * - antenna diodes
     - 253 on 226 nets
   * - nets to route
     - 6,221, 15 of them signal nets on met5; 6,229 after the three stops on pins without access points

ECO route: not routed clean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router stopped three times on pins without access points (DRT-1231), after 687,
834 and 1,064 s, on nets net2405 and net2493, then net2411, net2569, net2453, net2454 and
net2369, then net16348. Each time the stage destroyed the wires of the named pins' nets and
routed again. The fourth route (6,229 nets) ran its passes as follows:

.. list-table:: Violations after each pass of the fourth ECO route
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - violations
     - 79,304
     - 16,743
     - 13,941
     - 8,126
     - 6,687
     - 6,076
     - 5,737
     - 5,420
     - 5,207
     - 5,036
     - 4,591

At pass 9 most of the violations were met1 shorts (3,221) and met2 shorts (1,041). Pass 10
took about 20 minutes. The count was still falling by less than a tenth a pass, so the route
would not have ended in the working period, and it was stopped there with the rest of the
work. The round's repair changed too much at once for an incremental route: about 6,200 nets
in a database of 110,000 cells, most of them in the dense tiles where the first detailed route
also spent its last passes.

Ideas for the next trial, not yet run:

- fewer changes per round (the setup repair to the worst few hundred endpoints, the slew
  repair to the pins over the limit by more than a margin), so that the route stays local;
- new and resized cells kept out of tiles over 60 % cell area, or those tiles padded first;
- a count of how many of the violations touch a held trunk, since held special wires cannot
  be moved by the router.

Not run or not checked
----------------------

- Detailed routing, the antenna stage, fill, the final database, sign-off
  and the views of the clean build were not run; the release build is not
  made.
- The ECO stage is still outside the chain to the final database (``make
  final`` reads the detailed routes).
- No own check and no sign-off group ran on an ECO result.
- The held trunks are fixed shapes with the layer's own spacing for the
  routed nets, not the trunk rule's double spacing (as in run r30).
