#!/bin/sh
# Buffer model unit bench
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# Run the bench with four lanes, with five or both, or expect a wrong event with "bad", which the
# bench must fail
mode=${1:-both}
case "$mode" in
  both|four|five|bad) ;;
  *) echo "usage: run.sh [four|five|bad]"; exit 1 ;;
esac

command -v verilator > /dev/null || { echo "buf_model: FAIL (verilator not found)"; exit 1; }

# Build one bench and run it, with the name of the build and its defines
run() {
  build="${BUILD_DIR:-$root/build/unit}/buf_model-$1"
  shift
  mkdir -p "$build"
  rm -f "$build/Vbuf_model_tb"
  echo "buf_model: building in $build"
  verilator --binary --timing -O2 --threads 1 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL "$@" \
    --top-module buf_model_tb -Mdir "$build" -j 2 \
    "$root/rtl/vld_pkg.sv" "$root/rtl/buf_model.sv" "$root/rtl/cfg_regs.sv" "$root/rtl/sram_256x32.sv" \
    "$root/rtl/clk_gate.sv" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tb/unit/sdlclkp_model.v" \
    "$here/buf_model_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "buf_model: FAIL (build)"; return 1; }
  grep "%Warning" "$build/build.log" | grep -v "buf_model_tb.sv\|tb/models\|sdlclkp_model\|vld_pkg.sv" || true
  echo "buf_model: running"
  "$build/Vbuf_model_tb" | tee "$build/run.log"
  grep -q "^buf_model_tb: PASS" "$build/run.log"
}

if [ "$mode" = "bad" ]; then
  run bad -DBAD_INPUT
  exit $?
fi

status=0
if [ "$mode" != five ]; then
  run four || status=1
fi
if [ "$mode" != four ]; then
  run five -DLANES_FIVE || status=1
fi
exit $status
