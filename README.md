# Ellwangen-VLD

The Ellwangen-VLD is the stream conformance analyzer of a broadcast
monitoring chip. It parses three H.264 (CAVLC) or MPEG-2 video
elementary streams at once, one program per lane, down to the last
coefficient, and reports every rule that a stream breaks as an event word.
It is built on sky130 (`sky130_fd_sc_hd` and `sky130_sram_macros`) for a
long-life grade: 80 MHz at ss, 1.60 V, 100 C with a 6 % aging derate on top
of on-chip variation, tighter transition limits and double-width clock
trunks on met4 and met5.

![Final layout of run r40 with the cells colored by unit](runs/units_r40.png)

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, long-life grade | 80 MHz (12.5 ns), placed WNS no worse than -0.63 ns, no negative slack at sign-off | not met. Present RTL (after the parser timing round): placed -2.20 ns (total -3,740 ns), not laid out further. Run r40 on the RTL before that round (`60cc2f3`): placed -3.38 ns, clock stage -3.717 ns, global routes -6.037 ns, final database -7.478 ns (OpenROAD), sign-off -9.013 ns at ss with 6,339 of 26,445 endpoints missing, setup passes at tt; hold at ff -0.003 ns on one path of the buffer model in both modes; scan_out[6] -0.399 ns against its output budget at ss. Run r35: placed -2.31 ns, sign-off -6.544 ns; run r38: sign-off -10.532 ns | placement of `536c0a5`'s RTL at four threads (branch build, `make place`); run r40 (`60cc2f3`, `make signoff FLOW_THREADS=12`), sign-off `slack`; run r35 (`0ba652b`); run r38 (`3e0c548`) |
| Lane throughput | at least 50 Mbit/s | 235.4 Mbit/s | bench run `workload`, `make function` on the RTL of `536c0a5` and of `60cc2f3` |
| Event latency | at most 8 cycles from the decode of the macroblock's last codeword | 8 cycles from the word's acceptance, also for an H.264 macroblock that ends in a zero byte at the end of its word with the next word 51 cycles later (59 cycles before the fix of design review row 30); 8 cycles with the next word 400 cycles later in a one-off copy of the bench with its drain wait set to 400 cycles, run on the RTL of that fix and not repeated since | bench run `latency`, `make function` on the RTL of `60cc2f3`; the one-off copy is not committed |
| Cycles per 4x4 block | at most 2k+2 for k coefficients | asserted for every block of the decoder's unit bench, after a left-out block too | `make coef-bound` on `85d4d18` |
| Size | about 38,000 cells and eight SRAMs in the requirements; planned size corrected after trial synthesis to about 100,000 synthesized cells at 3 lanes with seven SRAMs, at most 200,000 | run r40: 110,312 synthesized cells (100,737 logic cells, 11,916 flops) at 3 lanes, seven SRAMs; run r38: 110,024; release 1.0: 109,384 | run r40 (`60cc2f3`), `make synth` and sign-off `size`; run r38; release 1.0 |
| Starting utilization and outline | 48 %, about 1.5:1 | 48.73 % at the start of placement, core 3039.22 um by 2026.40 um (1.50:1), frozen at RTL freeze (48.0 % at the freeze) | run r40 (`60cc2f3`), floorplan check |
| Scan | eight chains balanced within one flop | run r40: 8 chains of 1,489 to 1,490 flops (11,916 in all), 2 lockup latches; the scan shift and four-state reset simulations of the final netlist pass. Not met: chain 7 ends on `u_ring_node.running`, whose D is tied and which the floorplan check reads as a synchronizer's first stage once repair has buffered its output, and sign-off's crossings group fails on it (ring_clk to scan_out[7]); the stitching picks the last ring_clk register by location | run r40, `make signoff` (own checks and `crossings`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7 %), 18 of 20 in control (90 %); of the six survivors, four are caught by unit benches and two are proved equivalent | `make function` on the RTL of `536c0a5` (and of `60cc2f3`, same figures) |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 97.2 % of lines, 95.0 % of branches (93.5 % on `60cc2f3`) | `make function` on the RTL of `536c0a5` |
| Clock transitions | 0.35 ns on clock pins | not met. Run r40: 60 of 16,166 clock pins above 0.35 ns at ss (worst 0.588 ns at the tree buffer `clk_root_2_1_2_1_2_2_1`), 3 at tt, none at ff. Run r35: none above, worst 0.344 ns; run r38: 27 above at ss | run r40, `flow/check_grade.tcl`; runs r35 and r38 |
| Port register skew and insertion delay | port registers within 0.5 ns of the clock's mean | run r40 at ss: 89 clk port registers within 0.363 ns of the mean 5.214 ns, 72 ring_clk port registers within 0.018 ns | run r40, `flow/check_grade.tcl` |
| Global routing | no overflow, setup no worse than -0.3 ns after repair | not met. Run r40: 97 overflows (met1 8, met2 48, met3 29, met4 12) and -6.037 ns, TNS -12,687 ns on the written guides after repair on the first routes. Run r35: 185 overflows, -4.856 ns; run r38: 79, -8.223 ns | run r40 (`60cc2f3`), `runs/congestion_r40.png`; runs r35 and r38 |
| Detailed routing, DRC, GDS | clean | run r40: no router violation after 20 passes (1 h 48 min at twelve threads) with met5 closed to signals outside corridors round the clock trunks; DRC, LVS and routing pass; 335 nets break the antenna rule; the clock-layer check finds 8,544 trunk segments below met4 away from pins | run r40 (`60cc2f3`), sign-off `drc`, `lvs`, `routing`, `antenna`, `make check-clock-layers` |
| Signals on met1 to met4 | no signal wire on met5 | met on run r40: the clock-layer check finds all 131,500 signal nets, leaf nets included, on met1 to met4, and the route counted no signal segment on met5. It is not met by construction: the route closes met5 to signals only outside corridors round the clock trunks, and run r38's route left one segment inside a corridor. The trunk-first route (`make route-trunk-first`) that would hold every signal below met5 did not converge (see below) | run r40, `make check-clock-layers` (signal layers item) |
| Static IR drop and power | 3 % per rail | run r40: 0.36 % (6.57 mV) at tt with the grid fed over all its met5 pin shapes; 154.3 mW on the bench workload | run r40, sign-off `power` and `ir` |
| CI | about 20 minutes | about 25 minutes (04:32 to 04:57 by the clock) on a clean clone of `536c0a5` with an empty home, the flow through global placement, unit benches four at a time and the function groups at eight cores | `.ci/run` |
| Sign-off | SIGNOFF PASS | not signed off. Run r40: SIGNOFF FAIL, 25 groups pass (DRC, LVS and routing among them), crossings fails on scan chain 7's end, and slack, electrical and antenna are open and listed in `signoff/pending`. Run r38: SIGNOFF OPEN; release 1.0: SIGNOFF FAIL | run r40 (`make signoff`, record in `runs/signoff.csv`); run r38; release 1.0 |

