# Ellwangen-VLD

The Ellwangen-VLD is the stream conformance analyzer of a broadcast
monitoring chip. It parses three H.264 (CAVLC) or MPEG-2 video
elementary streams at once, one program per lane, down to the last
coefficient, and reports every rule that a stream breaks as an event word.
It is built on sky130 (`sky130_fd_sc_hd` and `sky130_sram_macros`) for a
long-life grade: 80 MHz at ss, 1.60 V, 100 C with a 6 % aging derate on top
of on-chip variation, tighter transition limits and double-width clock
trunks on met4 and met5.

![Routed layout](runs/routed.png)

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, long-life grade | 80 MHz (12.5 ns), placed WNS no worse than -0.63 ns, no negative slack at sign-off | placed: worst slack -2.14 ns, TNS -3,124 ns (run r18), and -2.55 ns with the flip-flops of `a782185` kept apart (run r21); routed and extracted: setup -5.59 ns at ss with 4,930 of 24,277 endpoints missing, hold -0.54 ns at ss, -0.14 ns at ff and -1.74 ns in shift mode | runs r18 and r19 (RTL of `fab2955`), sign-off `slack` |
| Lane throughput | at least 50 Mbit/s | 235 Mbit/s | bench run `workload`, `signoff run --only lock,design,bench,mutants,coverage` on the RTL of `fab2955` |
| Event latency | at most 8 cycles from the decode of the macroblock's last codeword | 8 cycles from the word's acceptance, which is 5 from the decode | bench run `latency`, `signoff run --only lock,design,bench,mutants,coverage` on the RTL of `fab2955` |
| Cycles per 4x4 block | at most 2k+2 for k coefficients | asserted for every block of the decoder's unit bench, after a left-out block too | `tb/unit/coef_vld/run.sh` on `eb8ed2e` |
| Size | about 38,000 cells, eight SRAMs | 106,178 cells at 3 lanes, seven SRAMs | run r18, `runs/r01_trial_synthesis.rst` |
| Starting utilization and outline | 48 %, about 1.5:1 | 48.0 %, core 3039.22 um by 2026.40 um (1.50:1), frozen at RTL freeze | run r12 |
| Scan | eight chains balanced within one flop | 8 chains of 1,405 or 1,406 flops, 2 lockup latches | run r12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20; survivors listed below | `signoff run --only lock,design,bench,mutants,coverage` on the RTL of `fab2955` |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 97.2 % of lines, 93.6 % of branches | `signoff run --only lock,design,bench,mutants,coverage` on the RTL of `fab2955` |
| Clock transitions | 0.35 ns on clock pins | 50 of 13,335 clock pins above 0.35 ns at ss on the routed database (worst 0.87 ns at a group driver of the shared area); the timer does not hold clock pins to this limit, so `make check-grade` measures the slews | run r19, `make check-grade DB=build/vld/final.odb` |
| Global routing | no overflow | 0 overflow, 12.0 m; signals on met1 to met4 except 59 nets that keep a route with met5 to avoid 2 to 3 mm detours | run r19 |
| Detailed routing, DRC, GDS | clean | 0 router violations after 14 passes (1 h 30 min), sign-off `routing` passes; `drc` (density not checked) and `lvs` pass on the GDS streamed with flipped macros corrected; 861 nets break the antenna rule; two repair rounds on those routes left 68 (sign-off `antenna`) but opened 41 clock trunk nets (sign-off `routing` fails), so that database is not used | runs r19 and r24 |
| Static IR drop and power | 3 % per rail | 0.34 % (6.1 mV) at tt with the grid fed over all its met5 pin shapes; 131.9 mW on the bench workload | run r19, sign-off `power` and `ir` |
| Sign-off | SIGNOFF PASS | not signed off: every group ran on run r19's final database in parallel pieces; slack, electrical, clocks and antenna fail and record has no row; rtl, drc and lvs (on the corrected GDS) and every other group pass or have nothing to judge | run r19, `runs/r19_first_routed_pass.rst` |

