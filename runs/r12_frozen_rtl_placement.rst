Placement of the frozen RTL at a density of 0.40
================================================

``make place`` was run on commit ``8720cb7``, whose RTL is that of commit
``eb8ed2e``: the parser's short-code decode (run r10), the neighbour rows
loaded from registered selects with every block's class formed ahead, the
record grant registered one cycle ahead with per-unit copies of the lane
enables and mode, and the picture count after a skipped slice. The RTL is
frozen at this commit. The flow spreads the cells to a target density of
0.40 instead of 0.5, because the placement of run r11 could not be routed.

Synthesis gave 105,952 cells (96,502 logic cells, 11,241 flops), and the
core is 3038.9 um by 2025.9 um at 48 %.

.. code-block:: text

   Repair strings: 15 strings of four or more buffers, 126 buffers removed
   worst slack max -2.22
   tns max -3935.91
   Design area 3204642 um^2 52% utilization.

.. list-table:: Placed timing of the RTL changes
   :header-rows: 1

   * - Placement
     - Density
     - Worst slack (ns)
     - Total negative slack (ns)
     - Codeword loop (ns)
   * - r09, RTL of ``75dba23``
     - 0.5
     - -3.84
     - -8,628
     - -3.55
   * - r10, parser decode
     - 0.5
     - -3.02
     - -6,754
     - -2.58
   * - trial, parser decode and record grant
     - 0.5
     - -2.74
     - -4,952
     - not read
   * - trial, with the neighbour rows too
     - 0.5
     - -2.22
     - -3,344
     - -2.11
   * - r12, frozen RTL
     - 0.40
     - -2.22
     - -3,936
     - -2.03

The two trials were placed from working trees of commit ``8cf4772`` with
four threads, before the record and neighbour changes were committed. The
lower density costs no worst slack and about 600 ns of total negative slack
here.

The record FIFO's entries, which stood at -2.9 ns, no longer appear among
the worst endpoints. The misses are still spread over the lane: of the
4,000 worst endpoints, 3,547 miss, between -1.9 and -2.22 ns. The worst
groups are the H.264 parser's picture-size registers (``sps_height_big``,
``sps_width_big``, ``sps_width_m1``, ``sps_height_map``) and ``state``, the
bit window and the parser's copy of it (192 bits each at -2.2 ns), the
window's input FIFO, and the neighbour unit's availability and load
selects. The worst window path starts at the parser's ``state``, runs
through its element-length select into the window's shift, and is made
long by the fan-out of the state decode as much as by its depth.
