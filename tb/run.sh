#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
Usage: tb/run.sh [--no-build] [run ...]
       tb/run.sh [--no-build] --bad [case]
  no run names   build, then run every run of the bench
  run            one case, or several joined by + (review+switch), which
                 the bench runs one after another in one start
  --bad          run one case (workload unless named) on three broken copies
                 of it, which the bench must fail
  --no-build     run the bench that was built last
JOBS sets how many runs go at once (2), each on one simulator thread.
VLD_RTL_FILES replaces the design file list, and VLD_BENCH_BUILD sets the
build folder (build/bench).
TEXT
}

runs_all=(workload latency reset_core reset_stc ring+reset_ring backpressure reset_queue+reset_overflow real
          faults_h264 faults_mpeg2 review+switch buffer+size_window+size)
build=${VLD_BENCH_BUILD:-build/bench}
jobs=${JOBS:-2}
bad=0
rebuild=1
runs=()
for argument in "$@"; do
  case "$argument" in
    --bad) bad=1 ;;
    --no-build) rebuild=0 ;;
    -h|--help) usage; exit 0 ;;
    *) runs+=("$argument") ;;
  esac
done
if [ $bad -eq 1 ]; then
  bad_run=${runs[0]:-workload}
  runs=()
  if [[ "$bad_run" == *+* ]]; then
    echo "run.sh: --bad takes one case, not the run $bad_run"
    exit 1
  fi
elif [ ${#runs[@]} -eq 0 ]; then
  runs=("${runs_all[@]}")
fi

# Collect the sources
kit_cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl=()
if [ -n "${VLD_RTL_FILES:-}" ]; then
  for file in $VLD_RTL_FILES; do
    rtl+=("$file")
  done
else
  rtl=(rtl/vld_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/vld_pkg.sv ] || rtl+=("$file")
  done
fi
bench=(tb/vld_tb_pkg.sv tb/vld_tb_stream.sv tb/vld_tb_ring.sv tb/vld_tb_events.sv tb/vld_tb.sv
       tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
       tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v)

# Build the bench once for every run
build_bench() {
  echo "run.sh: building with Verilator"
  local start
  start=$(date +%s)
  # Remove the last binary, so that --no-build after a failed build finds none
  rm -f "$build/obj/vld_tb"
  if ! verilator --binary --timing -O2 --threads 1 -j "$jobs" \
      --top-module vld_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -CFLAGS "-O2" -DFUNCTIONAL -DUNIT_DELAY= \
      -v "$kit_cells/primitives.v" -v "$kit_cells/sky130_fd_sc_hd.v" \
      --Mdir "$build/obj" -o vld_tb "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    tail -n 40 "$build/build.log"
    echo "run.sh: build failed, see $build/build.log"
    exit 1
  fi
  echo "run.sh: built in $(( $(date +%s) - start )) s"
}

mkdir -p "$build"
if [ $rebuild -eq 1 ]; then
  build_bench
elif [ ! -x "$build/obj/vld_tb" ]; then
  echo "run.sh: no bench built yet in $build/obj"
  exit 1
fi

# Run one bench run under a label and write its verdict beside the log
run_one() {
  local label=$1
  local name=$2
  shift 2
  local log="$build/$label.log"
  local begin
  local seconds
  local verdict
  begin=$(date +%s.%N)
  "$build/obj/vld_tb" "+test=$name" "$@" +period_ns=12.5 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)

  # Skip the simulator's own report after the bench's last line
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  {
    grep -h '^FIGURE' "$log" | sed "s/^/  $label: /" || true
    if [[ "$name" == *+* ]]; then
      sed -n 's/^\[.*\] case \(.*\) ends after \([0-9]*\) cycles: \(.*\)$/  \1: \3, \2 cycles/p' "$log"
    fi
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      printf '%-16s PASS  %6.1f s\n' "$label" "$seconds"
    else
      grep -m 5 'ERROR' "$log" | sed 's/^/    /' || true
      printf '%-16s FAIL  %6.1f s  (%s)\n' "$label" "$seconds" "$log"
    fi
  } > "$build/$label.verdict"
}

# Print a run's verdict and tell whether it passed
report() {
  cat "$build/$1.verdict"
  grep -q "^$1 *PASS" "$build/$1.verdict"
}

# Start the runs, a few at a time
passed=0
failed=0
[ ${#runs[@]} -eq 0 ] || echo "run.sh: ${#runs[@]} runs, $jobs at a time"
for name in "${runs[@]}"; do
  rm -f "$build/$name.verdict"
  run_one "$name" "$name" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
done
wait
for name in "${runs[@]}"; do
  if report "$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# Run a broken copy of a case, which the bench must fail
run_bad() {
  local label=$1
  echo "run.sh: $bad_run with $2"
  run_one "$label" "$bad_run" "+case=$build/$label"
  if report "$label"; then
    echo "run.sh: the bench passed $label"
    failed=$((failed + 1))
  else
    echo "run.sh: the bench failed $label, as it must"
    passed=$((passed + 1))
  fi
}

if [ $bad -eq 1 ]; then
  case=tests/cases/$bad_run
  if [ "$(head -n 1 "$case/expect.evt")" = 0 ]; then
    echo "run.sh: the $bad_run case expects no event, so no word can be changed"
    exit 1
  fi

  # Flip one bit of the first expected event's second word
  rm -rf "$build/bad_event"
  cp -r "$case" "$build/bad_event"
  read -r source lane word0 word1 < <(sed -n 2p "$case/expect.evt")
  word1=$(printf '%08X' $(( 0x$word1 ^ 1 )))
  sed "2s/.*/$source $lane $word0 $word1/" "$case/expect.evt" > "$build/bad_event/expect.evt"
  run_bad bad_event "one expected event word changed"

  # Raise the first expected counter value by one
  rm -rf "$build/bad_count"
  cp -r "$case" "$build/bad_count"
  read -r address value < <(sed -n 2p "$case/counts.reg")
  value=$(printf '%08X' $(( 0x$value + 1 )))
  sed "2s/.*/$address $value/" "$case/counts.reg" > "$build/bad_count/counts.reg"
  run_bad bad_count "one expected counter value changed"

  # Leave out the counters
  rm -rf "$build/no_counts"
  cp -r "$case" "$build/no_counts"
  rm "$build/no_counts/counts.reg"
  run_bad no_counts "no counts.reg"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
