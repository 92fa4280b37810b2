# Ellwangen-VLD

The Ellwangen-VLD is the stream conformance analyzer of a broadcast
monitoring chip. It parses three H.264 (CAVLC) or MPEG-2 video
elementary streams at once, one program per lane, down to the last
coefficient, and reports every rule that a stream breaks as an event word.
It is built on sky130 (`sky130_fd_sc_hd` and `sky130_sram_macros`) for a
long-life grade: 80 MHz at ss, 1.60 V, 100 C with a 6 % aging derate on top
of on-chip variation, tighter transition limits and double-width clock
trunks on met4 and met5.

![Final layout of run r38 with the cells colored by unit](runs/units_r38.png)

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, long-life grade | 80 MHz (12.5 ns), placed WNS no worse than -0.63 ns, no negative slack at sign-off | run r39 on the present RTL but the buffer model's mend of design review row 41: placed -2.68 ns (total -4,602 ns), not yet taken further. Run r38 on the RTL before the last round of mends: placed -3.12 ns, clock stage -3.692 ns, global routes -8.223 ns with 79 overflows, final database -9.068 ns (OpenROAD), sign-off -10.532 ns at ss with 5,879 of 25,748 endpoints missing and -0.295 ns at tt on one path; hold in func passes at every corner, scan_out[7] -0.011 ns at ff in shift. Release 1.0: sign-off -6.761 ns at ss; run r35: -6.544 ns | run r39 (`01f4f93`, `make place`); run r38 (`3e0c548`, detailed route at `c6b1dd1`), sign-off `slack`; release 1.0 (`448d3d7`); run r35 (`0ba652b`) |
| Lane throughput | at least 50 Mbit/s | 235.4 Mbit/s | bench run `workload`, `make function` on the RTL of `60cc2f3` |
| Event latency | at most 8 cycles from the decode of the macroblock's last codeword | 8 cycles from the word's acceptance, also for an H.264 macroblock that ends in a zero byte at the end of its word with the next word 51 cycles later (59 cycles before the fix of design review row 30); 8 cycles with the next word 400 cycles later in a one-off copy of the bench with its drain wait set to 400 cycles, run on the RTL of that fix and not repeated since | bench run `latency`, `make function` on the RTL of `60cc2f3`; the one-off copy is not committed |
| Cycles per 4x4 block | at most 2k+2 for k coefficients | asserted for every block of the decoder's unit bench, after a left-out block too | `make coef-bound` on `85d4d18` |
| Size | about 38,000 cells and eight SRAMs in the requirements; planned size corrected after trial synthesis to about 100,000 synthesized cells at 3 lanes with seven SRAMs, at most 200,000 | 109,384 synthesized cells (99,662 logic cells) at 3 lanes, seven SRAMs ; run r38: 110,024 synthesized cells (100,483 logic cells); run r39 on the present RTL but row 41's mend: 114,931 (104,807 logic cells) | release 1.0 (`448d3d7`), sign-off `size`; run r38 (`3e0c548`) and run r39 (`01f4f93`), `make synth` |
| Starting utilization and outline | 48 %, about 1.5:1 | 48.0 %, core 3039.22 um by 2026.40 um (1.50:1), frozen at RTL freeze; 48.76 % at the start of placement on the present RTL, back within the target after the H.264 parser's state register was kept out of FSM extraction | floorplan check on a global placement of `0c61b94` |
| Scan | eight chains balanced within one flop | 8 chains of 1,448 to 1,449 flops (11,585 in all), 2 lockup latches; the scan shift and four-state reset simulations of the final netlist pass | release 1.0, `tb/netlist/run.sh` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7 %), 18 of 20 in control (90 %); of the six survivors, four are caught by unit benches and two are proved equivalent | `make function` on the RTL of `60cc2f3` |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 97.2 % of lines, 93.5 % of branches | `make function` on the RTL of `60cc2f3` |
| Clock transitions | 0.35 ns on clock pins | run r38: 27 of 15,738 clock pins above 0.35 ns at ss, worst 0.440 ns at a clock-gate copy of lane 0's parser, none above at tt or ff. Run r35: none above at any corner, worst 0.344 ns at ss; release 1.0: 21 above at ss, worst 0.593 ns | run r38, run r35 and release 1.0, `flow/check_grade.tcl` |
| Port register skew and insertion delay | port registers within 0.5 ns of the clock's mean | run r38 at ss: clk insertion 4.781 to 5.863 ns (mean 5.160 ns), 89 port registers within 0.323 ns of the mean; ring_clk within 0.018 ns. Run r35: within 0.266 ns; release 1.0: within 0.375 ns | run r38, run r35 and release 1.0, `flow/check_grade.tcl` |
| Global routing | no overflow, setup no worse than -0.3 ns after repair | 38 overflows (met1 7, met2 10, met3 20, met4 1) and -5.672 ns, TNS -10,251 ns on the written guides after repair on the first routes; run r35: 185 overflows and -4.856 ns, TNS -8,977 ns ; run r38 on the mended RTL: 79 overflows and -8.223 ns, TNS -12,899 ns | release 1.0 and run r34 (same figures), `runs/congestion_r34.png`; run r35 (`0ba652b`), `runs/congestion_r35.png`; run r38 (`3e0c548`), `runs/congestion_r38.png` |
| Detailed routing, DRC, GDS | clean | run r38: no router violation after 28 passes (1 h 28 min at fourteen threads) with met5 closed to signals outside corridors round the clock trunks; DRC, LVS and routing pass; 285 nets break the antenna rule; the clock-layer check finds 8,333 trunk segments below met4 away from pins and 1 signal segment on met5, inside a trunk corridor. Run r35: no violation after 39 passes, 286 antenna nets, 6 signal segments on met5; release 1.0: two shorts, 50 signal segments on met5 | run r38 (`c6b1dd1`); run r35 (`0ba652b`); release 1.0 |
| Signals on met1 to met4 | no signal wire on met5 | not met. The chain's detailed route closes met5 to signals outside corridors round the clock trunks, and run r38's route left 1 signal segment on met5, inside a corridor. The trunk-first route (`make route-trunk-first`), which routes every signal with met4 as its top layer around the held trunks, has not reached a clean result: on r38's global routes it had 1,547 violations after pass 13 with the trunk guides lifted to met4 and met5 (trial r39a) and 1,581 after pass 11 without the lift (trial r39b), both stopped, where r38's route had 155 after pass 11; 1,373 of r39b's 1,660 violations after pass 10 involve a clock net, 1,621 of them on met1 | runs r39 and r38, `make check-clock-layers` (signal layers item) |
| Static IR drop and power | 3 % per rail | run r38: 0.36 % (6.51 mV) at tt with the grid fed over all its met5 pin shapes; 152.5 mW on the bench workload. Release 1.0: 0.36 %, 148.7 mW | run r38 and release 1.0, sign-off `power` and `ir` |
| CI | about 20 minutes | 1,502 s (25.0 minutes) on a clean clone of `07fafbb` with an empty home, the flow through global placement, unit benches four at a time and the function groups at eight cores | `.ci/run` |
| Sign-off | SIGNOFF PASS | not signed off. Run r38 on the present RTL: SIGNOFF OPEN, 26 groups pass (DRC, LVS and routing among them), slack, electrical and antenna open and listed in `signoff/pending`. Release 1.0: SIGNOFF FAIL (routing and LVS on two shorts); run r35: SIGNOFF OPEN | run r38 (`make signoff`); release 1.0; run r35 |

