# Ellwangen-VLD

The Ellwangen-VLD is the stream conformance analyzer of a broadcast
monitoring chip. It parses three H.264 (CAVLC) or MPEG-2 video
elementary streams at once, one program per lane, down to the last
coefficient, and reports every rule that a stream breaks as an event word.
It is built on sky130 (`sky130_fd_sc_hd` and `sky130_sram_macros`) for a
long-life grade: 80 MHz at ss, 1.60 V, 100 C with a 6 % aging derate on top
of on-chip variation, tighter transition limits and double-width clock
trunks on met4 and met5.

![Final layout of run r33 with the cells colored by unit](runs/units_r33.png)

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, long-life grade | 80 MHz (12.5 ns), placed WNS no worse than -0.63 ns, no negative slack at sign-off | placed: -2.96 ns, TNS -3,950 ns (run r31); on the global routes as detailed routing follows them -6.32 ns, and -5.75 ns with the setup repair now in the stage (run r32); routed and extracted (run r33): setup -7.99 ns at ss with 5,666 of 25,706 endpoints missing, hold -0.060 ns at ss and -0.020 ns at ff in both modes (4 endpoints on one scan path); a clean build of the present flow to global routing (run r34, commit `2a92c2b`): placed -2.98 ns, -5.672 ns on the global routes with 38 overflows | runs r31, r32, r33 (RTL of `2587427`), r34, sign-off `slack` |
| Lane throughput | at least 50 Mbit/s | 235.4 Mbit/s | bench run `workload`, `make function` on `2978957` |
| Event latency | at most 8 cycles from the decode of the macroblock's last codeword | 8 cycles from the word's acceptance; an H.264 macroblock whose last byte the start-code stage holds as a possible trailing zero reaches the decoder up to 105 cycles later (design review row 30, a listed miss) | bench run `latency`, `tb/unit/bs_frontend/run.sh listed-misses` on `2978957` |
| Cycles per 4x4 block | at most 2k+2 for k coefficients | asserted for every block of the decoder's unit bench, after a left-out block too | `make coef-bound` on `2978957` |
| Size | about 38,000 cells and eight SRAMs in the requirements; planned size corrected after trial synthesis to about 100,000 synthesized cells at 3 lanes with seven SRAMs, at most 200,000 | 109,384 synthesized cells (99,662 logic cells) at 3 lanes, seven SRAMs | run r31 (`2587427`), `flow/cell_report.tcl` |
| Starting utilization and outline | 48 %, about 1.5:1 | 48.0 %, core 3039.22 um by 2026.40 um (1.50:1), frozen at RTL freeze | run r12 |
| Scan | eight chains balanced within one flop | 8 chains of 1,448 to 1,449 flops (11,585 in all), 2 lockup latches; the scan shift and four-state reset simulations of the final netlist pass | run r33, `tb/netlist/run.sh` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 (86.7 %), 20 of 20 in control; the same four survivors as before, two caught by unit benches and two proved equivalent | `make function` on `2978957` |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 97.3 % of lines, 93.4 % of branches | `make function` on `2978957` |
| Clock transitions | 0.35 ns on clock pins | 17 of 15,717 clock pins above 0.35 ns at ss on r33's final database, worst 0.58 ns at a tap buffer's input; 3 above at tt, none at ff | run r33, `flow/check_grade.tcl` |
| Port register skew and insertion delay | port registers within 0.5 ns of the clock's mean | r33's final database at ss: clk insertion 5.133 to 5.913 ns (mean 5.537 ns), 89 port registers within 0.279 ns of the mean; ring_clk within 0.019 ns | run r33, `flow/check_grade.tcl` |
| Global routing | no overflow, setup no worse than -0.3 ns after repair | with setup repair on the first routes: 51 overflows in the route below met5 and -5.75 ns, TNS -8,074 ns on the written guides (run r32, on r31's clock database); without it 31 overflows and -6.32 ns (run r31, read again in run r32; the stage had reported -9.14 ns from routes that detailed routing does not follow) | runs r31 and r32, `runs/congestion_r31.png` |
| Detailed routing, DRC, GDS | clean | 1 router violation left after 60 passes (2 h 55 min at ten threads), a met5 short between a signal and a VPWR strap; the last passes worked in the densest tiles (60 to 72 % of cell area); 304 nets break the antenna rule; the clock-layer check finds 7,746 trunk segments below met4 away from pins and 25 signal segments on met5 | run r33 |
| Static IR drop and power | 3 % per rail | 0.36 % (6.46 mV on VPWR, 6.42 mV on VGND) at tt with the grid fed over all its met5 pin shapes; 148.5 mW on the bench workload | run r33, sign-off `power` and `ir` |
| CI | about 20 minutes | 1,632 s (27.2 minutes) on a clean checkout of `e053ad1` with an empty home, the flow through global placement, unit benches four at a time and the function groups at eight cores | `.ci/run` |
| Sign-off | SIGNOFF PASS | not signed off: on the present RTL's routed database (run r33, from a scratch checkout) 23 groups pass, slack, electrical and antenna are open, and LVS and routing fail on the one met5 short that detailed routing left | run r33 |

The design is not signed off. Run r33 took the present RTL (the round
under the freeze, `doc/spec.rst`, section *RTL freeze*) through detailed
routing and a whole `signoff run` from a scratch checkout: setup misses by
7.99 ns at ss, 6,691 pins break the transition limit and 304 nets the
antenna rule, and these stand in `signoff/pending` with their causes. LVS
and routing fail on one short between a signal that the detailed router
laid on met5 and a supply strap. The
shift-mode hold misses of run r26 are gone, and what is left of hold is
one scan path of the event queue (-0.060 ns). The parsers' next-element
format and the windows already miss by about 2.9 ns at placement on their
logic alone, and no placement or floorplan change has recovered the 2 to
3 ns that the routes add (runs r29 and r32).

The global-route stage now times itself on the guides that detailed
routing follows, in a session of its own, which reads r31's routes at
-6.32 ns where the stage had reported -9.14 ns, and it repairs setup on
the first routes, which gains 0.58 ns and 26 % of the total at the cost of
20 more overflows (run r32). Detailed routing writes its violations after
every pass: its last passes work on met1 shorts in the few tiles that cells
fill to 60 to 72 %, and placement now pads the cells of every tile over half
full (run r33; its effect on the route has not been measured yet). The ECO
stage on the detailed routes now holds only the clock trunks and lets the
detailed router route the changed nets incrementally among the others, and
it reroutes the signal nets that reach met5 with met4 as the top layer; on
r33's routes its first round did not yet route clean (run r34). The
trunk-first route has not routed clean either (run r30), so the flow still
ends at the detailed routes with no repair after them, and the own
clock-layer and grade checks fail.

A clean build of the present flow from an empty build folder (run r34)
found that the global-route stage stopped on the padded placement, in the
incremental route around its repair (GRT-0267); the stage now routes the
repaired design again in full, and the build reached the end of global
routing in about 2 hours at six threads.

Four mutants of the draw over all modules survive the top-level bench
although the sign-off thresholds are met. Two of them, the neighbour chase
and the time-base toggle synchronizer, are caught by the `coef_vld` and
`stc_time` unit benches, and the other two, the record pop without its
valid term and the run_before fit, are proved equivalent by
`tb/formal/run.sh`. Design review rows 30 and 32 are open faults kept as
listed misses: CI runs their tests and expects them to fail
(`doc/verification.rst`). Rows 18, 28 and 29 are also open. The
specification starts at `doc/spec.rst`.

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
| `make picture`, `make routed-picture`, `make unit-picture` | The layout picture of the placed database, and of the final database (`runs/routed.png`), and the final database with its cells colored by unit and its macros labeled (`runs/units_r33.png`) |
| `make scan-sim`, `make reset-sim` | The scan shift simulation and the four-state reset simulation of a netlist (`NETLIST`, the placed netlist by default), and their self-tests `scan-sim-selftest` and `reset-sim-selftest` |
| `make cts`, `make global_route`, `make route`, `make final` | The clock trees with hold repair in both modes, global routing with repair on its parasitics, antenna diodes and the congestion picture, detailed routing, the antenna report (its repair rounds are left out since run r24 found that they open clock trunks) with the clock layer check, and fill with the final database, netlist, SPEF and GDS. Run r26 took the present stages from an empty build folder to the GDS. `FLOW_THREADS` sets the thread count (6 unless you give another) |
| `make signoff` | Rebuilds the block to GDS, runs `signoff run signoff/vld.toml --record` with every own check beside it (floorplan, clock layers, grade, the 2k+2 bound, scan shift of the placed and final netlists, four-state reset of the final netlist; their output in `build/vld/own_checks.log` follows the command's), and fails at the end if any failed; run as one command in run r26 |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan check on the placed database, keep-outs judged on rows and legalized cells |
| `make route-probe` | Routes a placed database globally on met1 to met4 without repair (ideal clocks) and reports overflow, route length against the half-perimeter, detoured nets and setup on the routes, to judge a placement idea (`PROBE_DB` names another database) |
| `make eco`, `make route-trunks`, `make route-held-trunks` | Trials outside the chain to the final database (runs r30 and r34): ECO rounds on the detailed routes, each repairing on extracted parasitics and routing the changed nets incrementally with the clock trunks held as special nets; the clock trunks routed alone; and the signal route around the held trunks. None has yet reached a clean result |
| `make check-grade` | The grade's derates and transition limits as the timer applies them, in one session per corner, on the final database unless you name another (`DB=build/vld/cts.odb`), and its self-test `check-grade-selftest` on damaged constraints. The timer holds propagated clock pins to the data limit (it applies a clock's `-clock_path` limit only to ideal clock pins, whose check it skips), so the check reads the clock limit back from the timer's constraints and measures every clock pin's slew against 0.35 ns |
| `make views` | The hand-off views of the final database in `build/vld/views`, with a Liberty model for each corner of `VIEW_CORNERS` (all three unless you name fewer) |
| `make views-selftest`, `make release-record`, `make release-record-selftest` | The views check on damaged views; the release record, which compares ports of each Liberty model with the block's own timing and the abstract with the floorplan and lists the views' checksums, and its self-test on a swapped model and a widened abstract |

`build/` holds every result and is not committed. Make it a link to a
folder outside the checkout if you want to keep results between checkouts.

## Release

No release has been made. Release 1.0 will be cut from a clean checkout by
`make signoff`, `make views` and `signoff run signoff/vld.toml --release`,
and recorded in `runs/release_1.0.rst`. A clean build for it has reached
global routing (run r34); detailed routing takes about 3 hours more and
sign-off about 50 minutes. The views and the release record
have been run on r26's final database only (`doc/integration.rst`).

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
