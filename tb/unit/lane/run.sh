#!/bin/sh
# Lane enable and restart unit bench

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tb/unit/lane"
build="${BUILD_DIR:-$root/build/unit}/lane"

# Take the seeds, after an optional mode word
# The bench has no listed miss left, so normal is its only mode.
case "${1:-}" in
  normal) shift ;;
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
for seed in $seeds; do
  log="$build/run_$seed.log"
  echo "running seed $seed"
  timeout 600 "$build/obj/Vlane_tb" +seed=$seed +vectors="$build/vectors" > "$log" 2>&1
  grep -E '^(phase|ERROR|PASS|FAIL|  )' "$log" | head -80
  grep -q '^PASS lane' "$log" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS lane unit bench, seeds $seeds"
else
  echo "FAIL lane unit bench"
fi
exit $status