The design is not signed off, and the present RTL has not been laid out
beyond placement. A further round mends a cut NAL unit that named a later
element when the input paused behind a shown zero, parameter sets lost at a
switch of the standard, and a second `BUFFER_OVERFLOW` lost or falsely given
when `BUFFER_SIZE` is raised (design review rows 34, 36, 38 and 41), and a
timing round on the H.264 parser then placed at -2.68 ns (run r39, commit
`01f4f93`; -3.97 ns before it, run r35 -2.31 ns). A trunk-first detailed
route that keeps every signal below met5 (`make route-trunk-first`) did not
converge on r38's global routes (about 1,600 violations after eleven
passes, most of them met1 shorts against held clock nets), so the chain
keeps r38's route with met5 closed outside corridors round the trunks
(`runs/r39_trunk_first_route_and_mends.rst`).

Run r38 lays out the RTL before that round, after a round of mends of
faults at the ports (commit `3e0c548`, detailed route at `c6b1dd1`), and
its `make signoff` ends in SIGNOFF OPEN: 26 groups pass,
DRC, LVS and routing among them, and slack, electrical and antenna stand
in `signoff/pending` with their causes. Setup misses by 10.53 ns at ss
(5,879 of 25,748 endpoints) and by 0.29 ns at tt on the same path, from a
lane-enable register into lane 1's neighbour unit; hold in func passes at
every corner and in shift misses by 0.011 ns at ff on `scan_out[7]`;
7,602 pins break the transition limit at ss and 285 nets the antenna rule.
The run leaves out the ECO stage of runs r36 and r37 (`make eco` still
runs it), and its detailed route closes met5 to signals outside corridors
round the clock trunks, since its router takes one layer range for every
net: the route ended clean after 28 passes (1 h 28 min at fourteen
threads) with one signal segment on met5, inside a corridor. The SRAMs'
152 address and mask pins are listed for sign-off as macro pins, held to
the constraints' 0.75 ns there and to 0.2 ns by the flow's repair. Placed
at -3.12 ns, the block loses 5.1 ns more on the global routes, where nets
of the crowded central band go far round, and its own clock-layer and
grade checks fail (8,333 trunk segments below met4 away from pins; 27
clock pins above 0.35 ns at ss) (`runs/r38_rtl_round_and_met5.rst`).

