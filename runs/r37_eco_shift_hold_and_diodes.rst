ECO stage with shift-mode hold repair and fewer diodes
======================================================

Run r36's second detailed route, after the ECO stage, converged more
slowly than run r35's first route and had 115 violations left after 22
passes, in the same two dense tiles where r35's first route had spent its
last passes. Its sign-off was never reached, and r35's sign-off still
misses hold in the shift mode, which the flow repairs only in the clock
stage on estimated wires. This run puts a fix at each of the two causes
into the ECO stage (commit ``6a461a0``) and runs the stage and the second
detailed route again on r35's detailed routes.

Why the second route was slow
-----------------------------

The two tiles where the second route's last violations lay (met1 and met2
shorts at pin access) were counted on r35's first detailed routes and on
r36's ECO database, in one OpenROAD session each (fill, tap and decap cells
left out of the counts):

.. list-table::
   :header-rows: 1

   * - Window (um)
     - r35 detailed routes
     - r36 ECO database
     - Added
   * - x 1,900 to 2,100, y 1,200 to 1,320
     - 1,603 cells, 66.2 % cell area, 80 diodes
     - 1,644 cells, 68.1 %, 115 diodes
     - 41 cells, 35 of them diodes
   * - x 1,700 to 1,900, y 480 to 620
     - 1,848 cells, 64.6 %, 88 diodes
     - 1,922 cells, 67.0 %, 142 diodes
     - 74 cells, 54 of them diodes

Three quarters of the cells that the stage added there were diodes, and
nearly all of them came from the antenna check on the stage's global
routes: 1,475 diodes on 1,161 nets in its first round and 1,207 on 986
nets in its second, where only 286 nets had broken the rule on the
detailed routes (and took 323 diodes of their own). Each of those diodes
also changed its net's pins, so the net lost the guides that its detailed
route had followed and took a guide from a global route that ended with
7,800 overflows on the trunk-range route. The guides' antenna check reads
more nets over the ratio than the detailed routes do, since the guides are
longer than the wires, which is why the global-route stage gives a diode
to every pin within 30 % of the ratio; for a net whose detailed route is
known, that estimate only adds cells.

The two windows are lane 1's and lane 2's parser (``u_parser``: 1,131 of
the 1,644 cells in the first window and 1,331 of the 1,922 in the second,
in r36's ECO database). About a quarter of their cells are repair buffers
(393 and 440 cells named ``wire``, ``gain``, ``load_slew``, ``rebuffer``,
``max_cap`` or ``clone``), since the parsers carry the block's worst paths
and every repair works on them. Placement pads the cells of every tile
over half full, but the repairs of the clock, global-route and ECO stages
legalize into the padding's room, so the parsers' tiles are the densest of
the die again when they reach detailed routing.

Hold in the shift mode had passed at the clock stage (+0.092 ns at ff in
release 1.0) and was lost on the routes: r35's sign-off reads -0.107 ns at
ss on the ring node's write data into a configuration register, whose
clock arrives 3.18 ns after the ring node's in the shift mode's one test
clock, and -0.040 ns at ff into ``scan_out[7]``.

What changed
------------

* The ECO stage runs in three processes (``make`` runs them in order):
  ``flow/eco_extract.tcl`` names nets apart from cells, writes that
  database and extracts the detailed routes with OpenRCX;
  ``flow/eco_shift.tcl`` reads the database in the shift mode with the
  extracted parasitics, holds the clock trunks, repairs hold in both grade
  roles to a margin of 0.03 ns, legalizes only the new cells and lists the
  nets it changed; ``flow/eco.tcl`` then repairs in the functional mode as
  before. The nets that the shift repair changed take new guides (commit
  ``6a461a0``).
* Diodes from the stage's global routes go only on nets whose pins the
  repair changed, and on new nets. A net with unchanged pins keeps its
  old guides, so its route and its antenna ratio stay as they were on the
  detailed routes, where the 286 nets that broke the rule get a diode at
  the offending pin as before (commit ``6a461a0``).
* The count of the cells that legalization may move now counts only
  placed cells that are not held (r36's log counted every cell that was
  not locked, fixed cells included: 57,302 against 1,962 here).
* Paths between two clocks take 0.10 ns more hold uncertainty in the shift
  repair (commit ``59c5aff``), after the comparison below.

Sign-off against OpenROAD on the shift-mode crossing
----------------------------------------------------

An OpenROAD session read r35's final database in the shift mode with the
final stage's SPEF at both corners (one thread, the grade's slow role) and
reported hold on the path that r35's sign-off lists first:

