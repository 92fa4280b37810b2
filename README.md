# Ellwangen-VLD

The Ellwangen-VLD is the stream conformance analyzer of a broadcast
monitoring chip. It parses three H.264 (CAVLC) or MPEG-2 video
elementary streams at once, one program per lane, down to the last
coefficient, and reports every rule that a stream breaks as an event word.
It is built on sky130 (`sky130_fd_sc_hd` and `sky130_sram_macros`) for a
long-life grade: 80 MHz at ss, 1.60 V, 100 C with a 6 % aging derate on top
of on-chip variation, tighter transition limits and double-width clock
trunks on met4 and met5.

![Placed layout](runs/layout.png)

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, long-life grade | 80 MHz (12.5 ns), placed WNS no worse than -0.63 ns | worst slack -4.19 ns at placement, no clock tree (codeword loop -3.77 ns); -5.83 ns on the current RTL, where a string of repair buffers sets the worst path | runs r05 (`a0b90bc`) and r07 (`75dba23`), `runs/` |
| Lane throughput | at least 50 Mbit/s | 235 Mbit/s | bench run `workload`, `make function` on `75dba23` |
| Event latency | at most 8 cycles from the decode of the macroblock's last codeword | 8 cycles from the word's acceptance, which is 5 from the decode | bench run `latency`, `make function` on `75dba23` |
| Size | about 38,000 cells, eight SRAMs | 104,690 cells at 3 lanes, seven SRAMs | run r05, `runs/r01_trial_synthesis.rst` |
| Starting utilization and outline | 48 %, about 1.5:1 | 47.96 %, 3015.30 um by 2010.08 um (1.50:1) | run r05 |
| Scan | eight chains balanced within one flop | 8 chains of 1,362 flops, 2 lockup latches | run r05 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20; survivors listed below | `make function` on the current RTL |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 97.1 % of lines, 93.5 % of branches | `signoff run --only coverage` on `75dba23` |
| Clock trunks on met4 and met5 at double width | every trunk net | 360 trunk nets of `clk` carry the rule after the clock stage; not yet detail-routed or checked | run r08 |
| Global routing | no overflow | 0 overflow; setup -6.09 ns and hold -0.045 ns with global-route parasitics | run r08, `runs/r08_final_rtl_global_route.rst` |
| Static IR drop | 3 % per rail | not measured yet | |
| Sign-off | SIGNOFF PASS | not run yet | |

The design is not signed off. The current RTL has been taken through
clock trees and global routing (run r08), not yet through detailed routing. The open items stand in `signoff/pending` with their figures and
causes: the size (a lane measures about 28,900 cells against the plan's
8,800, so the block has three lanes instead of four) and the placed timing
(the H.264 parser's element decode, the neighbour rows' register and the
codeword loop miss 80 MHz at the slow corner by up to 3.6 ns). Four mutants of
the draw over all modules survive the bench although the sign-off thresholds
are met: the neighbour chase, the time-base toggle synchronizer, the record
pop without its valid term and the run_before fit. `doc/verification.rst`
gives the reason for each. The design review table in
`doc/design_review.rst` lists the faults that are still open. The
specification starts at `doc/spec.rst`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, Python 3 and GNU make. The real-encoder streams in `tests/cases/real`
were made with Debian's `x264` and `ffmpeg` packages by
`model/encode_real.sh`; those two packages are needed only to make them again.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: the model's tests, every unit bench, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks and `signoff run --early`, then detailed placement and the floorplan check, each check's self-test on a damaged input |
| `make cases` | Writes the bench cases in `tests/cases` from the reference model |
| `make bench` | Runs the top-level testbench in Verilator |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make synth`, `make floorplan`, `make place` | The flow's stages, each saved as a database under `build/vld` |
| `make picture` | The layout picture of the placed database |
| `make scan-sim`, `make reset-sim` | The scan shift simulation and the four-state reset simulation of a netlist (`NETLIST`, the placed netlist by default), and their self-tests `scan-sim-selftest` and `reset-sim-selftest` |
| `make cts`, `make global_route`, `make route`, `make final` | The clock trees, global routing with the congestion picture, detailed routing with the clock layer check, and fill with the final database, netlist, SPEF and GDS; detailed routing has not yet been run to its end |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan check on the placed database |
| `make check-grade` | The grade's derates and transition limits as the timer applies them, in one session per corner, on the final database unless you name another (`DB=build/vld/cts.odb`), and its self-test `check-grade-selftest` on damaged constraints |
| `make views` | The hand-off views of the final database in `build/vld/views`, with a Liberty model for each corner of `VIEW_CORNERS` (all three unless you name fewer) |

`build/` holds every result and is not committed. Make it a link to a
folder outside the checkout if you want to keep results between checkouts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The top-level testbench, unit benches under `tb/unit/` and SRAM models |
| `model/` | The Python reference model and stream generators |
| `tests/cases/` | Bench cases written by the model |
| `constraints/` | SDC for the `func` and `shift` modes and the grade script |
| `flow/` | The Tcl flow, stage by stage |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | The specification (`doc/spec.rst`) and its chapters |
| `runs/` | Run records, report excerpts and layout pictures |