Release 1.0 (commit `448d3d7`) was built
from a clean checkout with an empty build folder by `make signoff` in
3 h 48 min at twelve threads, and `signoff run --release` ends in SIGNOFF
FAIL: setup misses by 6.76 ns at ss, hold by 0.126 ns on one path of lane
1's parser into a scan input, 6,905 pins break the transition limit and
325 nets the antenna rule, and these stand in `signoff/pending` with their
causes. Routing and LVS fail on two shorts that detailed routing left: a
signal that leaves the crowded band under the `ps_seq` SRAM's pins on met5
across a supply strap (run r33 left one at the same spot), and a clock
trunk net whose tap buffer the clock stage placed across the event-queue
SRAM from its driver. The parsers' next-element format and the windows
already miss by about 2.9 ns at placement on their logic alone, and no
placement or floorplan change has recovered the 2 to 3 ns that the routes
add (runs r29 and r32).

Run r35 (commits `aaceae4` and `0ba652b`, from an empty build folder) puts
a fix at the cause of each short into the flow: the clock stage gives a
separate tap to the registers on each side of a macro, soft blockages keep
logic 10 um further from the SRAMs' read-port pins, and the detailed route
sees met5 obstructed over the SRAMs' pin edges. It also repairs hold on the
global routes to 0.10 ns. It placed at -2.31 ns, the clock stage read
-2.795 ns and the global routes -4.856 ns (total -8,977 ns, hold +0.130 ns
at ff), each better than release 1.0, but with 185 overflows instead of 38.
Its detailed route ended with no violation after 38 passes (2 h 18 min at
twelve threads), where release 1.0's left its two shorts after 60, and
OpenROAD's final timing reads -5.904 ns at ss and hold +0.117 ns at ff.
Its sign-off ends in SIGNOFF OPEN: 26 groups pass, DRC, LVS and routing
among them, and slack, electrical and antenna stay open. Setup reads
-6.544 ns at ss, hold in func passes at every corner, hold in shift misses
by 0.107 ns on the ring node's write data into a configuration register,
6,080 pins break the transition limit at ss and 286 nets the antenna rule.
Of the own checks, the grade check now passes (every clock pin at or below
0.35 ns, worst 0.344 ns) and the clock-layer check still fails
(`runs/r35_shorts_at_their_causes.rst`).

