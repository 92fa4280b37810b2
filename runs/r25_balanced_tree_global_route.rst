Global routing with the balanced tree
=====================================

This run took run r22's placed database through the clock stage and the
global-route stage of commit ``5eef058`` with ``make global_route`` at
eight threads. It stopped there by plan, since detailed routing did not fit
in the time left.

The clock stage repeated run r23's figures exactly (setup -2.856 ns, total
-5,313.2 ns, hold +0.103 ns at ff, clk spread 0.385 ns at ss). The
shift-mode step moved hold from -0.836 to +0.059 ns. The global-route
stage took 2,883 s.

.. list-table:: Global routing
   :header-rows: 1

   * - Figure
     - r19
     - r22
     - r25
   * - Overflow, first route
     - 0
     - 0
     - 0
   * - Repair on the first route
     - none
     - 1,229 buffers, 5,918 resized, 19 hold buffers
     - 1,229 buffers, 6,018 resized, 51 hold buffers
   * - Overflow, route for the trunk guides
     - 0
     - 7,105
     - 0
   * - Overflow, route below met5
     - 0
     - 139
     - 140 (met2 55, met3 52, met4 17, met1 16)
   * - Detours taken back, kept
     - 174, none kept
     - 222, none kept
     - 140, 87 kept because their first route reaches met5
   * - Second diode round
     - not run
     - 1,205 diodes on 945 nets, stopped
     - 1,281 diodes on 992 nets
   * - Nets over the antenna ratio at the end
     - 996
     - not reached
     - 181
   * - Pins over a slew or capacitance limit at ss
     - 10,936
     - not reached
     - 3,230
   * - Setup at ss, worst and total (ns)
     - -7.60, pessimistic
     - not reached
     - -6.513, -12,958
   * - Hold at ff, worst (ns)
     - not recorded
     - not reached
     - -0.061

``runs/congestion_r25.png`` is this run's picture. The central band of
logic between the SRAM rows is the busiest, up to 147 % on its worst
routing cells, while the corners east of the parameter-store SRAMs carry
only the long wires that pass through them.

The repair on the first route's parasitics cut the slew and capacitance
misses at the end of the stage to a third of r19's, but the routes that
follow it differ: the nets sent round to clear the last overflows, the 87
detours kept to stay off met5, and the diodes add load after the repair.
The worst miss, 5.03 ns on a pin of the H.264 parser beside a diode, is
on such a net. The worst setup path now starts at the core reset
synchronizer's release stage. The 140 overflows below met5 and the kept
detours were not cleared, and detailed routing was not run.
