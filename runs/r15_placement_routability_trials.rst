Placement trials for timing and routability
===========================================

Run r14's global routes came out 1.6 times the placed half-perimeter
length (11.7 m against 7.2 m), and setup fell from -2.67 ns after the clock
stage to -5.03 ns with global-route parasitics. The routes detour around
the crowded middle of the band (``runs/congestion.png``). Four changes of
global placement were tried on the frozen RTL to shorten the paths or the
detours. Each trial was placed from a copy of the checkout of commit
``0fdf186`` with the power-grid database of run r12 and four threads, by
running ``flow/global_place.tcl`` and ``flow/place.tcl`` directly. Each
placement was then routed globally, with ideal clocks and the reductions of
``flow/global_route.tcl``, by a scratch script outside the repository that
reports the total route length, the overflow and the worst slack with
global-route parasitics.

.. list-table:: Placement trials on the frozen RTL
   :header-rows: 1

   * - Trial
     - Placed worst slack (ns)
     - Placed TNS (ns)
     - Half-perimeter length (m)
     - Global routes (m)
     - Overflow
     - Worst slack, global routes (ns)
   * - r12, density 0.40
     - -2.22
     - -3,936
     - 6.93
     - 11.20
     - 0
     - -5.47
   * - synthesis buffers removed
     - -4.10
     - -7,581
     - not read
     - not routed
     - not routed
     - not routed
   * - density 0.33
     - -3.31
     - -6,518
     - 7.77
     - 12.34
     - 7,906
     - not reached
   * - density 0.33, routability-driven
     - -3.12
     - -7,183
     - 8.18
     - 13.01
     - 7,527
     - not reached
   * - density 0.40, timing-driven
     - stopped
     - stopped
     - stopped
     - stopped
     - stopped
     - stopped

Removing the 9,413 buffers of synthesis (``remove_buffers`` before scan
replacement) left repair to buffer every net, and placed slack fell by
1.9 ns, so the synthesis buffers stay. A lower density lengthened the nets
by 12 % and made global routing overflow, because the spread cells fill the
edges of the band beside the macros, where fewer tracks pass. The
routability-driven mode spread them further. Timing-driven placement
rebuffers the whole netlist at each of its two timing passes. At four
threads the first pass repaired about 9,600 pins in ten minutes of its
96,751, in both its kept and its virtual mode, so both attempts were
stopped after 40 and 25 minutes.

Density 0.40 stays. The gap between the placed estimate and the global
routes (-2.22 ns against -5.47 ns) is now repaired at global routing, with
the routes' own parasitics, before detailed routing (run r14's record).
