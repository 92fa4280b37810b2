#!/bin/sh
# Lane enable and restart unit bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tb/unit/lane"
build="${BUILD_DIR:-$root/build/unit}/lane"

# Run the normal bench, the listed misses, or both
mode=both
case "${1:-}" in
  normal|listed-misses) mode=$1; shift ;;
esac
seeds=${*:-1 2}

command -v verilator >/dev/null 2>&1 || { echo "FAIL: verilator not found"; exit 1; }
command -v python3 >/dev/null 2>&1 || { echo "FAIL: python3 not found"; exit 1; }
mkdir -p "$build"

rtl="$root/rtl"
sources="$rtl/vld_pkg.sv $rtl/clk_gate.sv $rtl/config_copy.sv $rtl/sram_512x32.sv
  $rtl/bs_start_code.sv $rtl/bs_window_advance.sv $rtl/bs_window_fill.sv $rtl/bs_window.sv $rtl/bs_frontend.sv
  $rtl/h264_expgolomb.sv $rtl/h264_value.sv $rtl/h264_cbp_map.sv $rtl/h264_mb_type.sv $rtl/h264_sub_mb_type.sv $rtl/h264_syntax.sv
  $rtl/mpeg2_address_vlc.sv $rtl/mpeg2_mb_type_vlc.sv $rtl/mpeg2_cbp_vlc.sv $rtl/mpeg2_motion_vlc.sv
  $rtl/mpeg2_mb_product.sv $rtl/mpeg2_syntax.sv $rtl/hdr_parser.sv
  $rtl/coef_token_table.sv $rtl/coef_length.sv $rtl/coef_level_value.sv $rtl/coef_level_decode.sv $rtl/coef_total_zeros.sv $rtl/coef_run_before.sv
  $rtl/coef_mpeg2_dct.sv $rtl/coef_neighbours.sv $rtl/coef_vld.sv
  $rtl/lane_rec.sv $rtl/vld_lane.sv $rtl/rec_arb.sv $rtl/legality.sv
  $rtl/ps_store_arbiter.sv $rtl/ps_store.sv
  $root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $root/tb/unit/sdlclkp_model.v"

echo "writing the streams and expected events in $build/vectors"
python3 "$here/lane_vectors.py" "$build/vectors" || { echo "FAIL: lane vectors"; exit 1; }

# Remove the last binary first, so that a failed build never runs it
echo "building the bench in $build"
rm -f "$build/obj/Vlane_tb"
if ! verilator --binary --timing -O2 --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_tb -Mdir "$build/obj" $sources "$here/lane_tb.sv" > "$build/build.log" 2>&1 ||
   [ ! -x "$build/obj/Vlane_tb" ]; then
  tail -n 30 "$build/build.log"
  echo "FAIL: bench did not build, see $build/build.log"
  exit 1
fi

status=0
if [ "$mode" != listed-misses ]; then
  for seed in $seeds; do
    log="$build/run_$seed.log"
    echo "running seed $seed"
    timeout 600 "$build/obj/Vlane_tb" +seed=$seed +vectors="$build/vectors" > "$log" 2>&1
    grep -E '^(phase|ERROR|PASS|FAIL|  )' "$log" | head -80
    grep -q '^PASS lane' "$log" || status=1
  done
fi

# Run the listed miss, which must fail exactly as listed
# Row 34 of the design review: the MPEG-2 parser writes word 0 of SPS 0, so the
# H.264 slices after a switch to MPEG-2 and back find their SPS unknown and
# give no event.
miss34="parameter sets across a switch of LANE_CONFIG (design review row 34)"
if [ "$mode" != normal ]; then
  seed=${seeds%% *}
  log="$build/listed_misses_34.log"
  echo "running the listed misses with seed $seed"
  timeout 600 "$build/obj/Vlane_tb" +seed=$seed +vectors="$build/vectors" +listed_misses=34 > "$log" 2>&1
  code=$?
  grep -E '^(listed|sets|ERROR|PASS|FAIL)' "$log" | head -30
  after="sets after the switch"
  errors=$(grep -c '^ERROR' "$log")
  lost=$(grep -c "^ERROR: $after lane 2: 0 events, expected *[1-9][0-9]*\$" "$log")
  kept=$(grep -c "^$after lane 2: \([0-9]*\) events, \1 expected, 0 mismatches\$" "$log")
  if [ $code -ne 0 ]; then
    echo "FAIL: the listed-miss run ended with exit code $code"
    status=1
  elif grep -q '^PASS lane' "$log" || { [ "$kept" -eq 1 ] && [ "$errors" -eq 0 ]; }; then
    echo "FAIL: listed miss now passes: $miss34"
    echo "  The check must be moved off the list of listed misses and run in the normal run."
    status=1
  elif [ "$lost" -eq 1 ] && [ "$errors" -eq 1 ]; then
    echo "listed miss still fails: $miss34, no event from the slices after the switch"
  else
    echo "FAIL: the listed miss failed in another way than listed ($errors errors, $lost for the lost events)"
    status=1
  fi
fi

if [ $status -eq 0 ]; then
  echo "PASS lane unit bench, mode $mode"
else
  echo "FAIL lane unit bench"
fi
exit $status
