Global and detailed routing of the frozen RTL
=============================================

Run r13's clock-tree database (the placement of run r12) was routed with
the stage scripts of commit ``0fdf186``, which counts antenna violations at
global routing and leaves their repair to detailed routing. The scripts
``flow/global_route.tcl`` (ten threads) and ``flow/route.tcl`` (eight
threads) were run directly, because the outline freeze of commit
``250378d`` changes the floorplan script's text, and ``make`` would have
started again from the floorplan.

Global routing
--------------

Global routing took 586 s and ended without overflow, as in run r13.

.. code-block:: text

   met1            689134        345510           50.14%             0 /  0 /  0
   met2            777684        361082           46.43%             0 /  0 /  0
   met3            802999        356930           44.45%             0 /  0 /  0
   met4            637603        157576           24.71%             0 /  0 /  0
   met5            268294         38512           14.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 11672647 um
   Antennas: 1764 nets break the rule on the global routes, repaired after detailed routing
   setup slow: worst -5.034 ns, total -9688.2 ns; hold fast: worst -0.015 ns, total -0.0 ns

The routes are 1.6 times the placed half-perimeter length (7.2 m), and
setup lost 2.4 ns against the clock stage's -2.67 ns. The congestion
picture (``runs/congestion.png``, this run's) shows why: the middle of the band, where
the lanes and the shared units meet, is full on met1 and met3, and nets
there detour. One two-pin net of 193 um between cells of the H.264 parser
was routed 180 um south and back (about 570 um, 0.10 pF), which put
1.3 ns transitions on the worst path. The flow has no repair at this stage
yet (run r16 tried it).

Detailed routing
----------------

The router needed all 64 passes and 2 h 57 min. Its violations fell from
119,240 after the first pass (42,038 met1 shorts among them) to 14,249
after the fourth and to 3 at the end.

.. code-block:: text

   passes 0-9:   119240 55791 51300 14249 5312 2659 1781 1471 1097 843
   passes 10-19: 637 320 230 131 128 110 66 72 40 37
   last passes:  ... 12 11 5 5 3 3 3
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 15:04:25, elapsed time = 02:56:48

The three left are one trunk net of the shared area's tap
(``clk_tap_shared_2_2_1_2_net``), which crosses the bucket SRAM's met4
obstruction and touches a ``VGND`` strap on met5 at (2656, 646) um. Its
buffer stands beside the macro's edge.

The antenna check then found 1,462 nets (2,026 pins) over the ratio. The
script of that commit let the repair make five passes on the detailed
routes, which the router warns against (GRT-0121), and they placed 5,872,
948, 2,491, 366 and 86 diodes (9,763 in all). The detailed routing that
followed did not reroute only the changed nets: it read every guide again
and routed the whole block from its first pass, with 109,877 violations at
30 % of that pass. It would have needed about three more hours, and up to
two more antenna rounds after it, so the run was stopped there. There is
no routed database, and so no fill, GDS, SPEF, clock-layer check, sign-off
in full or hand-off views from this run.

Commit ``78b7b31`` bounds what a repeat costs: the routing stage saves its
wires (``route_wires.odb``) before antenna repair, the repair takes one
pass on detailed routes as the router asks, and a repair round's routing
ends after 20 passes. The repair round still routes the whole block again,
so the antennas need a cheaper repair, before detailed routing or by
wiring alone.

Logic checks on the placed netlist
----------------------------------

While routing ran, the sign-off command judged the netlist of run r12's
placed database (``signoff run signoff/vld.toml -D stage=placed --only
gatesim,equiv,rtl,structure``, 65 minutes):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  gatesim      24 of 24 items passed, 394 s
   FAIL  rtl          5 of 6 items passed, 3873 s
           fail registers: 37 of 11314 registers' next states differ from the RTL: u_buf_model.output_events[4],
           g_lane[0].u_lane.u_coef.u_neighbours.left_top[12], ...
           note: 36 registers of the RTL have no partner: g_lane[2].u_lane.u_coef.u_neighbours.pair_top_right[30], ...

Synthesis merged twelve bits of each lane's ``pair_top_right`` with the
equal bits of ``left_top`` (12 to 15, 20 to 23 and 28 to 31), so 36 RTL
registers have no partner in the netlist and the 36 merged ones are left
unmatched. One register, bit 4 of the buffer model's pending output events
(the range event), is reported as differing. The equivalence of the placed
netlist with the synthesized one passes, so the difference lies between
the RTL and synthesis. It is not explained yet, and the ``rtl`` check
stands open. The RTL and the netlist are of the frozen commit ``eb8ed2e``.

Signals on met5
---------------

The guides that this run's global routing wrote (``write_guides``) give
1,939 nets a met5 segment: 447 clock nets and 1,492 signal nets, although
the stage sets ``-signal met1-met4``. One two-pin net in lane 0's
coefficient decoder (``_00180_``) runs 186 um along met5. The detailed
router follows the guides and has met5 open, so its signal wires would
break the specification's rule that signals stay on met1 to met4, which
the own clock-layer check would have found on the routed database. The
signal nets' met5 guides add up to 221 mm (the clock nets' to 75 mm), and
the detailed routes held 176 mm of met5. A scratch global route of the
same clock-tree database with ``set_routing_layers -signal met1-met4``
alone, with no clock range, still gave 1,459 signal nets a met5 guide, so
the clock range does not cause it. Why the global router goes above its
top layer has not been found yet.

A scratch repair on this run's global routes with jumpers
(``repair_antennas -jumper_only``, margin 30) placed 574 jumpers on 521
nets in 117 s and left 1,502 of the 1,764 nets over the ratio.
The diode repair that followed in the same session placed 6,186 diodes,
and its incremental route then ran for over 20 minutes without output and
was stopped, as in run r13.

Corrections
-----------

Two readings of this record were wrong, as run r19 found:

- The twelve bits of each lane's ``pair_top_right`` were merged with the
  equal bits of ``pair_top_bottom``, not ``left_top``. Both registers load
  bits 12 to 15, 20 to 23 and 28 to 31 from the same registers, and the
  ``left_top`` bits failed because they read the merged ones. Bit 4 of the
  buffer model's pending events was merged with bit 1 in the same way,
  since neither can ever be set, and the check then compared it from a
  state the design never reaches.
- The scratch route with ``-signal met1-met4`` alone did not remove the
  clock range: the database keeps the layer ranges that the clock stage
  set, so that route still had met5 open for clock nets.
