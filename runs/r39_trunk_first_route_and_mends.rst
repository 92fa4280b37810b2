Trunk-first detailed route and the third round of mends at the ports
====================================================================

This run takes the flow and RTL changes of one round toward a new layout:

- A trunk-first detailed route (``flow/route_trunks.tcl``, then
  ``flow/route_held_trunks.tcl``, ``make route-trunk-first``) lays the clock
  trunks alone, holds them as fixed special shapes and routes every other
  net with met4 as the router's top layer, so that no signal can reach met5.
  It did not converge in two trials, so the chain keeps run r38's route with
  met5 closed to signals outside corridors round the trunks.
- The RTL mends a cut NAL unit that reports a later element when the input
  pauses behind a shown zero (design review row 36), parameter sets lost at
  a switch of the standard (row 34), a second ``BUFFER_OVERFLOW`` lost after
  ``BUFFER_SIZE`` is raised (row 38) and a false one when the size is written
  while the model compares (row 41).
- A timing round on the H.264 parser and the window shortens the parser's
  next-element format path and the codeword loop.

The new RTL was taken to placement only. The trials of the route ran on run
r38's global routes (commit ``8439ba0``), because the route scripts do not
depend on the RTL.

Trunk-first route on r38's global routes
----------------------------------------

Trial r39a ran the committed scripts, trial r39b the same with the trunks'
guides left as the global route wrote them (no lift of guides below met4 to
met4 and met5). Both routed the 1,404 trunk nets alone without a violation
in about three minutes at eight threads. The signal routes around the held
trunks ran at seven (r39a) and eight (r39b) threads.

.. list-table::
   :header-rows: 1

   * - Pass
     - r38 (met5 closed outside corridors)
     - r39a (lifted trunk guides)
     - r39b (global-route trunk guides)
   * - 0
     - 140,328
     - 123,096
     - 122,500
   * - 1
     - 68,517
     - 66,441
     - 66,545
   * - 2
     - 61,992
     - 62,530
     - 62,268
   * - 3
     - 19,047
     - 18,425
     - 19,123
   * - 4
     - 6,590
     - 7,841
     - 7,853
   * - 5
     - 3,356
     - 4,604
     - 4,188
   * - 6
     - 2,222
     - 3,614
     - 3,132
   * - 7
     - 1,519
     - 3,090
     - 2,655
   * - 8
     - 1,202
     - 2,588
     - 2,310
   * - 9
     - 1,018
     - 2,415
     - 2,008
   * - 10
     - 390
     - 1,890
     - 1,660
   * - 11
     - 155
     - 1,671
     - 1,581
   * - 12
     - 93
     - 1,579
     - stopped
   * - 13
     - 62
     - 1,547
     - not run

Trial r39b kept pace with r39a and was stopped after pass 11. Its report of
pass 10 lists 1,660 violations, 1,472 shorts and 188 spacing violations, 1,621
of them on met1, 37 on met2 and 2 on met4, and 1,373 of them name a clock net
(for example ``clk_tap_shared1_2_2_net``). The locations were not traced
further. A likely cause is the held trunks' met1 wire beside the pins of
their buffers and gates, which the router can no longer move. Run r38's
route, which reroutes the trunks with the signals, had 155 violations after
pass 11. The trunk-first route therefore stays outside the chain, and the
signal layers remain a listed miss.

Placement of the mended RTL
---------------------------

``make global_route FLOW_THREADS=8`` on commit ``8944773`` synthesized and
placed the RTL with the mends of rows 34, 36 and 38, and was stopped in the
clock stage. The later mend of row 41 (commit ``97d2d04``) changes only the
buffer model and was not placed.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``8944773``
     - Run r38 (``3e0c548``)
     - Run r35 (``aaceae4``)
   * - Synthesis
     - 115,259 cells (105,069 logic cells, 11,769 flops)
     - 110,024 (100,483, 11,604)
     - 109,384 (99,662, 11,585)
   * - Repair and detailed placement
     - setup -3.97 ns, total -6,975 ns; 54 % utilization
     - -3.12 ns, -4,538 ns; 53 %
     - -2.31 ns, -2,854 ns

