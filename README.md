# Ellwangen-VLD

The Ellwangen-VLD is the stream conformance analyzer of a broadcast
monitoring chip. It parses three H.264 (CAVLC) or MPEG-2 video
elementary streams at once, one program per lane, down to the last
coefficient, and reports every rule that a stream breaks as an event word.
It is built on sky130 (`sky130_fd_sc_hd` and `sky130_sram_macros`) for a
long-life grade: 80 MHz at ss, 1.60 V, 100 C with a 6 % aging derate on top
of on-chip variation, tighter transition limits and double-width clock
trunks on met4 and met5.

![Final layout of run r41 with the cells colored by unit](runs/units_r41.png)

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, long-life grade | 80 MHz (12.5 ns), placed WNS no worse than -0.63 ns, no negative slack at sign-off | not met. Run r41 on the present RTL (`536c0a5`, the parser timing round): placed -2.20 ns (total -3,740 ns), clock stage -3.347 ns, global routes -5.509 ns, final database -6.768 ns (OpenROAD), sign-off -7.978 ns at ss with 6,163 of 26,222 endpoints missing, setup passes at tt; hold passes at every corner in both modes. Run r40 (`60cc2f3`): placed -3.38 ns, sign-off -9.013 ns; run r35: placed -2.31 ns, sign-off -6.544 ns | run r41 (`make signoff` at twelve threads), sign-off `slack`; run r40 (`60cc2f3`); run r35 (`0ba652b`) |
| Lane throughput | at least 50 Mbit/s | 235.4 Mbit/s | bench run `workload`, `make function` on the RTL of `536c0a5` and of `60cc2f3` |
| Event latency | at most 8 cycles from the decode of the macroblock's last codeword | 8 cycles from the word's acceptance, also for an H.264 macroblock that ends in a zero byte at the end of its word with the next word 51 cycles later (59 cycles before the fix of design review row 30); 8 cycles with the next word 400 cycles later in a one-off copy of the bench with its drain wait set to 400 cycles, run on the RTL of that fix and not repeated since | bench run `latency`, `make function` on the RTL of `60cc2f3`; the one-off copy is not committed |
| Cycles per 4x4 block | at most 2k+2 for k coefficients | asserted for every block of the decoder's unit bench, after a left-out block too | `make coef-bound` on `85d4d18` |
| Size | about 38,000 cells and eight SRAMs in the requirements; planned size corrected after trial synthesis to about 100,000 synthesized cells at 3 lanes with seven SRAMs, at most 200,000 | run r41: 110,785 synthesized cells (101,392 logic cells, 11,811 flops) at 3 lanes, seven SRAMs; run r40: 110,312; release 1.0: 109,384 | run r41 (`536c0a5`'s RTL), `make synth` and sign-off `size`; run r40; release 1.0 |
| Starting utilization and outline | 48 %, about 1.5:1 | 48.73 % at the start of placement, core 3039.22 um by 2026.40 um (1.50:1), frozen at RTL freeze (48.0 % at the freeze) | run r41, floorplan check |
| Scan | eight chains balanced within one flop | run r41: 8 chains of 1,476 or 1,477 flops (11,811 in all), 3 lockup latches, every chain ending on a clk register, so sign-off's crossings group passes; the scan shift simulations of the placed and final netlists and the four-state reset simulation of the final netlist pass | run r41 (`make signoff`, own checks and `crossings`); `make ci-floorplan` (item `scan output clock`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7 %), 18 of 20 in control (90 %); of the six survivors, four are caught by unit benches and two are proved equivalent | `make function` on the RTL of `536c0a5` (and of `60cc2f3`, same figures) |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 97.2 % of lines, 95.0 % of branches (93.5 % on `60cc2f3`) | `make function` on the RTL of `536c0a5` |
| Clock transitions | 0.35 ns on clock pins | not met. Run r41: 12 of 16,129 clock pins above 0.35 ns at ss (worst 1.004 ns at the stc_clk trunk buffer `stc_clk_root_1_1_1`), 2 at tt, 2 at ff. Run r40: 60 above at ss (worst 0.588 ns); run r35: none above | run r41, `flow/check_grade.tcl`; runs r40 and r35 |
| Port register skew and insertion delay | port registers within 0.5 ns of the clock's mean | not met. Run r41 at ss: `u_event_queue.second_word[6]` 0.602 ns after the mean 5.109 ns, 27 of 304 clk port registers over 0.5 ns; tt and ff pass. The event queue's registers were already the latest on the clock stage's placement estimates (about 0.18 ns after the mean, from a timing script on that database that is not committed), and the tree is balanced on those estimates alone. The grade check reads 0.567 ns over the 90 clk port registers that it finds through logic alone. Run r40 passed both (0.363 ns in the grade check) | run r41, sign-off `clocks` and `flow/check_grade.tcl`; run r40 |
| Global routing | no overflow, setup no worse than -0.3 ns after repair | not met. Run r41: 8 overflows (met2 7, met4 1) and -5.509 ns, TNS -11,235 ns on the written guides after repair on the first routes. Run r40: 97 overflows, -6.037 ns; run r35: 185, -4.856 ns | run r41, `runs/congestion_r41.png`; runs r40 and r35 |
| Detailed routing, DRC, GDS | clean | not met. Run r41: 11 router violations left after all 64 passes (2 h 26 min at twelve threads), all on one scan-enable buffer net (`net17681`) that runs on met2 inside the SRAM `u_ps_store.g_store[0].g_seq.u_ps_seq.u_macro`, so sign-off's lvs (54 faults at that macro's edge) and routing (12 shorts) fail; sign-off's DRC finds 4 met2 spacing faults on the same net; 317 nets break the antenna rule; the clock-layer check finds 8,535 trunk segments below met4 away from pins. Run r40's route was clean after 20 passes | run r41, sign-off `drc`, `lvs`, `routing`, `antenna`, `make check-clock-layers` |
| Signals on met1 to met4 | no signal wire on met5 | not met on run r41: the route left one signal segment on met5, on `net17681`, the net that the route could not finish; the clock-layer check finds every other signal net on met1 to met4. It is not met by construction either: the route closes met5 to signals only outside corridors round the clock trunks. Run r40 had no signal segment on met5. The trunk-first route (`make route-trunk-first`) that would hold every signal below met5 did not converge (see below) | run r41, `make check-clock-layers` (signal layers item) |
| Static IR drop and power | 3 % per rail | run r41: 0.37 % (6.61 mV) at tt with the grid fed over all its met5 pin shapes; 154.0 mW on the bench workload. Run r40: 0.36 %, 154.3 mW | run r41, sign-off `power` and `ir`; run r40 |
| CI | about 20 minutes | at most about 30 minutes (12:14 to 12:45 by the clock, beside a global route of twelve threads) on a clean clone of `4bab6b8` with an empty home, the flow through global placement, unit benches four at a time and the function groups at eight cores | `.ci/run` |
| Sign-off | SIGNOFF PASS | not signed off. Run r41: SIGNOFF FAIL with the pending list of run r40, 23 groups pass (crossings among them), routing, drc, lvs and clocks fail, and antenna, slack and electrical are open; the pending list now holds every item that failed in run r41, with its figure. Run r40: SIGNOFF FAIL; release 1.0: SIGNOFF FAIL | run r41 (`make signoff`, record in `runs/signoff.csv`); run r40; release 1.0 |

