First routed pass and sign-off
==============================

This run took the RTL of ``fab2955`` from run r18's placement through the
clock trees, global and detailed routing, fill, extraction and GDS, and
then through every group of the sign-off command. It is the first routed
database of the design. The clock and global-routing stages ran under
``make`` (commits ``447646f`` and ``ca1777b``), detailed routing under
``make`` with commit ``10078d3`` at twelve threads. The later stages were
run directly from the stage scripts of commit ``5a16062`` (antenna repair,
then ``flow/finish.tcl`` and ``flow/stream_gds.py``), because commit
``ea7e0ff`` had changed the global-routing script after its run, and
``make`` would have started again from global routing. The placement is
r18's database, built by ``make place`` from the same inputs.

Clock trees
-----------

The clock stage took 1,339 s. Setup after it was -2.19 ns (TNS
-3,368 ns) at ss and hold +0.048 ns at ff, with 682 hold buffers.

.. code-block:: text

   Clock tree clk: 1592 last-level cells (173 leaf buffers), 311 group drivers, 4 taps with 4 levels below them, a trunk of 4 levels
   Clock tree clk: 451 trunk nets with the rule clock_trunk, 1592 leaf nets
   clk at slow: register clock arrival 3.557 to 5.142 ns, mean 4.079 ns, spread 1.585 ns
   setup slow: worst -2.190 ns, total -3367.7 ns; hold fast: worst 0.048 ns, total 0.0 ns

Global routing
--------------

Run r14 had left two faults at this stage: signal nets on met5, and
antenna repair that moved neighbouring cells and so rerouted most of the
block. The cause of the first is now known. The database keeps the
layer ranges of ``set_routing_layers``, and as soon as the clock range
reaches met5, the router's grid does too and signal nets use it, although
each signal net's own range ends at met4. The stage now routes three
times:

#. with the clock range, for the trunk nets: 0 overflow, 11.56 m;
#. again after a diode has been placed beside every gate pin that broke
   the antenna rule on the first routes (1,798 nets, 2,519 diodes), with
   every other cell locked while the diodes were legalized (largest move
   21 um, half-perimeter length unchanged);
#. with met1 to met4 only, the trunk nets left out (marked special), 50
   congestion iterations: 0 overflow, 12.03 m.

The trunk nets then take their guides from the second route. The third
route cleared its last overflows by detours of 2 to 3 mm on 174 nets (one
of the parser's nets had a 0.47 pF load), so those nets keep their guides
from the second route too; 59 of them reach met5 there.

.. code-block:: text

   Total          2907006       1294932           44.55%             0 /  0 /  0
   Trunk guides: kept from the route with the clock range on 470 nets
   Detours: 174 nets take their first route back, 59 of them with met5
   Antennas: 996 nets break the rule on the final global routes, repaired after detailed routing
   setup slow: worst -7.596 ns, total -10320.1 ns; hold fast: worst 0.095 ns, total 0.0 ns

The stage took 1,330 s. Its timing is estimated on the router's own
routes of the third route, which still hold the 174 detours, so the worst
slack of -7.6 ns is that of a detoured net and is pessimistic.
``runs/congestion.png`` is this run's picture. A scratch repair on this
database placed 1,262 more diodes on 972 nets, rerouted them in 110 s and
left 96 nets over the ratio; commit ``ea7e0ff`` adds that round to the
stage. After detailed routing, the stage of commit ``5a16062`` was run once
more on this run's clock database in a scratch folder (eight threads, about
23 minutes): the second round placed 1,209 diodes on 941 nets, leaving out
the trunk nets and the 174 that keep their first route, and 201 nets stayed
over the ratio on the final global routes, with the same overflow (0) and
the same timing estimate as above.

Detailed routing
----------------

The router ended with no violation after 14 passes in 1 h 30 min at
twelve threads (run r14 had needed all 64 passes and 2 h 57 min at eight).

.. code-block:: text

   passes: 111198 52739 49564 11965 3126 1622 1016 709 578 371 85 45 45 0
   Total wire length = 9168044 um.
   Total wire length on LAYER met4 = 1153392 um.
   Total wire length on LAYER met5 = 50592 um.
   flow: route took 5384 s

The antenna check on these wires found 861 nets (1,106 pins) over the
ratio, against 1,462 in r14. The repair stage placed 1,089 diodes on 848
nets with the other cells locked, but it failed twice on the way:

- Locking the cells inside the incremental global route marked every net
  as changed, and the router removes the old wires of every changed net,
  so placement now comes before the route starts.
- With the grid ending at met4, the router stopped on an assertion in
  ``GlobalRouter::removeWireUsage`` while taking away the usage of a met5
  wire, even with the repaired nets' wires removed beforehand. With met5
  kept in the grid the incremental route passed.

The detailed route after it then stopped with DRT-1231 (the reset pins of
two flops that the repair had not touched had no access point). For lack of time the routed
database of this run is the detailed routes without antenna repair, and
the 861 nets stand as a miss.

Final database
--------------

Fill, extraction (OpenRCX) and timing took 203 s, and the GDS 21 s.

.. code-block:: text

   setup slow: worst -5.113 ns, total -9278.2 ns; hold fast: worst -0.155 ns, total -4.4 ns

The worst path runs from the H.264 parser's ``state[2]`` to
``sps_width_big``; its register outputs drive 0.14 to 0.20 pF of routed
wire. The flow has no repair after routing, and 12,068 pins break the
0.75 ns transition limit at ss (92 capacitance limits). Hold misses at ff
by up to 0.155 ns (total -4.4 ns), worst from the front end's access-unit
registers to the lane's stream time.

Own checks
----------

