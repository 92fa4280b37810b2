Trunk corridors, hold after the tap trim and detour guides
==========================================================

This run lays out the RTL of commit ``5437f29`` (unchanged since run r42)
with the flow of commit ``4e55afb``, stage by stage in one build folder at
twelve threads (``make place``, ``make cts``, ``make global_route``,
``make route``, then ``make signoff``). The build folder started empty, so
every stage ran. A CI run on a clean clone of ``03338c6`` ran beside the
global-route stage (07:14 to 07:47 by the clock), which is why that stage
took longer than in run r42.

Changes of this round
---------------------

- Detailed route: the met5 corridors round the trunk guides are three met5
  pitches wider than the guides on each side (one pitch before), so that a
  double-width trunk wire on a track one pitch outside its guide keeps the
  trunk rule's double spacing from the route's met5 obstructions. The 20 um
  met5 strips over the SRAMs' pin edges leave out the span of any trunk
  guide on met5 that crosses them.
- Clock stage: a tree cell whose point lies within 20 um of a macro's north
  or south edge goes just beyond that edge instead of to the macro's west
  or east side. The leaf cell of an SRAM read clock on a north or south
  edge had gone to the west side of the event store and of the bucket, about
  660 um from its pin, since their east sides lie on the core's edge.
- Route stage: after the tap trim, hold is repaired on the trimmed guides in
  the functional and in the shift mode (``flow/clock_trim_hold.tcl``) to the
  global-route stage's 0.10 ns margin.
- Global-route stage: a detour whose first route runs into an SRAM is routed
  again in the router's incremental mode with the nets whose final guides
  run into a macro, instead of keeping its second route.
