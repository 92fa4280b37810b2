#!/usr/bin/env bash
# Coefficient VLC decoder unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/unit}/coef_vld"
seed=1
mutant=0
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed="$2"; shift 2 ;;
    --mutant) mutant=1; shift ;;
    --mutant-zero) mutant=2; shift ;;
    --mutant-chase) mutant=3; shift ;;
    --mutant-width) mutant=4; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

command -v verilator > /dev/null || { echo "FAIL coef_vld: verilator not found"; exit 1; }

rtl=(vld_pkg.sv coef_token_table.sv coef_length.sv coef_level_decode.sv coef_level_value.sv coef_total_zeros.sv coef_run_before.sv
     coef_mpeg2_dct.sv coef_neighbours.sv coef_vld.sv)

# Put one fault into a copy of the RTL, which the bench must fail
sources=()
if [ "$mutant" != 0 ]; then
  build="${BUILD_DIR:-$root/build/unit}/coef_vld_mutant$mutant"
  mkdir -p "$build/rtl"
  for f in "${rtl[@]}"; do cp "$root/rtl/$f" "$build/rtl/$f"; done
  if [ "$mutant" = 1 ]; then
    # Give TotalCoeff 1, TrailingOnes 1 of the 0 <= nC < 2 table a wrong count
    changed=coef_token_table.sv
    sed -i "s/16'b01??_????_????_????: entry_nc0 = token(5'd1, 2'd1, 5'd2);/16'b01??_????_????_????: entry_nc0 = token(5'd2, 2'd1, 5'd2);/" \
      "$build/rtl/$changed"
  elif [ "$mutant" = 2 ]; then
    # Write a count of 1 in every block of a skipped macroblock's entry
    changed=coef_neighbours.sv
    sed -i "s/assign nbr_p0_wdata = entry_write ? write_data : 32'd0;/assign nbr_p0_wdata = entry_write ? write_data : 32'h1111_1111;/" \
      "$build/rtl/$changed"
  elif [ "$mutant" = 3 ]; then
    # Hold bit 9 of the entry's address at 1 where the zero writes resume after an entry write
    changed=coef_neighbours.sv
    sed -i "s/assign chase_next = write_mb - row_mbs\[12:0\] + 13'd1;/assign chase_next = {write_mb[12:10], 1'b1, write_mb[8:0]} - row_mbs[12:0] + 13'd1;/" \
      "$build/rtl/$changed"
  else
    # Hold bit 6 of the width at 0 where a waiting entry ahead of the column tracker finds its column
    changed=coef_neighbours.sv
    sed -i "s/: write_delta < {7'd0, width};/: write_delta < {7'd0, 1'b0, width[5:0]};/" "$build/rtl/$changed"
  fi
  if cmp -s "$root/rtl/$changed" "$build/rtl/$changed"; then
    echo "FAIL coef_vld: the mutant could not be made"
    exit 1
  fi
  echo "coef_vld: building the mutant of $changed"
  for f in "${rtl[@]}"; do sources+=("$build/rtl/$f"); done
else
  for f in "${rtl[@]}"; do sources+=("$root/rtl/$f"); done
fi
mkdir -p "$build"

echo "coef_vld: building with Verilator in $build"
verilator --binary --timing -O2 -j 2 --top-module coef_vld_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" -o coef_vld_tb "${sources[@]}" "$root/tb/unit/coef_vld/coef_vld_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "FAIL coef_vld: build failed"; exit 1; }

echo "coef_vld: running seed $seed"
set +e
timeout 60 "$build/obj/coef_vld_tb" +seed="$seed" | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" != 0 ]; then
  echo "FAIL coef_vld: simulator exited with $status"
  exit 1
fi
if grep -q "^FAIL" "$build/run.log" || ! grep -q "^PASS coef_vld_tb" "$build/run.log"; then
  echo "FAIL coef_vld: the bench did not pass"
  exit 1
fi
echo "coef_vld: passed"
