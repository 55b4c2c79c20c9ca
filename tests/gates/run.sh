#!/bin/bash
# ============================================================================
# run.sh : clock gate check around the top-level bench
# ============================================================================
#
# tests/gates/run.sh BUILD_DIR [RTL_DIR]
# RTL_DIR replaces rtl/ for a changed copy of the design. Every run must end
# with BENCH PASS and GATES PASS. The reset sweep starts from zeros: from a
# random start an assertion of the RTL fires at the first edge, before the
# reset has reached it, once the probes are bound.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
rtl=${2:-$root/rtl}
mkdir -p "$build"
cd "$root"

# design and bench sources as design.json lists them
python3 - "$rtl" > "$build/files.f" <<'PY'
import json, sys
design = json.load(open("design.json"))
rtl = sys.argv[1]
print("tb/models/ICGx1_ASAP7_75t_R.sv")
print("tb/models/fakeram_256x64.sv")
print("tb/models/fakeram_256x128.sv")
for path in design["files"]:
    print(rtl + path[3:] if path.startswith("rtl/") else path)
for path in design["bench"]["files"]:
    print(path)
print("tests/gates/gate_check_pkg.sv")
print("tests/gates/gate_probe.sv")
print("tests/gates/ilkley_cip_gates_tb.sv")
PY

verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 2 --output-split-cfuncs 1000 \
  -I"$rtl/common" --top-module ilkley_cip_gates_tb -f "$build/files.f" -Mdir "$build/obj" -o gates_tb \
  > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "gate check: build failed"; exit 1; }

status=0
while read -r name plusargs; do
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/gates_tb" +verilator+seed+1 $plusargs +period_ns=1 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && grep -q "^GATES PASS" "$log" && ! grep -q "^GATE ERROR\|%Error" "$log"; then
    echo "pass  $name: $(grep '^gate check' "$log")"
  else
    echo "FAIL  $name"
    grep -m 8 "GATE ERROR\|ERROR\|%Error\|gate check" "$log"
    status=1
  fi
done <<'RUNS'
gates         +test=gates +seed=12
reset_core    +test=reset_core +seed=8
reset_fabric  +test=reset_fabric +seed=9
reset_sweep   +test=reset_sweep +seed=10
RUNS
exit $status