Run r40 lays out the RTL of commit `60cc2f3` and rebuilt every stage with
`make signoff FLOW_THREADS=12`. The present RTL adds the parser timing
round (placed -2.20 ns against -3.38 ns at the same thread count) and has
been taken to placement only. Its sign-off ends in
SIGNOFF FAIL. Setup misses by 9.01 ns at ss (6,339 of 26,445 endpoints, on a path from lane 2's H.264 parser state into its neighbour unit over nets of the global routes' detours) and passes at tt; hold misses by 0.003 ns at ff on one path of the buffer model; 7,080 pins break the transition limit at ss and 335 nets the antenna rule. DRC, LVS and routing pass, and the detailed route leaves no signal segment on met5. The crossings group fails because scan chain 7 now ends on `u_ring_node.running`, a ring_clk register whose D is tied, so `scan_out[7]` is launched from ring_clk; the stitching picks the last ring_clk register by location, and the floorplan check also reads that register as a synchronizer's first stage once repair has buffered its output. The mend belongs in the stitching (end the last chain in the clk domain) and needs a new layout. The open items stand in `signoff/pending` with
their causes, and the run record gives the stage figures
(`runs/r40_round_three_laid_out.rst`).

The core clock misses its target on the parsers' logic before any wire is
routed. Placement misses by 3.38 ns in run r40 (2.20 ns on the present RTL), mostly in the H.264 parsers'
next-element format path and in the codeword loop through the bit window.
The global routes then send nets of the crowded central band round the
SRAMs, so the neighbour units' nets reach 0.4 pF and the block loses
another 2.7 ns there. The detailed route closes met5 to signals outside
corridors round the clock trunks, which left no signal segment on met5 in run r40 but
does not rule one out inside those corridors.

Earlier layouts (release 1.0 and runs r1 to r39) are described in their run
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