Placement now pads the cells of every tile over half full, and detailed
routing of release 1.0 took 1 h 31 min where run r33 took 2 h 55 min. The
global-route stage times itself on the guides that detailed routing follows
and repairs setup on the first routes (run r32), and it routes the repaired
design again in full (run r34).

Run r36 (commit `214bc23`) puts an ECO stage into the chain after the
first detailed route: it repairs slew, capacitance, setup and hold on the
extracted detailed routes, puts a diode at each pin over the antenna ratio,
gives the changed nets new guides (the others keep theirs) and routes the
block again in full, since the incremental route of run r34 did not
converge. On r35's routes the repair took OpenROAD's estimate from
-5.904 ns to -3.587 ns at ss and from 4,565 to 694 slew violators. The
second detailed route converged more slowly than r35's first, and had 115
violations left after 22 passes (r35: 6) when it was stopped
(`runs/r36_eco_stage.rst`).

Run r37 (commits `6a461a0` and `59c5aff`) adds hold repair in the shift
mode to the ECO stage, on the extracted routes, with 0.10 ns more margin on
paths between clocks, since sign-off reads r35's ring write data 0.053 ns
worse than OpenROAD on the same routes. It also keeps the stage's diodes
from the global routes off nets whose detailed routes it keeps (r36 put
2,682 there). The second detailed route kept pace with r36's pass for pass
all the same, with its last violations in lane 1's and lane 2's parsers,
the densest tiles of the die (65 to 68 % cell area, a quarter of it repair
buffers), where the first route also spent its last passes. Its sign-off
is still to come (`runs/r37_eco_shift_hold_and_diodes.rst`). The own
clock-layer check fails.

Six mutants of the draw survive the top-level bench although the sign-off
thresholds are met, four over all modules and two in the control logic.
Four of them (the neighbour unit's row compare, the time-base toggle
synchronizer, the front end's zero run and the buffer model's blind start)
are caught by the `coef_vld`, `stc_time`, `bs_frontend` and `buf_model`
unit benches, and the other two, the record pop without its valid term and
the run_before fit, are proved equivalent by `tb/formal/run.sh`.

Design review rows 35 and 37 are open faults kept as listed misses: CI runs
their tests and expects them to fail (`doc/verification.rst`). Row 39 is an
open fault that no bench checks yet, as are rows 40 and 42, and rows 18, 28 and 29 are also open.
The specification starts at `doc/spec.rst`.

