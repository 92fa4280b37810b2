Clock tree balanced by delay
============================

Sign-off of run r19 failed the ``clocks`` group on the port registers and
on clock-pin slew at tt:

.. code-block:: text

   port_skew/func/ss_100C_1v60/clk | 1.6651 ns (at most 0.5), g_lane[1].stream_data[23]$_DFF_P_/CLK at 6.226, mean 4.561; 243 of 302 port registers over
   port_skew/func/tt_025C_1v80/clk | 0.89102 ns (at most 0.5), ... 128 of 302 port registers over
   port_skew/func/ff_n40C_1v95/clk | 0.57177 ns (at most 0.5), ... 80 of 302 port registers over
   slew/func/tt_025C_1v80 | 198.88 ps (at most 150), u_legality.enable_seen[1]$_DFF_PN0_/CLK; 475 of 11243 pins over

The clock stage builds every sink at the same number of cells from the
port, but not at the same delay. Of the 303 registers on port paths, 291
lie in the shared area, most of them the stream registers along the west
edge, far from the shared area's one tap at the centroid of its registers.
Their groups arrived at 4.8 to 5.1 ns at ss against a mean of 4.06 ns.

Changes
-------

Commit ``5eef058`` changes the clock stage in three ways:

- The shared area is split into parts of at most 1,200 um, each with its
  own tap (17 taps in all, and a trunk of six levels instead of four).
- After the tree is legalized, it is timed at ss, each tap is padded with
  delay cells up to the latest group of all regions, and the group drivers
  are padded up to that target in two rounds (the second corrects the
  first round's delay figures, which come from the Liberty tables).
- Leaf buffers are ``clkbuf_8`` at 55 fF and clock-gate clusters take at
  most 32 fF, to hold leaf slew to about 0.2 ns at ss. The tt slew was
  read in a scratch session with the typical Liberty, since the flow
  reads only ss and ff; tt runs at about 0.64 of ss there.

The port registers were found by a scratch script (registers in the fan-out
of the inputs and the fan-in of the outputs) that found 303 where sign-off
found 302 on r19. It is not sign-off's own measurement.

Results
-------

Each column is a full run of the clock stage on run r22's placed database
at four threads, with placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage without the balance (run r22)
     - Stage of ``5eef058``
   * - clk at ss, arrival (ns)
     - 3.513 to 5.137, mean 4.056, spread 1.624
     - 4.659 to 5.044, mean 4.873, spread 0.385
   * - clk at ff, arrival (ns)
     - 1.366 to 2.037, mean 1.582, spread 0.671
     - 1.802 to 1.962, mean 1.878, spread 0.160
   * - Worst port register from the mean at ss (ns)
     - +1.035 (273 over 0.35)
     - -0.146
   * - Worst port register from the mean at ff, ff derates (ns)
     - +0.442 (90 over 0.35)
     - -0.053
   * - Worst clk leaf slew at ss and tt (ns)
     - 0.267 and 0.171 (297 over 0.15 at tt)
     - 0.207 and 0.129
   * - ring_clk and stc_clk spread at ss (ns)
     - 0.040 and 0.278
     - 0.023 and 0.096
   * - Setup after the stage (ns)
     - worst -2.572, total -4,364
     - worst -2.856, total -5,313
   * - Design area (um2)
     - 3,272,435
     - 3,294,528

Shared-area splits compared in runs of the tree alone:

.. list-table::
   :header-rows: 1

   * - Shared area
     - Taps
     - Delay cells
     - Mean at ss (ns)
     - Spread at ss (ns)
   * - One tap
     - 4
     - 656
     - 5.11
     - 0.466
   * - Parts of 1,800 um
     - 11
     - 347
     - 4.91
     - 0.441
   * - Parts of 1,200 um
     - 17
     - 389
     - 4.90
     - 0.385

Costs and open points
---------------------

The tree gained 1,439 cells: 684 clock-gate copies, 307 trunk and tap
buffers, 57 group buffers and 391 delay cells. The mean insertion delay
rose by 0.82 ns at ss. Setup after the stage lost 0.28 ns, spread over all
three lanes. On the worst path the launch clock arrives at 5.269 ns and
the capture clock at 4.458 ns, with only 0.368 ns of common path credit, so
more of the tree now lies below the point where launch and capture part,
where the derates act on it. Padding only at the taps inside the lanes
might win part of this back, and small shared parts in the corners set
the trunk's depth; neither was tried.

All figures rest on placement estimates. On r19 extraction made the port
registers' distance about 1.6 times the estimate, which would put the
worst at about 0.23 ns, and the tt slew margin is thin (0.129 ns against
0.15 ns). The tree has not been routed, and clock power was not measured.
