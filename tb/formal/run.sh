#!/usr/bin/env bash
# Equivalence proofs of mutants
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-$root/build}/formal"
rtl=$root/rtl
mkdir -p "$build"
command -v yosys > /dev/null || { echo "FAIL formal: yosys not found"; exit 1; }

coef_files="$rtl/coef_token_table.sv $rtl/coef_length.sv $rtl/coef_level_decode.sv $rtl/coef_level_value.sv
  $rtl/coef_total_zeros.sv $rtl/coef_mpeg2_dct.sv $rtl/coef_neighbours.sv $rtl/coef_vld.sv"

# Prove one changed copy of a unit against the RTL, and print the outcome
# Arguments: label, top module, changed file, the file it replaces, the signal left out, the other files
# The mutated signal is left out of the matching, because it differs by design. Every other register and
# output of the unit must still be proved equal.
prove() {
  local label=$1 top=$2 changed=$3 original=$4 signal=$5
  shift 5
  local others="$*"
  local script=$build/$label.ys
  echo "$signal" > "$build/$label.blacklist"
  cat > "$script" <<SCRIPT
read_slang $rtl/vld_pkg.sv $others $original --top $top
proc; memory; flatten; async2sync; opt_clean
rename $top gold
design -stash gold
read_slang $rtl/vld_pkg.sv $others $changed --top $top
proc; memory; flatten; async2sync; opt_clean
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $build/$label.blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
  if timeout 900 yosys -q -l "$build/$label.log" "$script" > /dev/null 2>&1; then
    echo "formal: $label proved equivalent ($(grep -m1 'Of those cells' "$build/$label.log" | sed 's/^ *//'))"
    return 0
  fi
  if grep -q 'unproven \$equiv cells' "$build/$label.log"; then
    echo "formal: $label not equivalent ($(grep -m1 'Of those cells' "$build/$label.log" | sed 's/^ *//'))"
    return 1
  fi
  echo "formal: $label did not finish, see $build/$label.log"
  return 2
}

# Make a changed copy with sed, and stop if the change did not apply
mutate() {
  local original=$1 copy=$2 expression=$3
  sed "$expression" "$original" > "$copy"
  if cmp -s "$original" "$copy"; then
    echo "FAIL formal: $copy is unchanged"
    exit 1
  fi
}

# Check every mutant with a control, which changes the unit and must fail its proof
failed=0

# Record pop without its rec_valid term, and with rec_ready held high as the control
echo "formal: lane_rec, rec_valid stuck at 1 in pop"
mutate "$rtl/lane_rec.sv" "$build/lane_rec_pop.sv" "s/assign pop = rec_valid && rec_ready;/assign pop = 1'b1 \&\& rec_ready;/"
mutate "$rtl/lane_rec.sv" "$build/lane_rec_pop_control.sv" "s/assign pop = rec_valid && rec_ready;/assign pop = rec_valid \&\& 1'b1;/"
prove lane_rec_pop lane_rec "$build/lane_rec_pop.sv" "$rtl/lane_rec.sv" pop || failed=1
if prove lane_rec_pop_control lane_rec "$build/lane_rec_pop_control.sv" "$rtl/lane_rec.sv" pop; then
  echo "FAIL formal: the control mutant of lane_rec was proved equivalent"
  failed=1
fi

# The run_before fit with !match stuck at 1, proved inside coef_vld, whose room vector is a thermometer code of
# win_block_bits, and the fit of a missing code at one bit as the control
echo "formal: coef_run_before, !match stuck at 1 in fits, inside coef_vld"
mutate "$rtl/coef_run_before.sv" "$build/coef_run_before_fits.sv" "s/(!match \&\& room\[11\])/(1'b1 \&\& room[11])/"
mutate "$rtl/coef_run_before.sv" "$build/coef_run_before_fits_control.sv" "s/(!match \&\& room\[11\])/(!match \&\& room[1])/"
prove coef_run_before_fits coef_vld "$build/coef_run_before_fits.sv" "$rtl/coef_run_before.sv" u_run.fits $coef_files \
  || failed=1
if prove coef_run_before_fits_control coef_vld "$build/coef_run_before_fits_control.sv" "$rtl/coef_run_before.sv" \
    u_run.fits $coef_files; then
  echo "FAIL formal: the control mutant of coef_run_before was proved equivalent"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "PASS formal: both mutants proved equivalent, both controls refuted"
else
  echo "FAIL formal"
  exit 1
fi
