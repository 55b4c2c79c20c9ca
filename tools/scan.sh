#!/usr/bin/env bash
# ============================================================================
# scan.sh : scan chain trace and shift run on Poppy
# ============================================================================
#
#   tools/scan.sh NETLIST.v [--chains "core_clk:8 fabric_clk:1"] [--seed N] [--dir DIR]
#
# The chains are traced first, which gives the testbench each chain's length
# and polarity. A broken chain stops the check before the simulation.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tools/kit_models.sh"
poppy=${POPPY:-poppy}
chains=${SCAN_CHAINS:-core_clk:8 fabric_clk:1}
seed=1
run_dir=${BUILD:-$root/build}/scan
netlist=

while [ $# -gt 0 ]; do
  case $1 in
    --chains) chains=$2; shift 2 ;;
    --seed)   seed=$2; shift 2 ;;
    --dir)    run_dir=$2; shift 2 ;;
    -*)       echo "scan: unknown option $1" >&2; exit 2 ;;
    *)        netlist=$(realpath "$1"); shift ;;
  esac
done
if [ -z "$netlist" ]; then
  echo "scan: no netlist given" >&2
  exit 2
fi

mkdir -p "$run_dir"
run_dir=$(cd "$run_dir" && pwd)
files=$run_dir/files.f
log=$run_dir/scan.log

# ------------------------------------------------------------------ trace

kit_models "$netlist" "$run_dir/cells" > "$files"
ls "$root"/tb/models/fakeram_*.sv >> "$files"

status=0
python3 "$root/tests/scan/scan_chains.py" "$netlist" --chains "$chains" \
  --models $(cat "$files") --plusargs "$run_dir/plusargs.f" --list "$run_dir/chains.txt" \
  | tee "$run_dir/trace.txt" || status=$?
if [ $status -ne 0 ]; then
  echo "scan: the trace failed, no shift run"
  exit 1
fi

# ------------------------------------------------------------------ shift

echo "$netlist" >> "$files"
echo "$root/tests/scan/ilkley_cip_scan_tb.sv" >> "$files"
(cd "$run_dir" && "$poppy" sim -f "$files" -f "$run_dir/plusargs.f" --top ilkley_cip_scan_tb \
   --seed "$seed" --timescale 1ns/1ps -nospecify "+seed=$seed") > "$log" 2>&1 || status=$?

grep -E '^scan:|SCAN' "$log" || tail -20 "$log"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
  echo "scan: failed (simulator exit $status), log $log"
  exit 1
fi