Run r41 lays out the present RTL (the parser timing round of commit
`536c0a5`) with every scan chain ending on a clk register, from an empty
build folder by `make signoff` at twelve threads. Its sign-off ends in
SIGNOFF FAIL. The crossings group passes now that no scan output is launched
from ring_clk. Setup misses by 7.98 ns at ss (6,163 of 26,222 endpoints) and
passes at tt, and hold passes at every corner; 5,641 pins break the
transition limit at ss and 317 nets the antenna rule. These stand in
`signoff/pending` with their causes. Three failures are new in this run and
are listed there too. The event queue's registers arrive 0.602 ns after
clk's mean at ss, against 0.5 ns for port registers. The clock tree is
balanced on placement estimates only, and on those they were already the
latest. The detailed route ended after its
64 passes with 11 violations on one scan-enable buffer net that runs inside
an SRAM, so lvs and routing fail on that net. The run record gives the
stage figures (`runs/r41_scan_ends_on_clk.rst`).

The core clock misses its target on the parsers' logic before any wire is
routed. Placement misses by 2.20 ns, mostly in the H.264 parsers'
next-element format path and in the codeword loop through the bit window.
The global routes then send nets of the crowded central band round the
SRAMs, and the block loses another 3.3 ns there. The detailed route closes
met5 to signals outside corridors round the clock trunks, which does not
rule out a signal segment inside those corridors.

Earlier layouts (release 1.0 and runs r1 to r40) are described in their run
records, listed in `runs/index.rst`.

Six mutants of the draw survive the top-level bench although the sign-off
thresholds are met, four over all modules and two in the control logic.
Four of them (the neighbour unit's row compare, the time-base toggle
synchronizer, the front end's zero run and the buffer model's blind start)
are caught by the `coef_vld`, `stc_time`, `bs_frontend` and `buf_model`
unit benches, and the other two, the record pop without its valid term and
the run_before fit, are proved equivalent by `tb/formal/run.sh`.

Design review rows 35 and 37 are open faults kept as listed misses: CI runs
their tests and expects them to fail (`doc/verification.rst`). Rows 39, 40
and 42 are open faults that no bench checks yet, and rows 18, 28 and 29 are
also open. The specification starts at `doc/spec.rst`.

The design is flat, so there is no separate timing run across levels: the
block's own timing is its whole timing.

### Flow scripts outside the chain

These stay in the tree but are not run by `make signoff` or by CI.

| Command | Scripts | Last run | Result there |
|---|---|---|---|
| `make eco` | `flow/eco_extract.tcl`, `flow/eco_shift.tcl`, `flow/eco.tcl`, `flow/eco_common.tcl` | commits `6a461a0` and `59c5aff` (run r37), on run r35's detailed routes | repair on the extracted routes took OpenROAD's estimate from -5.904 to -3.587 ns at ss; the second detailed route had 370 violations after 13 passes when it was stopped |
| `make route-trunk-first` | `flow/route_trunks.tcl`, `flow/route_held_trunks.tcl` | commit `8439ba0` (trials r39a and r39b), on run r38's global routes | 1,547 and 1,581 router violations after 13 and 11 passes, stopped |
| `make route-probe` | `flow/route_probe.tcl` | runs r29 to r32 | judges a placement by a global route without repair; it is a measuring tool, not a stage |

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
| `make cts`, `make global_route`, `make route`, `make final` | The clock trees with hold repair in both modes, global routing with repair on its parasitics, antenna diodes and the congestion picture, detailed routing with met5 closed to signals outside corridors round the clock trunks, the antenna report (its repair rounds are left out since run r24 found that they open clock trunks) with the clock layer check, and fill with the final database, netlist, SPEF and GDS. `FLOW_THREADS` sets the thread count (12 unless you give another; the runs are recorded at twelve, and only placement was compared at other counts) |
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