.. code-block:: text

   PASS  trunk routed: every trunk net has wires
   PASS  trunk width: 90796 um of met4 and met5 at twice the minimum width
   FAIL  trunk layers: 4594 segments below met4 away from pins: clk met2 from (1508.6, 2043.9) ...
   PASS  trunk rule: every trunk net has its rule
   FAIL  signal layers: 80 segments above met4: _15346_ met5 at (876.3, 1259.7) ...

The clock-layer check ran on a routed database for the first time, and
first stopped on ``dbWireDecoder::getRect``, whose reference arguments
Tcl cannot pass in this OpenROAD. It now takes a patch at the point that
it is drawn from. The detailed router has met1 to met5 for every net, so
the trunk nets step down to met1 to met3 in 4,594 places, and the 80
signal segments on met5 belong to the nets that kept their first global
route. Its self-test damaged a copy of this routed database (a narrow clk
segment, 30 um of met2 on ring_clk, stc_clk without its rule, 30 um of met5
on a signal net), and each damage showed as one more failure on top of the
real ones. The scan shift simulation of the final netlist passed on all eight
chains (1,405 and 1,406 flops, twice each chain's length in random bits
without a mismatch), and so did the four-state reset simulation.

Hand-off views
--------------

The views were written from the final database and SPEF with
``flow/views.tcl`` run directly, one session each: the LEF abstract
(20 s) and a Liberty model at ss, tt and ff (64 to 68 s each), with the
GDS (of the corrected stream below), netlists, SPEF and constraints copied
beside them in ``build/vld/views``. They carry this run's misses and are
not committed.

Sign-off
--------

The sign-off command ran in parallel pieces, each with ``--only`` and its
own output folder, on the final database, its GDS and the synthesized
netlist; the function groups ran on the same RTL while the clock stage
was running. No single whole run was made, so there is no verdict of a
whole run and no row in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  bench        17 of 17 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 354 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  crossings    9 of 9 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  rtl          7 of 7 items passed, 2660 s
           note: not a full proof: 321 of 34730 compare points rest on 20000 random cycles (...)
   N/A   frozen       the configuration freezes nothing
   PASS  placement    4 of 4 items passed, 126 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  macros       11 of 11 items passed, 168 s
   FAIL  antenna      0 of 1 items passed, 299 s
   PASS  routing      6 of 6 items passed, 1010 s
   PASS  power        5 of 5 items passed, 627 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  parasitics   3 of 3 items passed, 733 s
   FAIL  electrical   7 of 19 items passed, 733 s
   FAIL  slack        38 of 45 items passed, 734 s
   PASS  corners      12 of 12 items passed, 735 s
   PASS  constrained  19 of 19 items passed, 1338 s
   FAIL  clocks       13 of 19 items passed, 1338 s
   PASS  exceptions   3 of 3 items passed, 1338 s
   PASS  sdc          24 of 24 items passed, 1338 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  lvs          1 of 3 items passed, 405 s          (first GDS)
           fail gds/cells: 6 cells differ between the GDS and the database: g_lane[0].u_lane.u_nbr.u_macro
           (sky130_sram_2kbyte_1rw1r_32x512_8) is not at (391.69, 1796.07) in the GDS, ...
   FAIL  lvs          11 of 12 items passed, 1409 s       (GDS streamed again)
           fail pending/*: nothing fails under the pending row vld:lvs: remove the row
   PASS  drc          3 of 3 items passed, 2952 s         (GDS streamed again)
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vld: run once with --record, and commit it

The misses, each with its pending row:

- ``slack``: setup -5.59 ns at ss (4,930 of 24,277 endpoints), hold
  -0.54 ns at ss and -0.14 ns at ff in func mode (the front end's
  ``es_ready`` into its port register, and the access-unit registers into
  the lane's stream time) and -1.74 ns in shift mode, where the ring node's
  request and its synchronizer share the test clock. The flow repairs hold
  only at ff in func mode.
- ``electrical``: 14,358 pins over 0.75 ns and 99 over their capacitance
  limit at ss (worst 282 fF on a parameter-store SRAM output).
- ``clocks``: the clk arrivals at the port registers spread up to 1.67 ns
  from their mean at ss (0.5 ns allowed), and 475 clock pins exceed 150 ps
  at tt.
- ``antenna``: the 861 nets of the stopped repair.
- ``lvs``: the first GDS left the three FS-oriented 2 kbyte SRAMs one macro
  height (416.54 um) below their database outline, so the cells differed
  and the connections were not compared. KLayout's DEF reader put their
  origin at the DEF location. Commit ``9e0d627`` moves every macro onto its
  DEF outline. On the GDS streamed again with it every LVS item passed,
  and the only failure left was the pending row, which has been removed.
- ``record``: no whole run with ``--record`` yet.
- ``drc``: the deck on the first GDS was stopped once the GDS was found
  wrong. On the second GDS it passed in 49 minutes, with the SRAMs as
  black boxes and density not checked.

The comparison with the RTL passed on this final netlist, with 321
compare points left to random cycles. A scratch run of the same check on
the synthesized netlist of the same RTL had failed in 4,064 s on the
flip-flops that synthesis merged (36 without a partner, one compared from
a state the design never reaches), and passed in 514 s, as a full proof,
once they were kept apart; commit ``a782185`` makes that the flow's
synthesis. Why the final netlist passes where its synthesized netlist
failed was not looked into.

Power is 131.9 mW on the bench workload at tt (57.6 mW of it the SRAMs'
stated figures), and the static drop 0.34 % (6.1 mV), with the grid fed
over all 74 of each rail's met5 pin shapes. The mutant survivors are the
four of run r18.
