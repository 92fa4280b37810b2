#!/bin/sh
# H.264 syntax parser unit bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/unit}/h264_syntax"
# Run the six normal runs, or the two faulty inputs of "bad"
mode=${1:-normal}
case "$mode" in
  normal|bad) ;;
  *) echo "usage: run.sh [normal|bad]"; exit 1 ;;
esac

command -v verilator >/dev/null 2>&1 || { echo "FAIL: verilator not found"; exit 1; }
mkdir -p "$build"

# Remove the last binary first, so that a failed build never runs it
echo "building the bench in $build"
rm -f "$build/obj/Vh264_syntax_tb"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
    --top-module h264_syntax_tb -Mdir "$build/obj" -I"$root/tb/unit/h264_syntax" \
    "$root/rtl/vld_pkg.sv" "$root/rtl/h264_expgolomb.sv" "$root/rtl/h264_value.sv" "$root/rtl/h264_cbp_map.sv" \
    "$root/rtl/h264_mb_type.sv" "$root/rtl/h264_sub_mb_type.sv" "$root/rtl/h264_syntax.sv" \
    "$root/tb/unit/h264_syntax/h264_syntax_tb.sv" > "$build/build.log" 2>&1 ||
   [ ! -x "$build/obj/Vh264_syntax_tb" ]; then
  grep -E '%Error' "$build/build.log" | head -10
  echo "FAIL: bench did not build, see $build/build.log"
  exit 1
fi

# run one simulation and report its verdict
run() {
  log="$build/run_$1.log"
  shift
  echo "running $*"
  timeout 120 "$build/obj/Vh264_syntax_tb" "$@" > "$log" 2>&1
  grep -E '^(FAIL|ERROR)' "$log" | head -20
  grep -q '^PASS h264_syntax' "$log"
}

if [ "$mode" = "bad" ]; then
  if run bad +inject_bad; then
    echo "FAIL: the bench passed with a wrong table entry"
    exit 1
  fi
  echo "PASS: the bench caught the injected table entry"
  if run bad_tail +bad_tail; then
    echo "FAIL: the bench passed with a bit more before the held trailing bits"
    exit 1
  fi
  echo "PASS: the bench caught the bit before the held trailing bits"
  exit 0
fi

status=0
run plain +seed=1 || status=1
for seed in 2 3 4; do
  run "paced_$seed" +pace +seed=$seed || status=1
done
for seed in 5 6; do
  run "gapped_$seed" +pace +gap_high=60 +seed=$seed || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS h264_syntax unit bench, mode $mode"
else
  echo "FAIL h264_syntax unit bench"
fi
exit $status
