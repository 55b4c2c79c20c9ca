#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : prediction core and luma sequencer unit tests
# ============================================================================
# Usage: run_tests.sh [build folder]. The build folder defaults to a new
# temporary folder, so that nothing is written into the checkout.

set -u
here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$(mktemp -d)}
mkdir -p "$build"

compile() {
  verilator --binary --timing --timescale 1ns/100ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 \
    -F "$here/$1.f" --top-module "$1_tb" -Mdir "$build/$1" > "$build/$1.log" 2>&1
}

passed=0
failed=0

run() {
  local name=$1
  shift
  if "$build/$name/V${name}_tb" "$@" > "$build/run.log" 2>&1 && grep -q "^1 passed" "$build/run.log"; then
    passed=$((passed + 1))
    echo "pass $name $*"
  else
    failed=$((failed + 1))
    echo "FAIL $name $*"
    tail -5 "$build/run.log"
  fi
}

compile pred_core || { echo "pred_core build failed, see $build/pred_core.log"; exit 1; }
compile seq_luma || { echo "seq_luma build failed, see $build/seq_luma.log"; exit 1; }

# every mode at every size, CCLM availability, back-pressure, latency
run pred_core +test=sweep
run pred_core +test=sweep +ready=60 +cclm_delay=5 +colum=70 +seed=2
run pred_core +test=cclm
run pred_core +test=cclm +cclm_delay=6 +colum=60 +ready=70 +seed=3
run pred_core +test=random +jobs=600 +ready=60 +gap=3 +cclm_delay=10 +colum=70 +seed=5
run pred_core +test=small +jobs=2000 +ready=50 +cclm_delay=3 +colum=80 +seed=9
run pred_core +test=small +jobs=600 +gap=16 +cclm_delay=0 +seed=12
run pred_core +test=random +jobs=300 +gap=20 +cclm_delay=12 +seed=14

# pictures in 64 and 128 CTUs, partial units, stalls everywhere
run seq_luma +seed=1
run seq_luma +seed=3 +ctu128 +width=256 +height=256 +stall=40
run seq_luma +seed=4 +ctu128 +width=200 +height=136
run seq_luma +seed=5 +width=64 +height=256
run seq_luma +seed=7 +width=1000 +height=72 +stall=50
run seq_luma +seed=8 +ctu128 +width=392 +height=264 +stall=0 +cclm=100
run seq_luma +seed=9 +width=4096 +height=128 +stall=10
run seq_luma +seed=10 +ctu128 +width=4096 +height=264 +stall=30
run seq_luma +seed=11 +ctu128 +column_first +width=392 +height=264 +stall=20

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
