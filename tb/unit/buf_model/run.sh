#!/bin/sh
# Buffer model unit bench
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# Run the bench with four lanes and with five and then the listed misses of both, the normal runs
# alone ("normal", or "four" or "five" for one build), the listed misses alone, expect a wrong
# event with "bad", or put a mutant into each lane in turn with "mutant NAME"; the bench must fail
# "bad" and every mutant. "compare REV" runs the model beside the one of revision REV instead.
mode=${1:-all}
mutant=${2:-}
case "$mode" in
  all|normal|four|five|listed-misses|bad) ;;
  compare) [ -n "$mutant" ] || { echo "usage: run.sh compare REV"; exit 1; } ;;
  mutant)
    case "$mutant" in
      select_without_overflow|start_keeps_overflow) ;;
      *) echo "usage: run.sh mutant select_without_overflow|start_keeps_overflow"; exit 1 ;;
    esac ;;
  *) echo "usage: run.sh [normal|four|five|listed-misses|bad|mutant NAME|compare REV]"; exit 1 ;;
esac

command -v verilator > /dev/null || { echo "buf_model: FAIL (verilator not found)"; exit 1; }

# Build one bench, with the name of the build and its defines
build() {
  dir="${BUILD_DIR:-$root/build/unit}/buf_model-$1"
  shift
  mkdir -p "$dir"
  rm -f "$dir/Vbuf_model_tb"
  echo "buf_model: building in $dir"
  verilator --binary --timing -O2 --threads 1 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL "$@" \
    --top-module buf_model_tb -Mdir "$dir" -j 2 \
    "$root/rtl/vld_pkg.sv" "${model_file:-$root/rtl/buf_model.sv}" "$root/rtl/cfg_regs.sv" "$root/rtl/sram_256x32.sv" \
    "$root/rtl/clk_gate.sv" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tb/unit/sdlclkp_model.v" \
    "$here/buf_model_tb.sv" > "$dir/build.log" 2>&1 || { cat "$dir/build.log"; echo "buf_model: FAIL (build)"; return 1; }
  grep "%Warning" "$dir/build.log" | grep -v "buf_model_tb.sv\|tb/models\|sdlclkp_model\|vld_pkg.sv" || true
}

# Run the normal bench of one build
run() {
  echo "buf_model: running the $1 build"
  "$dir/Vbuf_model_tb" | tee "$dir/run.log"
  grep -q "^buf_model_tb: PASS" "$dir/run.log"
}

# Run the listed misses of one build, which must fail exactly as listed
# Row 35 of the design review: at 2 LANES spacing the engine has no spare cycle, so a hold of the
# output beyond 2 LANES cycles in all fills the start places and folds starts.
# Row 37: after a restart the model reports BUFFER_OVERFLOW again although the fullness never
# returned to the size.
listed() {
  echo "buf_model: running the listed misses with $1 lanes"
  "$dir/Vbuf_model_tb" +listed_misses > "$dir/listed_misses.log" 2>&1
  code=$?
  grep "^buf_model_tb: " "$dir/listed_misses.log"
  errors=$(grep -c "^FAIL" "$dir/listed_misses.log")
  if [ $code -ne 0 ]; then
    echo "buf_model: FAIL (the listed-miss run with $1 lanes ended with exit code $code)"
    return 1
  fi
  status_listed=0
  if grep -q "^buf_model_tb:   $2\$" "$dir/listed_misses.log"; then
    echo "buf_model: listed miss still fails with $1 lanes: output held beyond 2 LANES cycles (design review row 35)"
  else
    echo "buf_model: FAIL (listed miss of design review row 35 with $1 lanes no longer fails as listed)"
    status_listed=1
  fi
  if grep -q "^buf_model_tb:   $3\$" "$dir/listed_misses.log"; then
    echo "buf_model: listed miss still fails with $1 lanes: second overflow after a restart (design review row 37)"
  else
    echo "buf_model: FAIL (listed miss of design review row 37 with $1 lanes no longer fails as listed)"
    status_listed=1
  fi
  if ! grep -q "^buf_model_tb: FAIL ($4 errors)\$" "$dir/listed_misses.log" || [ "$errors" -lt 1 ]; then
    echo "buf_model: FAIL (the listed misses with $1 lanes failed in another way than listed)"
    status_listed=1
  fi
  return $status_listed
}

