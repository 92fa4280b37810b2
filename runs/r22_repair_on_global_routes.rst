Repair on the global routes
===========================

Run r19 reached the GDS with 12,161 pins over the 0.75 ns transition limit
and hold misses at ss and in the shift mode, because the flow repaired only
on estimated wires and only at ff in the functional mode. This run rebuilt
the block with ``make global_route`` from the hold repair and the
global-route repair that commit ``5eef058`` holds, before that commit's
clock balance and bounded incremental routes, at eight threads. It was
stopped in global routing, so it has no routed database.

Synthesis, placement and clock trees
------------------------------------

Synthesis gave the netlist of run r21 (106,197 cells, 11,280 flops), and
placement repeated r21's figures exactly:

.. code-block:: text

   worst slack max -2.55
   tns max -4190.23

The clock stage now repairs hold once with each grade role, so that the
aging derate on the slow corner's late clock paths is seen (in r19 it made
hold worse at ss than at ff). A new step, ``cts_shift.tcl``, repairs hold
again with the shift mode's constraints, where the three clocks are timed
against each other.

.. list-table:: Hold repair in the clock stage
   :header-rows: 1

   * - Step
     - Endpoints missing
     - Hold buffers
   * - Functional mode, fast role
     - 603
     - 719
   * - Functional mode, slow role
     - 267
     - 259
   * - Shift mode, fast role
     - 373
     - 152
   * - Shift mode, slow role
     - 111
     - 38

.. code-block:: text

   setup slow: worst -2.572 ns, total -4364.2 ns; hold fast: worst 0.081 ns, total 0.0 ns
   shift, before: setup slow: worst 8.572 ns, total 0.0 ns; hold fast: worst -0.556 ns, total -69.8 ns
   shift, after:  setup slow: worst 8.577 ns, total 0.0 ns; hold fast: worst 0.083 ns, total 0.0 ns
   clk at slow: register clock arrival 3.513 to 5.137 ns, mean 4.056 ns, spread 1.624 ns

The clock stage took 1,463 s and the shift-mode step 122 s.

Repair on the global routes
---------------------------

The global-route stage now repairs slew, capacitance and hold on the
parasitics of its first route (0 overflow). Two ways failed first:

- ``repair_design`` on the router's own estimate routed again after every
  buffer (``updateDirtyRoutes`` under ``ensureWireParasitic``) and had
  not finished its first pass after 35 minutes, in a scratch run on r19's
  clock database and again in this run.
- The estimate written with ``estimate_parasitics -spef_file`` and read
  back kept the global-route source, so the repair still routed after every
  buffer. ``estimate_parasitics -spef_file`` writes one file per corner
  (``_slow`` and ``_fast``), which the first version did not read.

Read back over the placement estimate, the repair took 54 s in a scratch
session and here:

.. code-block:: text

   [INFO RSZ-0034] Found 6951 slew violations.
   [INFO RSZ-0036] Found 59 capacitance violations.
   [INFO RSZ-0039] Resized 5918 instances.
   [INFO RSZ-0038] Inserted 1229 buffers in 2261 nets.
   [INFO RSZ-0032] Inserted 19 hold buffers.

5,957 pins broke a limit before the repair. The scratch session counted
446 after it, with the placement estimate on the nets that it changed.

Congestion after the repair
---------------------------

The repair cells and the first round of diodes (2,283 diodes on 1,738
nets) filled the routes:

.. list-table:: Overflow by route
   :header-rows: 1

   * - Route
     - r19
     - r22
   * - First, with the clock range
     - 0
     - 0
   * - Again after the repair and diodes (only the trunk guides are kept)
     - 0
     - 7,105 (met1 3,567, met3 3,469)
   * - Signals below met5, 50 passes
     - 0
     - 139 (met2 59, met3 53, met1 15, met4 12)

The second route first stopped the stage with GRT-0116, so it now may end
congested. 222 nets took back their earlier route after a detour, and
none of those reached met5. The second diode round then placed 1,205
diodes on 945 nets, and its incremental route, with the default of 50
congestion passes on a map that kept 139 overflows, had not ended after
45 minutes. The run was stopped there. Commit ``5eef058`` bounds every
incremental route to 10 passes and lets it end congested.

Not run
-------

Detailed routing, antenna repair, the final database and sign-off were not
reached. Whether the 139 overflows of the route below met5 clear in
detailed routing is not known.
