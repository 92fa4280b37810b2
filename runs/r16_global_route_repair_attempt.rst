Timing repair with global-route parasitics
==========================================

Run r14's global routes gave setup -5.03 ns at ss, against -2.67 ns after
the clock stage, and 1,976 slew and 30 capacitance violations, because many
nets detour around the crowded middle of the band. This attempt repaired
them at global routing, with the routes' own parasitics, before detailed
routing. The global routing script of commit ``0fdf186`` was extended by
``repair_design``, setup repair of the worst endpoints and hold repair at
ff, followed by legalization and a new route. It ran directly on run r13's
clock-tree database from a copy of the checkout with four threads. The
script was not committed.

.. code-block:: text

   setup slow: worst -5.034 ns, total -9687.0 ns; hold fast: worst -0.015 ns
   [INFO RSZ-0034] Found 1976 slew violations.
   [INFO RSZ-0038] Inserted 618 buffers in 1922 nets.
   final | 1 | 518 | 14 | 0 | 71 | +0.1% | -3.745 | -2790.8 | -7469.5 | 4737
   [INFO RSZ-0032] Inserted 55 hold buffers.

Repair took setup from -5.03 ns to -3.75 ns and fixed hold. The routes of
the changed and moved nets could not be brought back, though:

- With ``global_route -start_incremental`` before the repair and
  ``-end_incremental`` after legalization, the incremental route ran for
  over 25 minutes without output and was stopped.
- A whole new route of the repaired design (eight minutes) overflowed 8,511
  times with 11.98 m of routes, where the first route of the same placement
  had none. The placement sits at the edge of what global routing can fit
  with the reductions that detailed routing needs.

So the repair at global routing is not in the flow. The slack that it
recovers is the largest step seen after placement, and it needs a placement
with spare routing room first (run r15 shows that a lower density alone
does not give it).
