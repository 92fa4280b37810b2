Clock trees, global routing and a first detailed routing
========================================================

The placement of run r09 (commit ``a2efeb0``) was taken through the clock
stage and global routing on the flow of commit ``bc7adda``, and detailed
routing was started with eight threads (``FLOW_THREADS=8``). Detailed
routing did not converge and was stopped after 80 minutes, so this run has
no routed database, DRC count, GDS or sign-off.

.. code-block:: text

   flow: cts took 971 s
   clk at slow: register clock arrival 3.454 to 4.699 ns, mean 4.019 ns, spread 1.244 ns
   setup slow: worst -3.966 ns, total -9195.8 ns; hold fast: worst 0.046 ns, total 0.0 ns
   flow: global_route took 603 s
   met1           1035570        397258           38.36%             0 /  0 /  0
   Total          3829721       1085301           28.34%             0 /  0 /  0
   setup slow: worst -5.919 ns, total -14838.3 ns; hold fast: worst 0.027 ns, total 0.0 ns
   [INFO GRT-0012] Found 15 antenna violations.

Global routing ended without overflow and the congestion picture of the
README (``runs/congestion.png``) is this run's. The clock stage's own grade
check found 92 of 12,405 clock pins above the 0.35 ns clock transition
limit at ss, worst 0.50 ns, on five clock-gate copies of 16 to 19
registers that lie far apart and on two tap nets of the shared area. Antenna
repair left 15 nets that diodes could not mend.

.. list-table:: Detailed routing
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations
     - met1 shorts
     - met2 shorts
     - met3 shorts
   * - 0
     - 38.6
     - 245,682
     - 140,114
     - 30,668
     - 20,438
   * - 1
     - 36.0
     - 206,951
     - 138,861
     - 28,390
     - 8,740

Nearly all violations are shorts on met1 and met2, and the first repair
iteration cleared hardly any of the met1 shorts. The global router counts
80 % of the met1 and met2 tracks as free for signals (a reduction of 0.2),
while the lanes' logic stands in a band at the placement's target density
of 0.5, where the pins take much of met1. The congestion picture shows the
guides there at up to twice the tracks of a routing cell, although the
router reported no overflow, so it had planned more met1 and met2 wiring
in the band than the detailed router can lay. The next run reduces met1 to
0.45, met2 to 0.35 and met3 to 0.10 in the global router, which leaves the
signals more of met3 and met4 (28 % and 12 % used here), and is judged at
global routing first. The clock stage takes the gate copies down to 45 fF
of load and gives the tap trees enough levels for branches of 400 um.