The design is not signed off. Run r19 took the RTL of `fab2955`
through detailed routing to a final database, SPEF and GDS, and ran every
group of the sign-off command on it in parallel pieces (there is no single
whole run yet, so `record` has no row). Detailed routing ended with no
violation, and placement, grid, macros, routing, power, IR drop,
structure, crossings, equivalence, gate-level simulation, the comparison
with the RTL, constraints, exceptions, DRC and LVS pass. The misses stand
in `signoff/pending` with their figures and causes: setup and hold slack,
transitions, clock skew at the ports, and 861 nets over the antenna ratio.
The own clock-layer check fails on 4,594 trunk segments below met4 and 80
signal segments on met5, and the grade check on 50 clock pins above
0.35 ns.

The flow has since been changed for each of those misses, and none of the
changes has been routed yet:

- The clock stage repairs hold with both grade roles and again in the
  shift mode, and the global-route stage repairs slew, capacitance and
  hold on its own parasitics (run r22, which stopped in global routing).
- The clock stage balances the clk tree by delay and gives the shared
  area's stream registers taps of their own (run r23: every port register
  within 0.15 ns of the mean at ss on placement estimates, at a cost of
  0.28 ns of setup). With it, global routing ends with 140 overflows below
  met5, 181 nets over the antenna ratio and 3,230 slew or capacitance
  misses, against r19's 0, 996 and 10,936 (run r25).
- The antenna stage goes on in a new session when the router stops on
  DRT-1231, which it did even on r19's routes with nothing changed. On
  r19's routes it then cut the nets over the ratio from 861 to 68 (run
  r24), but it opened 41 clock trunk nets and sent the rerouted signals
  onto met5, so the incremental route on routed trunks must be replaced.

Commit `a782185` keeps equal flip-flops apart in synthesis, since a scratch
comparison of a synthesized netlist with the RTL failed on merged ones; its
netlist places at -2.55 ns (runs r21 and r22).

The RTL is frozen at commit `eb8ed2e` (see `runs/r12_frozen_rtl_placement.rst`),
and later RTL changes need a reason from a report, a review or a failing
test. One change has been made since, for the placed timing of run r12:
the bit window's refill and flush (commit `fab2955`, run r18). The other
open items in `signoff/pending` are the size (a lane measures about 29,000
cells against the plan's 8,800, so the block has three lanes instead of
four) and the placed timing (the H.264 parser's state and picture-size
registers, the bit window and the neighbour unit's selects miss 80 MHz at
the slow corner by up to 2.14 ns; mapping the loop's modules for delay made
it worse, run r20). Four mutants of the draw over all modules survive the
bench although the sign-off thresholds are met: the neighbour chase, the
time-base toggle synchronizer, the record pop without its valid term and
the run_before fit. `doc/verification.rst` gives the reason for each, and
lists what the bench does not check. The design review table in
`doc/design_review.rst` lists the faults that are still open. The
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
| `make test` | The test command that CI runs: the model's tests, every unit bench, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks and `signoff run --early`, then detailed placement and the floorplan check, each check's self-test on a damaged input |
| `make cases` | Writes the bench cases in `tests/cases` from the reference model |
| `make bench` | Runs the top-level testbench in Verilator |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make synth`, `make floorplan`, `make place` | The flow's stages, each saved as a database under `build/vld` |
| `make picture` | The layout picture of the placed database |
| `make scan-sim`, `make reset-sim` | The scan shift simulation and the four-state reset simulation of a netlist (`NETLIST`, the placed netlist by default), and their self-tests `scan-sim-selftest` and `reset-sim-selftest` |
| `make cts`, `make global_route`, `make route`, `make final` | The clock trees with hold repair in both modes, global routing with repair on its parasitics, antenna diodes and the congestion picture, detailed routing, the antenna report (its repair rounds are left out since run r24 found that they open clock trunks) with the clock layer check, and fill with the final database, netlist, SPEF and GDS. Run r19 reached the GDS with an earlier version of these stages; the present ones have run as far as global routing (runs r22 and r25). `FLOW_THREADS` sets the thread count (6 unless you give another) |
| `make signoff` | Rebuilds the block to GDS, runs `signoff run signoff/vld.toml --record` and then every own check (floorplan, clock layers, grade, the 2k+2 bound, scan shift of the placed and final netlists, four-state reset of the final netlist), and fails at the end if any failed; not yet run as one command (run r19 ran its parts one by one) |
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