The design is flat, so there is no separate timing run across levels: the
block's own timing is its whole timing.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, Python 3 and GNU make. The real-encoder streams in `tests/cases/real`
were made with Debian's `x264` and `ffmpeg` packages by
`model/encode_real.sh`; those two packages are needed only to make them again.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: the model's tests, every unit bench, the mutant proofs, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` and the floorplan check on the globally placed database (keep-outs judged on the cut rows, since cells are not yet legalized), each check's self-test on a damaged input |
| `make cases` | Writes the bench cases in `tests/cases` from the reference model |
| `make bench` | Runs the top-level testbench in Verilator |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make proofs` | The equivalence proofs of the mutants that no input can expose, in Yosys (`tb/formal/run.sh`) |
| `make synth`, `make floorplan`, `make place` | The flow's stages, each saved as a database under `build/vld` |
| `make picture`, `make routed-picture`, `make unit-picture` | The layout picture of the placed database, and of the final database (`runs/routed.png`), and the final database with its cells colored by unit and its macros labeled (`runs/units_release_1.0.png`, `runs/routed_release_1.0.png`) |
| `make scan-sim`, `make reset-sim` | The scan shift simulation and the four-state reset simulation of a netlist (`NETLIST`, the placed netlist by default), and their self-tests `scan-sim-selftest` and `reset-sim-selftest` |
| `make cts`, `make global_route`, `make route`, `make final` | The clock trees with hold repair in both modes, global routing with repair on its parasitics, antenna diodes and the congestion picture, detailed routing with met5 closed to signals outside corridors round the clock trunks, the antenna report (its repair rounds are left out since run r24 found that they open clock trunks) with the clock layer check, and fill with the final database, netlist, SPEF and GDS. `FLOW_THREADS` sets the thread count (6 unless you give another) |
| `make eco` | The ECO stage on the detailed routes, outside the chain to the final database: hold repair in the shift mode and then slew, capacitance, setup and hold repair in the functional mode on the extracted detailed routes, new guides and diodes for the changed nets, and a second full detailed route (`build/vld/eco_wires.odb`). At commit `4fc35f8` it was part of the chain, between detailed routing and the antenna report (runs r36 and r37) |
| `make signoff` | Rebuilds the block to GDS, runs `signoff run signoff/vld.toml --record` with every own check beside it (floorplan, clock layers, grade, the 2k+2 bound, scan shift of the placed and final netlists, four-state reset of the final netlist; their output in `build/vld/own_checks.log` follows the command's), and fails at the end if any failed; run as one command in run r26 |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan check on the placed database, keep-outs judged on rows and legalized cells |
| `make route-probe` | Routes a placed database globally on met1 to met4 without repair (ideal clocks) and reports overflow, route length against the half-perimeter, detoured nets and setup on the routes, to judge a placement idea (`PROBE_DB` names another database) |
| `make route-trunk-first` | A detailed route outside the chain to the final database (run r39): the clock trunks routed alone and held, then every other net routed with met4 as its top layer, into `build/vld/route_held.odb`. It has not reached a clean result |
| `make check-grade` | The grade's derates and transition limits as the timer applies them, in one session per corner, on the final database unless you name another (`DB=build/vld/cts.odb`), and its self-test `check-grade-selftest` on damaged constraints. The timer holds propagated clock pins to the data limit (it applies a clock's `-clock_path` limit only to ideal clock pins, whose check it skips), so the check reads the clock limit back from the timer's constraints and measures every clock pin's slew against 0.35 ns |
| `make views` | The hand-off views of the final database in `build/vld/views`, with a Liberty model for each corner of `VIEW_CORNERS` (all three unless you name fewer) |
| `make views-selftest`, `make release-record`, `make release-record-selftest` | The views check on damaged views; the release record, which compares ports of each Liberty model with the block's own timing and the abstract with the floorplan and lists the views' checksums, and its self-test on a swapped model and a widened abstract |

`build/` holds every result and is not committed. Make it a link to a
folder outside the checkout if you want to keep results between checkouts.

## Release

Release 1.0 is commit `448d3d7`, and it is **not signed off** (SIGNOFF FAIL,
with the open items above). It was cut from a fresh clone with an empty
build folder by `make signoff`, `make views` and
`signoff run signoff/vld.toml --release`; every view passed `make views`
and the release record (`make release-record`) matched the models' port
timing to the block's within 41 ps and the abstract to the floorplan.
`runs/release_1.0.rst` gives the stage times, the verdicts, the own checks
and the views' checksums. No view is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench, unit benches under `tb/unit/`, the netlist simulations under `tb/netlist/`, the mutant proofs under `tb/formal/` and SRAM models |
| `model/` | The Python reference model and stream generators |
| `tests/cases/` | Bench cases written by the model |
| `constraints/` | SDC for the `func` and `shift` modes and the grade script |
| `flow/` | The Tcl flow, stage by stage |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | The specification (`doc/spec.rst`) and its chapters |
| `runs/` | Run records, report excerpts and layout pictures |