.. list-table:: ``u_ring_node.access_wdata[5]`` to ``u_cfg_regs.level_limit[39]``, shift mode, ss
   :header-rows: 1

   * - Figure
     - sign-off (r35)
     - OpenROAD, same routes
   * - launch clock at the register
     - 2.485 ns
     - 2.383 ns
   * - data arrival
     - 5.415 ns
     - 5.266 ns
   * - capture clock at the register
     - 5.666 ns
     - 5.465 ns
   * - slack
     - -0.107 ns
     - -0.054 ns

Sign-off's clocks arrive later on both trees, and more on the longer one,
so it reads this crossing 0.053 ns worse than OpenROAD reads it on its own
extraction of the same wires; the first ECO run's view (extraction of the
detailed routes before fill) read the worst path in the slow role at
-0.029 ns, so its gap to sign-off is larger still. A margin of 0.03 ns
would have left the crossing short at sign-off. The two trees share no
buffer, so no reconvergence credit takes back such a difference; the
second ECO run therefore holds every path between two clocks to 0.15 ns of
hold uncertainty (0.10 ns over the mode's) in the shift repair only.

How it was run
--------------

``make signoff FLOW_THREADS=14`` in the working build folder, which held
r35's stages up to the first detailed route with their hash records. Before
the change, the same command had started r36's second detailed route again
from r36's ECO database: its first two passes repeated the figures of its
first start exactly (151,605 and 73,307 violations), and it was stopped in
its third pass to put the fix in.

The ECO stage then ran twice from r35's ``route_wires.odb``: first on
commit ``6a461a0`` (r37a), whose second detailed route was stopped after 13
passes once the comparison above had shown the shift margin too small, and
then on commit ``59c5aff`` (r37b), whose second detailed route, antenna
report, final stage and sign-off follow.

ECO stage figures
-----------------

.. list-table:: The ECO stage on r35's detailed routes (OpenROAD), against run r36
   :header-rows: 1

   * - Step
     - r37a
     - r37b
     - r36
   * - extraction
     - 70 s at 14 threads
     - 62 s
     - (inside the stage)
   * - shift mode on the extracted routes
     - hold -0.080 ns at ff (``scan_out[7]``); in the slow role -0.029 ns
       (``u_stc_time.time_base[25]``); 2 and 4 delay cells; 12 nets
       changed; 160 s
     - with the crossing uncertainty: -0.180 ns at ff (``scan_out[7]``),
       13 endpoints; in the slow role -0.073 ns (``u_cfg_regs.offset[0]``),
       15 endpoints; 5 and 8 delay cells; 26 nets changed; 130 s
     - not repaired
   * - functional repair
     - -5.904 ns to -3.587 ns at ss, 4,565 to 694 slew violators, as r36
     - the same figures
     - -5.904 ns to -3.587 ns, 4,565 to 694
   * - legalization
     - 1,962 new or changed cells among 135,099 held ones
     - 1,962 among 135,106
     - the same repair
   * - diodes at pins over the ratio on the detailed routes
     - 315 on 269 nets (323 pins)
     - the same
     - 315 on 269 nets
   * - diodes from the stage's global routes
     - 327 on 235 nets, then 278 on 212 nets (only the 5,705 changed or
       new nets may take them)
     - 318 on 245 nets, then 230 on 193 nets (5,719 nets may take them)
     - 1,475 on 1,161 nets, then 1,207 on 986 nets
   * - route below met5
     - 48 overflows (met1 5, met2 20, met3 21, met4 2); 451 detours taken
       back
     - 56 (met1 9, met2 19, met3 22, met4 6); 433
     - 35; 423
   * - guides
     - 125,996 nets with unchanged pins take back their guides, 5,930 take
       new ones
     - 125,989 and 5,944
     - 124,462 and 7,458
   * - stage time
     - 4,530 s for the functional part (75.5 min)
     - 3,747 s (62.5 min)
     - 79 min

The congestion picture of r37a's guides, which the second route read, is
``runs/congestion_r37_eco.png``.

Second detailed route
---------------------

.. code-block:: text

   r37a: 146,156 69,833 66,701 20,781 8,661 5,689 4,339 3,568 2,557 1,920
         871 538 452 370 (pass 13, 09:03, stopped for r37b)
   r37b: 145,755 69,694 65,352 20,295 8,647 5,542 3,852 3,224 2,681 1,967
         1,228 736 557 483 (pass 13, 11:39, stopped with the working period)
   r36:  151,605 73,307 67,498 20,969 8,771 5,352 4,062 2,897 2,441 1,869
         1,037 766 460 375 298 297 224 224 192 144 143 119 115 (pass 22, stopped)
   r35 (first route): 133,032 65,244 60,597 17,930 6,701 4,049 2,716 2,130
         1,442 1,179 454 320 293 224 215 213 141 141 70 33 24 24 6 4 ... 0 (pass 38)

With a fifth of r36's diodes and a fifth fewer new guides, r37a's route
kept pace with r36's pass for pass (452 against 460 after pass 12), so the
diodes were not what slowed it. Its violations after pass 7 lay in the same
places as the first route's: of 3,568, 629 in the 100 um tile at
(1,700, 500), 527 at (1,900, 1,200), 506 at (1,800, 500) and 386 at
(2,000, 1,200), that is lane 2's and lane 1's parsers (the first route had
203, 543, 268 and 294 there after pass 7). The cause of the slow tail is
therefore the parsers' density itself, which the first route already met
and the ECO's repair of those parsers' paths adds to. What the stage can
still change is where its cells go in those tiles; what would remove the
cause is keeping the parsers' tiles below the density that routed fast,
from placement on (the clock, global-route and ECO stages legalize their
repair cells into the padding that placement leaves).

How the parsers' tiles fill, stage by stage
-------------------------------------------

One OpenROAD session on each of r35's stage databases and r37a's ECO
database counted the cells of the six densest 100 um tiles (fill, tap and
decap cells left out; "repair" counts cells named by a repair or a diode):

.. list-table:: Cell area in the parsers' tiles (share of the tile), r35 and r37a
   :header-rows: 1

   * - Tile (lower left, um)
     - placed
     - clock stage
     - global-route stage
     - ECO stage (r37a)
   * - (1,700, 500), lane 2's parser
     - 64.0 % (646 cells, 151 repair)
     - 67.2 %
     - 72.4 % (719, 217)
     - 73.4 % (729, 228)
   * - (1,800, 500), lane 2's parser
     - 56.6 %
     - 57.1 %
     - 62.9 %
     - 65.9 %
   * - (1,900, 1,200), lane 1's parser
     - 59.6 % (581, 144)
     - 61.1 %
     - 67.6 % (647, 208)
     - 68.4 % (651, 213)
   * - (2,000, 1,200), lane 1's parser
     - 52.0 %
     - 52.6 %
     - 57.2 %
     - 60.2 %
   * - (800, 1,100), lane 0's parser
     - 53.1 %
     - 53.8 %
     - 59.6 %
     - 60.7 %
   * - (900, 1,100), lane 0's parser
     - 55.9 %
     - 56.3 %
     - 63.4 %
     - 65.1 %

The block's mean is 53 %. The parsers' tiles leave placement at 52 to 64 %
with their padding, and the global-route stage's repair adds 5 to 7 points
to each (about 60 cells a tile, most of them repair buffers and diodes),
more than the clock stage (up to 3) or the ECO stage (1 to 3). The first
detailed route meets them at 57 to 72 % and spends its last passes there.

Ideas for the next run, not yet run
-----------------------------------

* Keep placement's padding on the cells of the dense tiles in every later
  legalization (clock, global-route and ECO stages), so that repair cells
  go beside the tiles instead of into the room that the padding left.
* Place the parsers below the density that routed fast, for example with a
  lower target density or more padding in their tiles; judge it by the
  tiles' density after the global-route stage and by the first route's
  passes.
* In the ECO stage, lay the changed nets' guides with the kept guides as
  used capacity, so that the two sets of guides do not overfill the same
  cells.

What was not run
----------------

* r37b's second detailed route was stopped with the working period, so
  this run has no detailed routes after the ECO stage, no final database
  and no sign-off: its shift-mode hold, setup, slew and antenna figures
  after routing are still to come, and the figures above are OpenROAD's
  estimates on r35's extracted routes.
* The shift-mode comparison with sign-off covers one path at ss (the worst
  of r35's sign-off); the crossing margin of 0.10 ns rests on it.
* None of the ideas for the next run was tried.
