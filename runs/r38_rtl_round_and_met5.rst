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

The detailed route of r38 started at eight threads at 05:20 and met5 was
closed as in the trial. It had ended pass 0 with 140,328 violations (r35: 133,032) when it was stopped.

Not run or not checked
----------------------

- r38's detailed route did not end in the working period and was stopped
  with the rest of the work, so the RTL round has no detailed routes, antenna
  report, final database, GDS, views or sign-off yet. Its stages up to global
  routing are saved in the build folder.
- The trial's detailed route was stopped in the same way, so the count of
  signal segments left on met5 after a route with met5 closed, and the
  clock-layer check on such a route, are still to come.
- The macro-pin entry of the sign-off configuration names the SRAM pins by
  pattern (``*.u_macro/addr0*`` and the like). ``signoff validate`` reads
  it, but no sign-off run has yet matched it against a final database.
- The ECO stage did not run in this round.
- ``.ci/run`` passed on a clean clone of commit ``1912723`` with an empty
  home in 24 min 47 s, while the run and the trial used fourteen threads
  beside it.
