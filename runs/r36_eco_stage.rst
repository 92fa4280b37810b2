ECO stage on the detailed routes
================================

Run r35's detailed routes (commit ``0ba652b``) are the first that routed
clean on the present flow, and its sign-off left three classes open:
setup (-6.544 ns at ss), slew and capacitance (6,080 and 41 pins at ss) and
antennas (286 nets). Each of them grows after the last repair of the flow,
which runs on the first global routes. This run adds the ECO stage that
repairs on the extracted detailed routes and routes the block again.

What the detailed routes add
----------------------------

A session on r35's final database at ss read the three worst slew nets
(``report_net`` with the final SPEF), and one on the global-route database
measured their guides:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Half-perimeter
     - Guides
     - Wire capacitance
   * - ``net17338`` (a ``buf_16`` into ``gain6787`` and a diode)
     - 4
     - 1,065 um
     - about 9,250 um (met1 to met4)
     - 1.10 pF
   * - ``_73521_`` (lane 2's H.264 parser, ``nand3_2`` into ``o21ai_0``)
     - 3
     - 157 um
     - about 2,520 um
     - 0.39 pF
   * - ``_32520_`` (lane 1's neighbour unit, a ``clkbuf_16`` into 10 gates)
     - 16
     - 940 um
     - about 7,140 um
     - 0.81 pF

(The guide length adds the long side of each guide box, so it counts the
boxes of pin access and layer changes too, and it is an upper bound.) The
global routes send these nets several times their half-perimeter round,
and each got a diode, so the diode is a symptom of the detour and not the
load itself. The repair on the first global routes buffered these nets
before the final routes made them longer.

The stage
---------

``flow/eco.tcl`` runs after the first detailed route (``make eco``, and
``make route`` and ``make signoff`` through it):

#. Extract the detailed routes with OpenRCX in a process of its own
   (``flow/eco_extract.tcl``) and read the SPEF at both corners; nets that
   the repair changes take the placement estimate.
#. Hold the clock trunk nets and tree buffers (dont-touch).
#. ``repair_design`` with 10 % margins, ``repair_timing -setup`` on every
   violating endpoint, and hold in both grade roles to 0.05 ns.
#. Legalize only the new and changed cells (every other cell locked).
#. A diode beside each gate pin that broke the antenna rule on the
   detailed routes.
#. Remove every wire, and lay new guides as the global-route stage lays
   them (``flow/guides.tcl``, shared with that stage): the route with the
   trunk range, the route below met5, detours taken back, two rounds of
   diodes. A net whose pins did not change then takes back the guides that
   its extracted wires followed, so that it is routed much as before and
   the repair's parasitics still hold.
#. ``flow/route.tcl`` routes these guides in full (``eco_wires.odb``),
   with the same met5 strips over the SRAMs' pin edges, and the antenna
   report, fill and the final database follow as before.

Run r34 had routed only the changed nets among the kept wires, and that
incremental route did not converge (6,229 nets, 4,591 violations after
ten passes). A full detailed route of guides of this kind ended clean in
run r35, so the stage pays one more full route for a route that converges.

How it was run
--------------

The ECO stage ran at eight threads outside ``make``, on a link to r35's
``route_wires.odb`` in a build folder of its own, while r35's sign-off
finished in the working build folder. Its database was then put into the
working build folder, and ``make signoff FLOW_THREADS=12`` went on from the
second detailed route. The global-route stage's script changed only by
moving its last part into ``flow/guides.tcl`` and the route stage's by
taking its database names from the environment; their stages were not run
again for this run, so r35's global routes and first detailed routes stand.

Figures
-------

.. list-table:: The ECO stage on r35's detailed routes (OpenROAD, func mode)
   :header-rows: 1

   * - Step
     - Result
   * - extracted detailed routes
     - setup -5.904 ns at ss, total -9,955.1 ns; hold +0.116 ns at ff;
       4,565 slew and 35 capacitance violators at ss; 286 antenna nets (as
       r35's final stage)
   * - ``repair_design``
     - 1,496 slew, 26 capacitance and 7 fanout violations found; 1,025 cells
       resized, 242 buffers in 922 nets
   * - ``repair_timing -setup``
     - 4,825 endpoints; 250 buffers inserted, 43 removed, 550 cells resized,
       pins swapped on 287
   * - hold
     - none at ff, 4 endpoints at ss: 4 delay cells
   * - estimate after the repair
     - setup -3.587 ns, total -7,103.9 ns; hold +0.116 ns at ff; 694 slew and
       17 capacitance violators at ss
   * - legalization
     - 8,516 um of displacement in all, 135.6 um at most
   * - diodes
     - 323 pins that broke the rule on the detailed routes
   * - new guides
     - three global routes as in the global-route stage: the first two with
       the trunk range kept 7,467 and 7,800 overflows (as they may), the route
       below met5 35 (met1 3, met2 17, met3 13, met4 2); 423 detours taken
       back; diodes 1,475 and 1,207 in the stage's two rounds; 135 nets
       still over the ratio on the final guides
   * - guides kept
     - 124,462 nets with unchanged pins took back their guides; 7,458
       changed or new nets took the new ones

The congestion picture of the guides that the second route reads (kept and
new together) is ``runs/congestion_r36_eco.png``, made by
``flow/congestion_picture.py`` from the stage's guide file.

The stage took 79 minutes at eight threads, about 45 of them for the
three global routes and the two rounds of diodes.

Second detailed route
---------------------

``make signoff FLOW_THREADS=14`` started the second detailed route at
02:08 (the stages up to the ECO stage were taken as they stood, see above).
Its violations after each pass:

.. code-block:: text

   r36 (ECO guides): 151,605 73,307 67,498 20,969 8,771 5,352 4,062 2,897
                     2,441 1,869 1,037 766 460 375 298 297 224 224 192 144
                     143 119 115 (pass 22, 05:18, then stopped with the period)
   r35 (first route): 133,032 65,244 60,597 17,930 6,701 4,049 2,716 2,130
                     1,442 1,179 454 320 293 224 215 213 141 141 70 33 24 24
                     6 4 ... 0 (pass 38)

It converges more slowly than r35's route of the same kind: after sixteen
passes 297 violations were left against 141, after 22 passes 115 against
6, and the later passes took 8 to 13 minutes each. When the working period
ended, 3 h 10 min after the route started, it had not ended, and it was
stopped with the period. After pass 15 the 297 violations lay in the same two spots where r35's route
spent its last passes: 235 at x 1,900 to 2,100 um, y 1,200 to 1,300 um,
and 56 at x 1,700 to 1,900 um, y 500 to 600 um (met1 216, met2 80; shorts
226, spacing 71). The stage puts its repair buffers, resized cells and
about 3,000 diodes into the block's densest tiles, and the nets that keep
their guides leave the changed nets less room there than a route of all
nets together would.

After pass 22 the 115 lay in the same two spots (92 and 22).

Not run or not checked
----------------------

- The second detailed route did not end, so this run has no routed or
  extracted figures after the ECO stage, no final database and no sign-off;
  every figure after the repair above is OpenROAD's estimate on r35's
  extracted routes with the changed nets on the placement estimate.
- ``eco.odb`` stays in the build folder, and its stage's inputs are
  unchanged, so ``make signoff`` goes on from the second detailed route.
- The ECO stage repairs hold in the functional mode only (the timer reads
  one mode's constraints a session). The shift-mode hold miss of r35 on the
  ring node's write data is not repaired by it.
- The global-route and route stages were not run again after their
  scripts changed (the guide procedures moved, the database names taken
  from the environment); their hash records were written for the changed
  scripts by hand, so that ``make`` took r35's databases.
- The stage's log counts every cell that it did not lock as "new or
  changed" (57,302), which includes the fixed and firm cells (taps, macros,
  the clock tree); the displacement figures come from the legalizer.
- CI was not run locally on the stage's commits; the flow that CI runs ends
  at global placement, which these commits do not change.
