# Ellwangen-VLD

The Ellwangen-VLD is the stream conformance analyzer of a broadcast
monitoring chip. It parses three H.264 (CAVLC) or MPEG-2 video
elementary streams at once, one program per lane, down to the last
coefficient, and reports every rule that a stream breaks as an event word.
It is built on sky130 (`sky130_fd_sc_hd` and `sky130_sram_macros`) for a
long-life grade: 80 MHz at ss, 1.60 V, 100 C with a 6 % aging derate on top
of on-chip variation, tighter transition limits and double-width clock
trunks on met4 and met5.

![Final layout of run r42 with the cells colored by unit](runs/units_r42.png)

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, long-life grade | 80 MHz (12.5 ns), placed WNS no worse than -0.63 ns, no negative slack at sign-off | not met. Run r42 on the present RTL (`5437f29`): placed -2.38 ns (total -4,300 ns), clock stage -4.126 ns, global routes -6.295 ns, final database -7.853 ns (OpenROAD), sign-off -9.112 ns at ss with 6,073 of 26,180 endpoints missing and -0.067 ns at tt (10 endpoints); func hold passes at every corner, shift hold misses by 0.028 ns at ss and 0.057 ns at ff on one ring-node path. The worst path runs over `net14227`, which kept a 4,071 um detour of the global routes for 353 um between its pins. Run r41 (`536c0a5`): placed -2.20 ns, sign-off -7.978 ns, tt and hold passing; run r35: placed -2.31 ns, sign-off -6.544 ns | run r42 (stage by stage at twelve threads, then `make signoff`), sign-off `slack`; run r41; run r35 (`0ba652b`) |
| Lane throughput | at least 50 Mbit/s | 235.4 Mbit/s | bench run `workload`, `make function` on the RTL of `536c0a5` and of `60cc2f3` |
| Event latency | at most 8 cycles from the decode of the macroblock's last codeword | 8 cycles from the word's acceptance, also for an H.264 macroblock that ends in a zero byte at the end of its word with the next word 51 cycles later (59 cycles before the fix of design review row 30); 8 cycles with the next word 400 cycles later in a one-off copy of the bench with its drain wait set to 400 cycles, run on the RTL of that fix and not repeated since | bench run `latency`, `make function` on the RTL of `60cc2f3`; the one-off copy is not committed |
| Cycles per 4x4 block | at most 2k+2 for k coefficients | asserted for every block of the decoder's unit bench, after a left-out block too | `make coef-bound` on `85d4d18` |
| Size | about 38,000 cells and eight SRAMs in the requirements; planned size corrected after trial synthesis to about 100,000 synthesized cells at 3 lanes with seven SRAMs, at most 200,000 | run r42: 110,602 cells in Yosys's count (11,811 flops) at 3 lanes, seven SRAMs, and sign-off's size check passes; run r41: 110,785 synthesized cells; release 1.0: 109,384 | run r42 (`5437f29`'s RTL), `make synth` and sign-off `size`; run r41; release 1.0 |
| Starting utilization and outline | 48 %, about 1.5:1 | 48.7 % at the start of placement, core 3039.22 um by 2026.40 um (1.50:1), frozen at RTL freeze (48.0 % at the freeze) | run r42, floorplan stage |
| Scan | eight chains balanced within one flop | run r42: 8 chains of 1,476 or 1,477 flops (11,811 in all), 3 lockup latches, every chain ending on a clk register; sign-off's crossings group passes | run r42 (`make signoff`, `crossings`; own checks below); `make ci-floorplan` (item `scan output clock`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7 %), 18 of 20 in control (90 %); of the six survivors, four are caught by unit benches and two are proved equivalent | `make function` on the RTL of `5437f29` |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 97.2 % of lines, 95.0 % of branches | `make function` on the RTL of `5437f29` |
| Clock transitions | 0.35 ns on clock pins | not met at ss. Run r42: 37 of 16,114 clock pins above 0.35 ns at ss (worst 0.466 ns at the event store's `clk1`), none at tt or ff. Run r41: 12 at ss (worst 1.004 ns at the stc_clk trunk buffer `stc_clk_root_1_1_1`), 2 at tt, 2 at ff; run r35: none above | run r42, `flow/check_grade.tcl`; runs r41 and r35 |
| Port register skew and insertion delay | port registers within 0.5 ns of the clock's mean | met at sign-off in run r42 at every corner (clocks 19 of 19). The global-route stage balances clk's taps on its first route and the route stage trims them on the written guides (tap means -0.114 to +0.144 ns from the mean of clk's registers at ss on the guides, against -0.160 to +0.652 ns on run r41's). Run r41 read 0.602 ns at ss | run r42, sign-off `clocks`; `reports/clock_trim.txt` |
| Global routing | no overflow, setup no worse than -0.3 ns after repair | not met. Run r42: 6 overflows (met2) and -6.295 ns, TNS -12,131 ns on the written guides after repair on the first routes; no signal net's guides run into an SRAM. Run r41: 8 overflows, -5.509 ns; run r35: 185, -4.856 ns | run r42, `runs/congestion_r42.png`; runs r41 and r35 |
| Detailed routing, DRC, GDS | clean | not met. Run r42: 2 router violations left after the last pass (3 h 2 min at twelve threads), the two clock trunk nets `clk_root_2_2_2_net` and `clk_root_1_2_1_2_2_net` laid on met1 across the SRAMs `ps_seq` and lane 0's neighbour store, so sign-off's routing (2 met1 shorts), lvs (1,796 faults at those macros' edges) and DRC (396 met1 spacing faults along the same wires) fail; 302 nets break the antenna rule. Run r41 left 11 violations on one signal net inside `ps_seq`; run r40's route was clean after 20 passes | run r42, sign-off `drc`, `lvs`, `routing`, `antenna`, `make check-clock-layers` |
| Clock trunks on met4 and met5 | no clock-trunk segment below met4, double width and double spacing | not met on run r42: the clock-layer check finds 8,704 trunk segments below met4 away from pins (run r41: 8,535), and the detailed route laid two trunk nets on met1 across two SRAMs (row above) | run r42, `make check-clock-layers` (trunk layers item); run r41 |
| Signals on met1 to met4 | no signal wire on met5 | not met on run r42: the route left 4 signal segments on met5 in 2 nets (`_31520_` near the south edge of `ps_seq`, `net4999`), inside corridors round the clock trunks. It is not met by construction: the route closes met5 to signals only outside those corridors. Run r41 had 1 segment, run r40 none. The trunk-first route (`make route-trunk-first`) that would hold every signal below met5 did not converge (see below) | run r42, route log and `make check-clock-layers` (signal layers item) |
| Static IR drop and power | 3 % per rail | run r42: 0.36 % at tt with the grid fed over all its met5 pin shapes, 153.6 mW on the bench workload. Run r41: 0.37 %, 154.0 mW | run r42, sign-off `power` and `ir`; run r41 |
| CI | about 20 minutes | 33 minutes (07:14 to 07:47 by the clock, with `FLOW_THREADS=3`, beside a global route of twelve threads) on a clean clone of `03338c6` with an empty home; 20 minutes on `344256d` at the default thread count, the flow through global placement, unit benches four at a time and the function groups at eight cores | `.ci/run` |
| Sign-off | SIGNOFF PASS | not signed off. Run r42: SIGNOFF FAIL, 24 groups pass (clocks and crossings among them), routing, drc and lvs fail on the two trunk nets across the SRAMs, and antenna, slack and electrical are open; the pending list now holds every item that failed, with its figure. Run r41: SIGNOFF FAIL (clocks, routing, drc and lvs); release 1.0: SIGNOFF FAIL | run r42 (`make signoff`, record in `runs/signoff.csv`); run r41; release 1.0 |

The last finished layout is run r42's, of commit `34a4315`, and the
figures in the table above are run r42's. The flow now holds the mends of
the round after it, none of them yet through a detailed route: met5
corridors three pitches wider than the trunk guides on each side, met5
strips over the SRAMs' pin edges left open where a trunk guide crosses them
(`34a975c`), tree cells near a macro's north or south edge placed beyond
that edge (`956c212`), hold repaired in the functional and the shift mode
on the trimmed guides (`34a975c`), and detours whose first route runs into
an SRAM routed again in the router's incremental mode (`34a975c`). Run r43
(`runs/r43_trunk_corridors_and_trim_hold.rst`) laid them out up to the
detailed route, which was stopped after eight passes at 3,037 violations,
most of them on detoured nets that a further step (`flow/detour_guides.tcl`,
now outside the chain) had given guides over their pins' box. Run r43
reached: placed -2.38 ns (as run r42), clock stage -3.017 ns (r42
-4.126 ns), and -9.320 ns on the written global routes (r42 -6.295 ns),
where four detours that the stage routed again took 4 to 7.6 mm of met1 and
met2; shift hold at ff on the trimmed guides +0.064 ns before the new
repair and +0.132 ns after it.

Run r42 lays out the present RTL (commit `5437f29`, whose token table
judges a `coeff_token` no-match on each table's longest code) with the flow
of commit `9252df1`. Its sign-off ends in SIGNOFF FAIL. The clocks group
passes: the global-route stage balances clk's taps on its first route and
the route stage trims them on the written guides, so every port register
arrives within 0.5 ns of its clock's mean at every corner. No signal net's
guides run into an SRAM. The detailed route, however, ended with two clock
trunk nets laid on met1 across two SRAMs, after their met5 crossings had
kept spacing faults against the route's own met5 obstructions, so routing,
lvs and DRC fail on those two nets. Setup misses by 9.11 ns at ss and
by 0.067 ns at tt, and hold in the shift mode misses by 0.057 ns on one
path. These stand in `signoff/pending` with their causes. The run record
gives the stage figures (`runs/r42_token_bound_and_tap_balance.rst`).

Against run r41, this layout is worse in setup (-9.11 against -7.98 ns at
ss) and no longer passes setup at tt or shift-mode hold. The worst path
runs over one net whose global route kept a 4,071 um detour, because the
flow no longer takes back a first route that runs into an SRAM and routes
such a net again only when its final guides do. The placement misses by
2.38 ns, mostly in the parsers' window and next-element format paths and
in the codeword loop.

Earlier layouts (release 1.0 and runs r1 to r41) are described in their run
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
| none (the route stage of commit `4e55afb`, between the hold repair and the detailed route; `DETOUR_DB` and `DETOUR_OUT` name a database and an output) | `flow/detour_guides.tcl` | commit `4e55afb` (run r43), on run r43's trimmed guides | 52 detoured signal nets got guides over their pins' box; the detailed route kept 3,037 violations after eight passes, most of them on those nets in the corner between `ps_seq` and the event store, and was stopped |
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
| `make cts`, `make global_route`, `make route`, `make final` | The clock trees with hold repair in both modes, global routing with clk's taps balanced on its first route, repair on its parasitics, antenna diodes, signal guides kept out of the SRAMs and the congestion picture, the taps trimmed on the written guides with hold repaired again in both modes, detailed routing with met5 closed to signals outside corridors three met5 pitches wider than the clock trunks' guides, the antenna report (its repair rounds are left out since run r24 found that they open clock trunks) with the clock layer check, and fill with the final database, netlist, SPEF and GDS. `FLOW_THREADS` sets the thread count (12 unless you give another; the runs are recorded at twelve, and only placement was compared at other counts) |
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