- Route stage: every signal net whose final guides still exceed the detour
  rule (2.5 times its pins' half perimeter plus 300 um) gets one guide on
  each of li1 to met4 over its pins' box, grown by two gcells, unless a
  macro cuts that box (``flow/detour_guides.tcl``). This step was added
  after the global-route stage of this run, from what that stage left (see
  below); the stages before it did not change. It is out of the chain
  again after this run (see the detailed route below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r43
     - Run r42
   * - Synthesis
     - 110,595 cells (sign-off's count), 11,811 flops
     - 110,595
   * - Repair and detailed placement
     - setup -2.38 ns, total -4,300.4 ns; 53 % utilization
     - the same
   * - Clock stage (1,780 s)
     - setup -3.017 ns, total -6,249.6 ns; hold at ff +0.111 ns (func),
       +0.112 ns (shift); clk's registers 4.683 to 5.055 ns at ss after
       balancing on placement estimates (3.752 to 4.942 ns before)
     - -4.126 ns, -6,122.7 ns; +0.097 ns, +0.099 ns
   * - Global routing with repair (6,150 s, beside a CI run)
     - no tap balanced on the first route; 6 overflows (met2); setup
       -9.320 ns, total -12,500.2 ns; hold at ff +0.097 ns on the written
       guides; 203 antenna nets on the final guides
     - 6 overflows, -6.295 ns, -12,131.2 ns, -0.033 ns
   * - Tap trim (169 s)
     - two taps lose a delay cell (clk_tap_shared21, clk_tap_shared12); tap
       means -0.208 to +0.183 ns from the mean at ss
     - one tap trimmed; -0.114 to +0.144 ns
   * - Hold repair on the trimmed guides (205 s and 186 s)
     - func +0.097 to +0.132 ns at ff; shift +0.064 to +0.132 ns at ff
     - not a stage
   * - Detour guides (34 s)
     - 52 nets take guides over their pin box, 23 keep theirs
     - not a stage
   * - Detailed routing
     - stopped after eight passes (started 09:17, stopped 11:59 by the clock) at 3,037 violations
     - 2 violations left, two trunk nets on met1 across SRAMs (10,891 s)

The congestion picture of the written guides is ``runs/congestion_r43.png``
(made by ``make global_route``, ``flow/congestion_picture.py``).

Where the shift-mode hold margin went
-------------------------------------

The path that missed hold in run r42's sign-off, from
``u_ring_node.access_wdata[6]`` (ring_clk) into
``u_cfg_regs.level_limit[40]`` (clk), was timed in the shift mode at each
stage of this run (ff, OpenROAD):

.. code-block:: text

   clock stage, placement estimates, after its shift repair   worst shift hold +0.112 ns
   global-route stage, written guides (script not committed)  level_limit[40]/D +0.06 ns, the worst endpoint
   route stage, trimmed guides, before the new repair         worst shift hold +0.064 ns
   route stage, after the shift repair on the trimmed guides  worst shift hold +0.132 ns

So the margin went in the global-route stage, whose hold repair runs in the
functional mode only, where clk and ring_clk are asynchronous and the path
is not timed; the trim cost it nothing further here. The route stage now
repairs the shift mode on the trimmed guides.

Detours
-------

The global-route stage took the first route back on 217 nets and routed ten
detours again, since their first route ran into an SRAM. The incremental
route shortened some of them and sent four round on met1 and met2 alone, in
the crowded corner between ``ps_seq`` and the event store:

.. code-block:: text

   Detours: _29665_ routed again, 7590 um of guides for pins 308 um apart
   Detours: _29866_ routed again, 7270 um of guides for pins 165 um apart
   Detours: _33170_ routed again, 5161 um of guides for pins 400 um apart
   Detours: net1069 routed again, 4188 um of guides for pins 544 um apart
   Detours: net11231 routed again, 1256 um of guides for pins 525 um apart

The stage repairs before it lays its final guides, so nothing buffered
them, and setup on the written guides was -9.320 ns at ss (run r42:
-6.295 ns). The worst path ran from lane 1's neighbour unit
(``write_addr_ok``) into its SRAM's ``addr0[0]``, over ``_29866_``, where a
``clkbuf_4`` drove 1.124 pF with 4.55 ns of slew. A trial in a scratch
session (not committed) set every layer's reduction to zero on the written
guides and asked the router's incremental mode to route these nets again,
by reconnecting a pin and then by moving the driver and back; the router
printed nothing and changed none of their guides, so it is not known
whether it took them as changed at all.

The route stage's new step therefore gives every signal net that still
exceeds the detour rule on the written guides one guide on each of li1 to
met4 over its pins' box:

.. code-block:: text

   Detour guides: 52 nets get guides over their pin box, 23 keep theirs

Among the 52 are ``_29866_`` (now a box of 152 um by 83 um) and
``net14227``, which carried run r42's worst path (4,126 um of guides, now
255 um by 179 um). The 23 that keep their guides have a pin box that a
macro cuts from side to side, such as lane 2's neighbour read data and the
event queue's scan enables across the event store.

Detailed route
--------------

The detailed route started at 09:17 by the clock and was stopped at 11:59,
after eight passes, since it would not have finished with a sign-off inside
the working period and its violations were falling more slowly than run
r42's:

.. code-block:: text

   passes 0 to 7 (run r43):  130,654  63,019  58,018  16,501  6,693  4,089  3,458  3,037
   passes 0 to 7 (run r42):  130,795  60,953  57,294  15,695  4,567  2,432  1,609  1,334

The violations after pass 7 are 2,535 shorts, 493 metal spacing and 9 cut
spacing faults. 1,195 of them lie in one 200 um square at (2,200 um,
1,400 um), the corner between ``ps_seq`` and the event store, and 392 more
in the square at (2,000 um, 1,600 um). Apart from the supply nets, the nets
named most often are detoured nets that the new step had given guides over
their pin box (``net2530`` 99 times, ``net9277`` 92, ``net9281`` 82,
``net13638`` 79, ``net9286`` 78, ``net9283`` 75, ``net16772`` 75,
``net2006`` 61). Those nets had taken their detours round that corner
because it is full, and the boxes sent them back through it. The step is
therefore taken out of the chain again (it stays in the tree as
``flow/detour_guides.tcl``). Whether the wider corridors keep the trunks
on met5 across the SRAMs was not seen, since the route did not reach the
passes where run r42's trunk faults were the last ones left.

Sign-off
--------

Not run: no routed database was written. The README and the pending
list keep run r42's figures.

What the next round must mend
-----------------------------

- The corner between ``ps_seq`` and the event store is where the global
  routes overflow, where detours start and where the detailed route
  crowded. Less logic or more room there is the mend at the cause; guides
  over a pin box are not.
- The detours that the global-route stage routes again can come out longer
  than the ones that it kept before, and nothing buffers them after the
  stage's repair. A repair on the final guides, or routing such nets before
  the repair, was not tried.
- The wider corridors and the hold repair after the trim still need a
  detailed route and a sign-off to be judged.
