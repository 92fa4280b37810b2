#!/bin/sh
# Byte-stream front end unit bench

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/unit}/bs_frontend"
mkdir -p "$build"

rtl="$root/rtl/bs_frontend.sv $root/rtl/bs_start_code.sv $root/rtl/bs_window.sv $root/rtl/bs_window_advance.sv $root/rtl/bs_window_fill.sv"

# Put one fault into a copy of the RTL, which the bench must fail with seed 1
mutant=""
if [ "${1:-}" = "--mutant" ]; then
  mutant="${2:?mutant name}"
  shift 2
  build="$build/mutant_$mutant"
  mkdir -p "$build/mutant"
  cp $rtl "$build/mutant/"
  case "$mutant" in
    keep_emulation)
      # emulation-prevention bytes are no longer removed
      sed -i "s/emulation\[i\] = !mpeg2 .*;/emulation[i] = 1'b0;/" "$build/mutant/bs_start_code.sv" ;;
    skid_overrun)
      # es_ready grants one word more than the lane can hold
      sed -i "s/<= 4'd4);/<= 4'd5);/" "$build/mutant/bs_frontend.sv" ;;
    room_off_by_one)
      # the window takes a byte more than fits
      sed -i "s/fits\[i\] = count_q <= 7'(56 - 8 \* i);/fits[i] = count_q <= 7'(64 - 8 * i);/" "$build/mutant/bs_window.sv" ;;
    mpeg2_drop_zeros)
      # MPEG-2 drops the zeros ahead of a start code, as H.264 does
      sed -i -e "s/held\[i + 1\] = mpeg2 ? 2'd2 : 2'd0;/held[i + 1] = 2'd0;/" \
             -e "s/(mpeg2 || zero_run\[i\] <= 2'd2)/zero_run[i] <= 2'd2/" \
             -e "s/releases\[i\] || (mpeg2 \&\& present\[i\] \&\& word_zero\[i\])/releases[i]/" \
             "$build/mutant/bs_start_code.sv" ;;
    mpeg2_release_absent)
      # an absent zero byte beyond es_bytes releases the held MPEG-2 zeros
      sed -i "s/(mpeg2 \&\& present\[i\] \&\& word_zero\[i\])/(mpeg2 \&\& word_zero[i])/" "$build/mutant/bs_start_code.sv" ;;
    mpeg2_keep_prefix)
      # MPEG-2 keeps the first zero of a start code prefix
      sed -i "s/(mpeg2 \&\& present\[i\] \&\& word_zero\[i\])/(mpeg2 \&\& present[i])/" "$build/mutant/bs_start_code.sv" ;;
    tail_not_shown)
      # held H.264 zeros wait for the next word, as before the window showed them early
      sed -i "s/? held_q - shown_q : 2'd0;/? 2'd0 : 2'd0;/" "$build/mutant/bs_start_code.sv" ;;
    tail_not_withdrawn)
      # zeros shown early stay in the NAL unit when the next word drops them
      sed -i "s/assign withdraw = tail_withdraw != 2'd0 \&\& !seek;/assign withdraw = 1'b0;/" "$build/mutant/bs_window.sv" ;;
    tail_pushed_again)
      # a zero shown early is pushed into the FIFO again when the next word releases it
      sed -i "s/ \&\& shown_q != held_q \&\&/ \&\&/" "$build/mutant/bs_start_code.sv" ;;
    tail_dropped_by_zero)
      # a zero byte short of a third zero in a row drops the held zeros
      sed -i "/run_open = 1'b0;/,/run_dropped = 1'b1;/ s/end else if (zero_run\[i\] >= 2'd2) begin/end else if (!(zero_run[i] >= 2'd2)) begin/" \
        "$build/mutant/bs_start_code.sv" ;;
    *)
      echo "unknown mutant $mutant"
      exit 2 ;;
  esac
  if cmp -s "$build/mutant/bs_start_code.sv" "$root/rtl/bs_start_code.sv" &&
     cmp -s "$build/mutant/bs_frontend.sv" "$root/rtl/bs_frontend.sv" &&
     cmp -s "$build/mutant/bs_window.sv" "$root/rtl/bs_window.sv"; then
    echo "mutant $mutant changed nothing"
    exit 2
  fi
  rtl="$build/mutant/bs_frontend.sv $build/mutant/bs_start_code.sv $build/mutant/bs_window.sv $build/mutant/bs_window_advance.sv $build/mutant/bs_window_fill.sv"
fi

seeds="$*"
if [ -z "$seeds" ]; then
  seeds="1 2 3"
fi

echo "compiling bs_frontend bench"
rm -f "$build/bench.vvp"
if ! iverilog -g2012 -Wall -Wno-timescale -o "$build/bench.vvp" \
    "$root/tb/unit/bs_frontend/bs_frontend_tb.sv" $rtl > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "FAIL bs_frontend: compile error"
  exit 1
fi

status=0

# Run the bench with every seed
for seed in $seeds; do
  echo "running seed $seed"
  log="$build/seed_$seed.log"
  timeout 600 vvp -n "$build/bench.vvp" +seed="$seed" > "$log" 2>&1
  code=$?
  cat "$log"
  if [ $code -ne 0 ] || ! grep -q "^PASS bs_frontend seed $seed\$" "$log"; then
    echo "seed $seed failed (exit code $code)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS bs_frontend: seeds $seeds"
else
  echo "FAIL bs_frontend"
fi
exit $status
