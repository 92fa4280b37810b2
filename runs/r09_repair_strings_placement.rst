Placement without strings of repair buffers
===========================================

Run r07 ended at -5.83 ns because setup repair had strung 44 ``rebuffer``
cells along one side branch and then left them in place. From commit
``ceb5b25`` on, the placement stage removes every string of four or more
such buffers after its second repair and repairs once more by sizing and
pin swaps alone, without new buffers. The clock stage does the same after
its setup repair. The RTL is that of run r07 (commit ``75dba23``), and
synthesis gave the same 105,012 cells.

.. code-block:: text

   Repair strings: 15 strings of four or more buffers, 146 buffers removed
   worst slack max -3.84
   tns max -8628.19
   Design area 3169962 um^2 52% utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack (ns)
     - Total negative slack (ns)
     - Codeword loop (ns)
   * - r07, strings left in
     - -5.83
     - -9,013
     - -3.60
   * - r09, strings removed
     - -3.84
     - -8,628
     - -3.55

The worst path is now a logic path again. It starts at lane 2's mode
register ``mpeg2_q``, runs through the coefficient decoder's MPEG-2 table
and its block-end outputs, and ends in the H.264 parser's ``call``
register, some 37 cells in all. Every one of the 4,000 worst endpoints
misses, between -3.0 and -3.84 ns, so the lane misses the cycle broadly and
not on a few paths. The largest groups are the bit window and the parser's
copy of it (192 bits each at -3.8 ns), the parser's ``late_field`` (93
bits), the neighbour unit's ``above_row`` (96 bits) and the record FIFO's
entries (288 bits at -3.5 ns).

Commit ``a2efeb0`` changed the scan order at the end of each clock domain
(the lockup latch after the ``stc_clk`` segment loaded the reset
synchronizer's first stage). The block was placed again with it and gave
the same slack to the picosecond. The electrical report lists 417
violations of slew, capacitance or fanout. Runs r10 and r11 build on this
placement.