The mends add 1,630 cells and 52 flops to each lane's H.264 parser (13,663
to 13,704 cells against 12,034 to 12,127 in a synthesis of ``8439ba0`` run
beside it), and 741 cells to the buffer model. The parser's new registers
are the noted element and macroblock of a read into shown zeros, the idle
state and the empty window. Placement misses by 0.85 ns more than r38 and
1.66 ns more than r35. The 40 worst endpoints are all in the H.264 parsers
of the three lanes, ``format_q`` and ``state`` between -3.73 and -3.97 ns:

.. code-block:: text

   g_lane[2].u_lane.u_parser.u_h264.format_q[25]   -3.97  from u_mpeg2_coef.q through skip_ready
   g_lane[1].u_lane.u_parser.u_h264.state[3]       -3.94  from slot_mask[1] through the Exp-Golomb decode
   g_lane[0].u_lane.u_parser.u_h264.format_q[25]   -3.93  from slot_mask[0] through the Exp-Golomb decode
   g_lane[0].u_lane.u_parser.win_empty             -3.83  from u_mpeg2_select_block.q through the MPEG-2 length

The first path starts at the lane's MPEG-2 mode copy, whose fanout tree in
the neighbour unit brings it to ``skip_ready`` at 4.78 ns. The others run
from the window's slot select through the Exp-Golomb decode (about 2.3 ns)
and then about 7 ns of next-state and format logic. The codeword loop of
lane 0 misses by 3.69 ns, with 3.6 ns of it in ``bs_window_advance``.

Timing round
------------

The parser's worst paths run from the window's slot select through the
Exp-Golomb decode into the next-state and format logic, and the mends of
this round put the idle-state decode, the empty-window test and the mode
bit's fanout on them. The round (commit ``01f4f93``) changes no behaviour:

- the motion slot and its top-bit select are registers loaded beside
  ``slot_mask``, in place of a 16-bit priority search in front of the
  Exp-Golomb decode,
- the parser shell keeps copies of the leading window bits for the short
  decode and for the Exp-Golomb length,
- the empty-window flag is formed beside the window's subtraction, and the
  coefficient decoder reads a registered window count,
- a copy of the lane's mode bit drives only ``skip_ready`` and
  ``nbr_ready``.

Without wires (``make synth``, then a timing script that is not committed,
lanes 0, 1 and 2, ns):

.. list-table::
   :header-rows: 1

   * - RTL
     - Format path
     - Codeword loop
   * - ``4fc35f8`` (run r35)
     - -1.24, -1.50, -1.50
     - +1.44, +1.56, +1.56
   * - ``a84b3b6``
     - -2.42, -1.40, -1.40
     - +1.30, +1.10, +1.10
   * - ``01f4f93``
     - -1.08, -0.81, -0.81
     - +1.63, +1.55, +1.55

``make place FLOW_THREADS=3`` on ``01f4f93`` (114,931 synthesized cells,
104,807 logic cells, 11,931 flops; 54 % utilization) placed at -2.68 ns,
total -4,602 ns, against -3.97 ns before the round and -2.31 ns in run r35.
The worst endpoints are the parsers' ``format_q`` and ``state`` (lane 2's
``format_q[13]`` -2.68 ns, ``state[3]`` -2.67 ns) and the shell's new window
copies (-2.62 ns), whose 43 loads per lane sit on the window's next data.
The codeword loop misses by 2.34, 2.35 and 2.44 ns. The worst path runs from
``win_short[10]`` through the short decode and the coded block pattern map
into the next-state logic. Placement still misses run r35's figure by 0.37
ns, so item ``placed_wns`` stays pending with this figure. Synthesis-level
figures move by up to about 0.3 ns between runs from mapping alone.

Not run
-------

Clock trees, global and detailed routing, the final database and sign-off
were not run on this round's RTL, so the README's layout figures remain
those of run r38. The commits after ``01f4f93`` (row 41's mend) were not
synthesized. ``make function`` and ``.ci/run`` ran on the final commit of the
round (see the README).
