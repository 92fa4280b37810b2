Release 1.0
===========

**Release 1.0 is not signed off.** ``signoff run signoff/vld.toml --release``
ends in SIGNOFF FAIL: slack, electrical, antenna, LVS and routing fail, and
the own clock-layer and grade checks fail. The open items and their figures
are in the table *Open items* below and in ``signoff/pending``. The views are
built and checked, and they describe this routed database, misses included.

Release 1.0 is commit ``448d3d7``. The run started from a fresh clone of it
with an empty build folder, ran ``FLOW_THREADS=12 make signoff``, then
``FLOW_THREADS=4 make -j3 views``, ``make release-record``, the two view
self-tests, and ``signoff run signoff/vld.toml --release`` with its own
output folder. The views and the release run ran side by side after
``make signoff``, since neither reads what the other writes. The only file
of the clone that the run changed is ``runs/signoff.csv``, which
``make signoff`` writes with ``--record``; this commit holds it. The build
reproduces run r34 exactly up to global routing (placed -2.98 ns, clock
stage -3.380 ns, global routing -5.672 ns and 38 overflows), at twelve
threads where r34 ran six.

Stages and their times
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2 min 51 s
     - 109,384 cells
   * - Floorplan, grid, scan and global placement
     - 1 min 25 s
     -
   * - Repair and detailed placement, padding of dense tiles
     - 11 min 48 s
     - setup -2.98 ns, total -4,007.65 ns; 53 % utilization
   * - Clock trees and timing repair (func), hold repair in shift
     - 701 s and 73 s
     - setup -3.380 ns, total -5,197.0 ns; hold at ff +0.097 ns (func),
       +0.092 ns (shift)
   * - Global routing with repair, timing on the guides
     - 3,845 s and 51 s
     - 38 overflows; setup -5.672 ns, total -10,251.0 ns; hold at ff
       +0.056 ns
   * - Detailed routing
     - 5,443 s (1 h 31 min), 60 passes
     - 4 violations left (below)
   * - Antenna report on the detailed routes
     - 36 s
     - 325 nets, 371 pins over the ratio (the stage repairs none yet)
   * - Fill, extraction, final timing, netlist
     - 139 s
     - setup -5.873 ns, total -11,258.6 ns; hold at ff -0.042 ns
       (OpenROAD, before sign-off's extraction)
   * - GDS
     - about 1 min
     - 585 cells
   * - ``signoff run --record`` and the own checks
     - 2,418 s (40 min), side by side
     - SIGNOFF FAIL (below)
   * - Views (``make -j3 views``)
     - 4 min
     - 13 views, every one passing the view check
   * - ``signoff run --release``
     - 55 min
     - SIGNOFF FAIL

``make signoff`` took 3 h 48 min from the empty build folder.

Detailed routing
----------------

The violations after each pass fell faster than on the unpadded placement of
run r33 (110 at pass 14, where r33 had 312 at pass 13), and the route took
1 h 31 min at twelve threads instead of 2 h 55 min at ten:

.. code-block:: text

   passes 0 to 9:   143,814  68,104  64,053  17,522  6,128  3,280  2,281  1,561  1,261  935
   passes 10 to 19: 459  200  138  131  110  85  83  92  69  49
   passes 20 to 39: 43 down to 13
   passes 40 to 60: 13 down to 3 or 4

Four violations were left, at two spots:

- A signal of lane 1's neighbour unit (``_32941_``, driven by a
  ``clkbuf_16`` east of ``ps_seq`` with sinks along the macro's south edge)
  crosses a ``VPWR`` strap on met5 at (1938.0, 1596.6) um, 8.8 um inside the
  south edge of ``ps_seq``. Run r33 left a short at the same spot (net
  ``_32699_``): the router leaves the crowded band under the macro's pins on
  met5.
- The clock trunk net ``clk_tap_shared16_1_net`` runs from its tap buffer
  north of the event-queue SRAM, at (2788.5, 1536.8) um, to a tap buffer
  south of it, at (2812.4, 1093.4) um. The SRAM (2366.2 to 3049.3 um in x,
  1109.2 to 1525.7 um in y) reaches the core's east edge, so the trunk's
  only straight way crosses it, and it shorts the macro's met4 obstruction
  and a met5 strap at (2815.2, 1108.4) um. The clock stage places that tap
  buffer across the macro from its driver; the fix belongs in the clock
  structure, not in the router.

Sign-off verdicts
-----------------

``make signoff`` (``--record``):

.. code-block:: text

   SIGNOFF FAIL vld (not signed off): 24 passed; failed: routing, lvs; open: antenna,
   slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/vld.toml --release``:

.. code-block:: text

   SIGNOFF FAIL vld (not signed off): 25 passed; failed: routing, antenna, lvs, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults

Lock, design, size, bench, structure, placement, coverage, mutants, gatesim,
power, grid, crossings, IR, macros, equivalence, parasitics, corners,
constraints, clocks, exceptions, SDC, RTL, DRC, goals and record pass.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in this run
   * - Setup at ss, func
     - -6.761 ns, 5,576 of 25,702 endpoints, 13,220 ns in all; lane 1's
       H.264 parser, ``head_field`` to ``mb_cbp[2]``
   * - Hold
     - -0.126 ns at ss, -0.014 ns at tt, -0.027 ns at ff (6, 2 and 3
       endpoints), lane 1's H.264 parser ``pps_bottom_present`` into the
       scan input of ``bit_pos[2]``, both modes; ``scan_out[7]`` in shift
       -0.027 ns at tt and -0.059 ns at ff from the ring reset synchronizer
   * - Transition and capacitance
     - ss: 6,905 pins over 0.75 ns (worst 4.80 ns), 50 over capacitance; tt:
       1,062 and 19; ff: 339 and 17
   * - Antennas
     - 325 nets over the ratio
   * - Routing and LVS
     - the two shorts above, which LVS reports as one short between
       ``VPWR``, ``_32941_`` and ``clk_tap_shared16_1_net``
   * - Own clock-layer check
     - FAIL: 7,752 trunk segments below met4 away from pins, 50 signal
       segments on met5; every trunk net has its rule, 103,110 um of trunk
       at twice the width
   * - Own grade check
     - FAIL at ss (21 of 15,699 clock pins over 0.35 ns, worst 0.593 ns at
       a clock-gate copy of lane 1's parser) and tt (6 over, worst
       0.392 ns); ff passes (worst 0.301 ns)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, and its self-test
     - PASS; the self-test fails the damaged database as it should
   * - Clock layers, and its self-test
     - FAIL (above); the self-test fails as it should
   * - Grade, and its self-test
     - FAIL (above); port register skew at ss: 89 ``clk`` port registers
       within 0.375 ns of the mean 5.395 ns, 73 ``ring_clk`` within 0.020 ns;
       insertion at ss: ``clk`` 4.923 to 6.189 ns over 11,438 registers,
       ``ring_clk`` 2.503 to 2.537 ns, ``stc_clk`` 2.472 to 2.638 ns
   * - 2k+2 bound (``coef_vld`` unit bench)
     - PASS, 176,694 checks
   * - Scan shift, placed and final netlists
     - PASS, 8 chains of 1,448 to 1,449 flops
   * - Four-state reset, final netlist
     - PASS
   * - View check (``make views``) and its self-test
     - PASS, 13 views; the self-test fails an empty LEF, a missing SPEF and
       a GDS without SRAM layout
   * - Release record and its self-test
     - PASS, 0 failed; the self-test fails a swapped model and a widened
       abstract

Power and IR drop
-----------------

148.7 mW on the bench workload (clock 45.6 mW, SRAMs 57.6 mW, leakage
0.12 mW) at tt, and a static IR drop of 0.36 % (6.46 mV), from sign-off's
``power`` and ``ir`` groups.

Models against the block
------------------------

``make release-record`` compares ten ports' setup and clock-to-output in
each Liberty model with the block's own timing at the same corner. At ss:

.. code-block:: text

   Ports at ss_100C_1v60
   port             figure            model ns  block ns  diff ps  load pF
   es_data[0]       setup               -2.988    -2.991      2.9  0.0000
   es_valid[2]      setup               -2.513    -2.519      6.7  0.0000
   es_dts[98]       setup               -2.971    -2.975      3.8  0.0000
   ev_ready         setup                2.235     2.194     40.6  0.0000
   ring_in_valid    setup                2.005     1.987     18.3  0.0000
   es_ready[0]      clock_to_output      7.173     7.159     14.1  0.0162
   es_ready[2]      clock_to_output      7.165     7.152     13.2  0.0162
   ev_valid         clock_to_output      8.065     8.044     20.8  0.0162
   ev_data[31]      clock_to_output      7.830     7.815     15.4  0.0162
   ring_out_valid   clock_to_output      4.887     4.875     11.8  0.0170
   PASS  ss_100C_1v60 ports: 10 ports within -10 to +50 ps of the block


tt and ff agree within 5 ps. The abstract against the floorplan:

.. code-block:: text

   Abstract against the floorplan
   PASS  size: LEF 3059.46 um x 2064.48 um, floorplan 3059.46 um x 2064.48 um
   PASS  signal pins: 286 pins on the floorplan's edge, layer and place
         east  met3:  34 pins (ev_data, ev_ready, ev_valid)
         north met2:  24 pins (clk, ring_clk, ring_in_data, ring_in_valid, ring_out_data, ring_out_valid, ring_rst_n, rst_n, stc_clk, stc_rst_n)
         south met2:  18 pins (scan_en, scan_in, scan_out, test_mode)
         west  met3: 210 pins (es_bytes, es_data, es_dts, es_dts_valid, es_ready, es_valid)
   PASS  supply VGND: 74 pins on met5 at the east and west edges
   PASS  supply VPWR: 74 pins on met5 at the east and west edges


View checksums
--------------

No view is committed. They were made from commit ``448d3d7``; the release
record notes one changed file in the clone, ``runs/signoff.csv``, which
``make signoff`` had written:

.. code-block:: text

   view                             bytes  sha256
   vld.gds                    240,523,096  3812457d3267642169c6f4078d796a5e3ca4de43e99a5f039e838bb6245e6c84
   vld.lef                         54,593  24d65f2e2932ae394b4983035d8b68357b464d41152dfc25e65f00fbc02e41cd
   vld_scan.v                  23,576,055  113f17a6ea4ff4af102af6a78cf8e37cd7aaef44ddf507a3fc825970338e7cb6
   vld.v                       42,792,425  4f3e168f75dfc55f0793614d42f25b3c7ffc0199aaaaf0d73a04e37c65c9ebe5
   vld_func.sdc                     3,947  adfc2b27db4014fb0af3f3d9a5189a0d810bff88f794c5263b34ac5d75201265
   vld_shift.sdc                    2,483  028640eda47bc723fb14ab6d110cf8237d66031a4e43cfb609cb9f30b257369c
   grade.tcl                        1,889  3d5da453af03e8a562b4232d50bb3d26320548d9c22d29cf6f60ba4c269ffbb6
   vld_ss_100C_1v60.spef      237,759,700  fd0a6b5f71500df83c9e2ca09f20dace6ac2e0796a3c37e9d49d88d9731f6de2
   vld_ss_100C_1v60.lib           186,138  7cc460703f03599beb58ee354e21085dd3b97f32e4f1c0be5e3f301682cd8247
   vld_tt_025C_1v80.spef      233,690,484  5992fe075eb26d0298ce2d5d6d1f749e4959582a755cf9a04eefac334b93e60d
   vld_tt_025C_1v80.lib           186,078  aa1379b6e2553a4663e19fbb3765c5550f0704b929dfd6eb9e826b38865955c2
   vld_ff_n40C_1v95.spef      230,714,042  9b3ef923adfbde8d75a569d678571bd75d99bd0428e5555bf2dc6f499eb2a0e4
   vld_ff_n40C_1v95.lib           186,082  0187887cba7cb47269b8aa0a8804807ffd441e7da2a35d240e3c7292c1e25145

Not run or not checked
----------------------

- No ECO stage ran: the flow ends at the detailed routes, with no repair of
  setup, hold, slew, capacitance or antennas after them.
- The congestion picture of this run was not drawn (``make signoff`` does
  not build it); the global-route figures equal those of run r34, whose map
  is ``congestion_r34.png``, but the two route files were not compared.
- The SRAMs are black boxes in LVS (the kit's layout), and their timing
  rests on the typical-only Liberty with the grade's derates.
