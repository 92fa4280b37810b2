Trials on the clk spread and the H.264 parser
=============================================

Two trials aimed at the misses that run r13 left after the clock stage
and run r12 left at placement. Neither is in the design.

Taps for parts of wide regions
------------------------------

In run r13 the shared area's tap arrived 0.22 ns after the mean of the
lanes' taps, and its latest registers 1.0 ns after the earliest lane
register (``clk`` at ss, 3.63 to 5.03 ns). The clock stage was changed to
halve a region's group drivers until their span was below 1,200 um, each
part with a tap of its own, and run directly on run r12's placement from a
copy of the checkout of commit ``0fdf186`` with four threads.

.. list-table:: Clock stage, ``clk`` at ss
   :header-rows: 1

   * - Tree
     - Taps
     - Trunk levels
     - Trunk nets
     - Arrival spread (ns)
     - Setup worst (ns)
     - Setup total (ns)
     - Hold at ff (ns)
   * - r13, one tap a region
     - 4
     - 4
     - 457
     - 1.40
     - -2.67
     - -4,207
     - +0.040
   * - trial, regions halved to 1,200 um
     - 33
     - 6
     - 630
     - 0.98
     - -2.65
     - -4,740
     - +0.044

The spread fell by 0.42 ns, but the lanes were split as well as the shared
area, and the worst slack stayed where it was while the total got worse.
The spread is not what limits the worst paths, which start and end in one
lane. A limit that splits only the shared area is the next step.

Registered decodes in the H.264 parser
--------------------------------------

The parser's state was copied into two registers that drive the element
format and the acceptance, the ``te()`` case was registered for each list,
and the picture-size and first-macroblock compares were moved one cycle
after their codeword. The bench passed all twelve runs with
``event_latency_cycles`` 8 and ``lane_mbps`` 235.4, and the parser's and
decoder's unit benches passed. The mutant and coverage runs were not made.
A working tree of commit ``0fdf186`` was placed with ``make place`` and
three threads, and the unchanged RTL placed the same way gave run r12's
figures exactly.

.. list-table:: Placement
   :header-rows: 1

   * - RTL
     - Worst slack (ns)
     - TNS (ns)
     - Codeword loop (ns)
     - Cells
   * - frozen, ``eb8ed2e``
     - -2.22
     - -3,936
     - -2.03
     - 105,952
   * - parser trial
     - -2.32
     - -3,928
     - -2.15
     - 106,407

The compares left the worst list: ``sps_height_big`` went from -2.22 ns
to +4.97 ns, ``first_mb`` from -2.16 ns to +0.18 ns. The rest of the lane
did not move, and the bit window, its input FIFO, the neighbour unit's
selects and the state copies now lead at -2.2 to -2.3 ns. The new worst
path runs from the parser's window copy through the MPEG-2 address decode
and the element length into the window shift, which alone takes 3.7 ns
between the length select and the window's flops. Since the worst slack
did not improve, the RTL stays frozen. The window shift is the next
target, because every codeword passes through it.
