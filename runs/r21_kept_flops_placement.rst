Placement with equal flip-flops kept apart
==========================================

Commit ``a782185`` keeps equal flip-flops apart in synthesis, so that the
sign-off comparison with the RTL finds a partner for every register. The
netlist gains 39 flops (11,280 against 11,241) and 19 cells in all
(106,197, of which 96,863 logic). A clean clone of that commit ran ``make
ci-flow ci-flow-selftest ci-early check-floorplan check-floorplan-selftest``
at three threads, and every check passed: 48.08 % starting utilization,
eight scan chains of 1,410 flops, pins, keep-outs and macro orientation as
planned.

.. code-block:: text

   worst slack max -2.55
   tns max -4190.24
   Design area 3210891 um^2 52% utilization.

Placed timing moved from -2.14 ns (run r18) to -2.55 ns and TNS from
-3,124 ns to -4,190 ns, although only the 39 flops changed. Run r20 saw the
same sensitivity of this placement to small netlist changes. The paths
were not read further, and nothing past placement was run on this netlist.