# Compare the events with those of the model of an earlier revision, cycle by cycle, under random
# stimulus with three, four and five lanes and ten seeds each
# Size writes come at least two cycles apart, as the ring node issues them.
if [ "$mode" = compare ]; then
  rev=$mutant
  dir="${BUILD_DIR:-$root/build/unit}/buf_model-compare"
  mkdir -p "$dir"
  command -v git > /dev/null || { echo "buf_model: FAIL (git not found)"; exit 1; }
  git -C "$root" show "$rev:rtl/buf_model.sv" > "$dir/reference.sv" \
    || { echo "buf_model: FAIL (no model at revision $rev)"; exit 1; }
  sed 's/^module buf_model$/module buf_model_reference/' "$dir/reference.sv" > "$dir/buf_model_reference.sv"
  grep -q "^module buf_model_reference" "$dir/buf_model_reference.sv" \
    || { echo "buf_model: FAIL (the model of $rev could not be renamed)"; exit 1; }
  status=0
  for lanes in THREE FOUR FIVE; do
    echo "buf_model: building the comparison with $(echo $lanes | tr A-Z a-z) lanes against $rev in $dir"
    rm -rf "$dir/$lanes"
    verilator --binary --timing -O2 --threads 1 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
      -DLANES_$lanes --top-module buf_model_compare_tb -Mdir "$dir/$lanes" -j 2 \
      "$root/rtl/vld_pkg.sv" "${model_file:-$root/rtl/buf_model.sv}" "$dir/buf_model_reference.sv" \
      "$root/rtl/sram_256x32.sv" "$root/rtl/clk_gate.sv" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
      "$root/tb/unit/sdlclkp_model.v" "$here/buf_model_compare_tb.sv" > "$dir/build_$lanes.log" 2>&1 \
      || { tail -20 "$dir/build_$lanes.log"; echo "buf_model: FAIL (build)"; exit 1; }
    for seed in 1 2 3 4 5 6 7 8 9 10; do
      log="$dir/run_${lanes}_$seed.log"
      "$dir/$lanes/Vbuf_model_compare_tb" +seed=$seed +cycles=300000 > "$log" 2>&1
      grep "^FAIL" "$log" | head -3
      grep "^buf_model_compare_tb: [0-9]" "$log" | tail -1
      if ! grep -q "^buf_model_compare_tb: PASS" "$log"; then
        grep "^buf_model_compare_tb: FAIL" "$log" || echo "buf_model: FAIL (seed $seed ended without a verdict)"
        status=1
      fi
    done
  done
  if [ $status -eq 0 ]; then
    echo "buf_model: PASS, same events as the model of $rev"
  else
    echo "buf_model: FAIL, events differ from the model of $rev"
  fi
  exit $status
fi

# Build the four-lane bench with the mutant in one lane at a time, and expect a failure for each
if [ "$mode" = mutant ]; then
  status=0
  for lane in 0 1 2 3; do
    dir="${BUILD_DIR:-$root/build/unit}/buf_model-$mutant-$lane"
    mkdir -p "$dir"
    model_file="$dir/buf_model.sv"
    case "$mutant" in
      # Leave the lane's overflow flag out of the service's select, as survivor 90 does
      select_without_overflow)
        sed "s/lane_overflowing = lane_overflowing | (overflowing\[n\] \& lane_hot\[n\]);/lane_overflowing = lane_overflowing | (overflowing[n] \& lane_hot[n] \& (n != $lane));/" \
          "$root/rtl/buf_model.sv" > "$model_file" ;;
      # Keep the lane's overflow flag at a start that finds the fullness within the size, as survivor 95 does
      start_keeps_overflow)
        sed "s/if (finish \&\& !engine_blind_now \&\& !engine_over \&\& !engine_size_stale) begin/if (finish \&\& !(engine_blind_now || n == $lane) \&\& !engine_over \&\& !engine_size_stale) begin/" \
          "$root/rtl/buf_model.sv" > "$model_file" ;;
    esac
    if cmp -s "$root/rtl/buf_model.sv" "$model_file"; then
      echo "buf_model: FAIL (the mutant $mutant could not be made)"
      exit 1
    fi
    echo "buf_model: mutant $mutant in lane $lane"
    build "$mutant-$lane" || exit 1
    "$dir/Vbuf_model_tb" > "$dir/run.log" 2>&1
    grep "^FAIL" "$dir/run.log" | head -3
    grep "^buf_model_tb: FAIL\|^buf_model_tb: PASS" "$dir/run.log"
    if grep -q "^buf_model_tb: PASS" "$dir/run.log" || ! grep -q "^buf_model_tb: FAIL" "$dir/run.log"; then
      echo "buf_model: FAIL (the bench passed the mutant $mutant in lane $lane)"
      status=1
    fi
  done
  if [ $status -eq 0 ]; then
    echo "buf_model: PASS, mutant $mutant failed in every lane"
  fi
  exit $status
fi

if [ "$mode" = "bad" ]; then
  build bad -DBAD_INPUT || exit 1
  run bad
  exit $?
fi

status=0
if [ "$mode" != five ]; then
  if build four; then
    if [ "$mode" != listed-misses ]; then
      run four || status=1
    fi
    if [ "$mode" = all ] || [ "$mode" = listed-misses ]; then
      listed four "starts 8 cycles apart: 18 phases, 4656 events, 31 missing, 52 unexpected, 26 BUFFER_RANGE" \
        "second overflow after a restart: 2 errors" 85 || status=1
    fi
  else
    status=1
  fi
fi
if [ "$mode" != four ]; then
  if build five -DLANES_FIVE; then
    if [ "$mode" != listed-misses ]; then
      run five || status=1
    fi
    if [ "$mode" = all ] || [ "$mode" = listed-misses ]; then
      listed five "starts 10 cycles apart: 18 phases, 2940 events, 39 missing, 66 unexpected, 35 BUFFER_RANGE" \
        "second overflow after a restart: 2 errors" 107 || status=1
    fi
  else
    status=1
  fi
fi
if [ $status -eq 0 ]; then
  echo "buf_model: PASS, mode $mode"
else
  echo "buf_model: FAIL, mode $mode"
fi
exit $status
