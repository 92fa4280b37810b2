Window refill and flush inside the shift
========================================

The codeword loop ends in the bit window, whose register and the parser's
copy of it (64 bits a lane each) missed by 2.2 ns in run r12. Two gates
stood on the loop there: the refill (``window_q | (fill_vector >>
count_q)``) was mapped as multiplexer chains ahead of the shift, and a
clear or skip multiplexer came after it. The refill now has its own module
(``bs_window_fill``), which forms byte and bit selects from the registered
count and merges in two AND-OR stages. A clear or a skip now drops every
coarse select of the shift, so the window empties without a multiplexer
behind it. Both controls come from registered state and reach the selects
well before the length does.

This is the first RTL change since the freeze at ``eb8ed2e``, and its
reason is the placed timing of run r12. A SAT miter of the old and the new
window datapath, for every register and input value (counts of 65 to 127
included), was proved equal with Yosys, and failed on a broken copy of the
refill. The miter script is not part of the repository. The bench passed
all twelve runs (``lane_mbps`` 235.4, ``event_latency_cycles`` 8), and so
did the unit benches of the front end, both parsers, the coefficient
decoder and the lane.

The design was placed from a working tree of commit ``78b7b31``, whose
change was then committed as ``fab2955``, with two
threads by ``make place``. One comment of ``bs_window.sv`` was reworded
afterwards.

.. code-block:: text

   Repair strings: 14 strings of four or more buffers, 103 buffers removed
   worst slack max -2.14
   tns max -3124.36
   Design area 3211020 um^2 52% utilization.

.. list-table:: Placement of the window change
   :header-rows: 1

   * - Figure
     - r12, frozen RTL
     - r18
   * - Worst slack (ns)
     - -2.22
     - -2.14
   * - Total negative slack (ns)
     - -3,936
     - -3,124
   * - Missing endpoints of the worst 4,000
     - 3,547
     - 3,366
   * - Window register, worst (ns)
     - -2.19
     - -2.09
   * - Parser's window copy, worst (ns)
     - -2.20
     - -2.10
   * - Window input FIFO, worst (ns)
     - -2.12
     - -1.88
   * - Cells (logic, flops)
     - 105,952 (96,502, 11,241)
     - 106,178 (96,802, 11,241)

The window gained only 0.1 ns, because the decoders' side of the same path
was placed 0.4 ns slower than in run r12, and a rebuffer appeared between
the shift's two stages. The worst group is now the H.264 parser's
``state`` (-2.14 ns), followed by the window and the neighbour unit's
selects. A first version that gave every byte group of the shift its own
select decoder placed at -2.92 ns, because ABC mapped the shift as six
levels, and it was dropped. The flow's ABC target of 12.5 ns lets each
small module's logic be remapped for area, so a delay target for the
loop's modules is the next thing to try.

Run r20 showed that this last reading was wrong: with a script of its own,
Yosys passes ``-D`` to ABC not at all, and each module is mapped for area
only up to its own worst path. Mapping the loop's modules without area
recovery placed 0.8 to 1.55 ns worse.
