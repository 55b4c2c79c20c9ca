#!/bin/bash
# ============================================================================
# run.sh : builds and runs the chroma loop testbench
# ============================================================================
#
# tb/unit/pred/run.sh BUILD_DIR
# Runs from the repository root. Every case compares the jobs handed to the
# prediction core, the chroma ports and the unit pulses with the reference.

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:?build folder}
mkdir -p "$build"

sed "s#^#$root/#" "$root/tb/unit/pred/pred_tb.f" > "$build/pred_tb.f"
verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module pred_tb -f "$build/pred_tb.f" -Mdir "$build/obj" -o pred_tb > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0

run() {
  if "$build/obj/pred_tb" +bit_exact=1 +luma_model=1 "$@" > "$build/case.log" 2>&1 \
     && grep -q "^PASS" "$build/case.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $*"
    grep -E "ERROR|Assert" "$build/case.log" | head -5
  fi
}

# 64 and 128 CTUs, picture edges
for seed in 1 2 3; do run +seed=$seed +pic_w=200 +pic_h=136 +ctu128=0; done
for seed in 4 5 6; do run +seed=$seed +pic_w=264 +pic_h=200 +ctu128=1; done
run +seed=7 +pic_w=136 +pic_h=72 +ctu128=1 +pictures=3

# back-pressure on one chroma group at a time
run +seed=9 +pic_w=200 +pic_h=136 +stall_cb=60
run +seed=11 +pic_w=200 +pic_h=136 +stall_cr=70 +ctu128=1

# 4x4 and 64x64 streams at full rate
run +seed=13 +pic_w=128 +pic_h=128 +only_small=1 +gap_header=0 +gap_residual=0
run +seed=14 +pic_w=256 +pic_h=128 +only_large=1 +gap_header=0 +gap_residual=0 +ctu128=1

# sparse headers, so that the loop bound is measured with an idle core
run +seed=17 +pic_w=264 +pic_h=200 +ctu128=1 +gap_header=97 +gap_residual=0

# residuals one TB at a time in the merged chroma stream order, as the
# transform delivers them, with cross-component TBs on the top rows of the
# lower units of 128 CTUs and joint Cb-Cr pairs
run +seed=21 +pic_w=200 +pic_h=136 +serial_residual=1 +joint=0 +cclm=30
run +seed=22 +pic_w=264 +pic_h=200 +ctu128=1 +serial_residual=1 +joint=0 +cclm=0
run +seed=23 +pic_w=264 +pic_h=200 +ctu128=1 +serial_residual=1 +joint=0 +cclm=30
run +seed=24 +pic_w=200 +pic_h=136 +serial_residual=1 +joint=10 +cclm=0
run +seed=25 +pic_w=264 +pic_h=200 +ctu128=1 +serial_residual=1 +joint=15 +cclm=40

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
