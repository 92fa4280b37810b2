Clock trees and global routing of the frozen RTL
================================================

The placement of run r12 was taken through the clock stage with ``make
global_route`` on commit ``ee3a0d7`` (six threads), whose clock stage holds
clock-gate copies to 45 fF and leaf buffers to 55 fF and names each tree net
apart from its buffer, and whose global routing reduces met1 to 0.45, met2
to 0.35 and met3 to 0.10.

.. code-block:: text

   flow: cts took 1061 s
   Clock tree clk: 1585 last-level cells (182 leaf buffers), 317 group drivers, 4 taps with 4 levels below them, a trunk of 4 levels
   clk at slow: register clock arrival 3.628 to 5.029 ns, mean 4.087 ns, spread 1.401 ns
   setup slow: worst -2.670 ns, total -4207.4 ns; hold fast: worst 0.040 ns, total 0.0 ns

The grade check (``make check-grade DB=build/vld/cts.odb``, slow corner)
finds 40 of 13,339 clock pins above the 0.35 ns clock transition limit,
worst 0.64 ns at a group buffer's input in the shared area, against 92 of
12,405 in run r11. The remaining ones lie on the tap branches of the shared
area, whose group drivers stand far apart. The ``clk`` arrivals spread by
1.40 ns at ss, which costs setup wherever a path launches late.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            689134        345510           50.14%             0 /  0 /  0
   met2            777684        361082           46.43%             0 /  0 /  0
   met3            802999        356930           44.45%             0 /  0 /  0
   met4            637603        157576           24.71%             0 /  0 /  0
   met5            268294         38512           14.35%             0 /  0 /  0
   Total          3175714       1259610           39.66%             0 /  0 /  0

With the reductions that run r11 called for, the spread placement routes
globally without overflow, where run r11's placement overflowed 11,948
times. Antenna repair then found 2,699 nets over the ratio. In the first
attempt, its incremental routes met the trunk nets' restored double-width
rule, disabled it on one trunk net after another (GRT-0273) and routed
again for over half an hour, so it was stopped. Commit ``1d062d8`` restores
the rule only after antenna repair, and the stage script of that commit was
then run directly on the same clock-tree database (``FLOW_THREADS=8``),
because the outline freeze of commit ``250378d`` changes the floorplan
script's text, which would have made ``make`` start again from the
floorplan, although the outline is the same.

The second attempt gave the same congestion report, and no trunk rule was
disabled. Antenna repair inserted 6,847 diodes at its first round and then
routed 39,898 nets again, incrementally, in 18 passes over 30 minutes
without finishing the round, and this run was stopped too. So run r13 has
no global-route database, no timing with global-route parasitics and no
antenna count after repair. The run before it needed 15 repairs on the
denser placement. The spread placement's nets are longer and run higher,
so many more of them break the ratio, and repairing them all at global
routing costs more than the detailed router's own repair after routing
(the routing stage already repairs antennas on the routed wires). The
next run repairs only the worst nets at global routing, or none, and is
judged there before detailed routing starts.
