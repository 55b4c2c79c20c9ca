#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset check of RTL or netlist on Poppy
# ============================================================================
#
#   tools/xcheck.sh [--netlist FILE.v | --patch FILE | --rtl DIR] [--extra FILE] [--seed N] [--dir DIR]
#
# A netlist runs on the kit's cell models with -nospecify. A patch is applied
# to a copy of rtl/ first.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source "$root/tools/kit_models.sh"
poppy=${POPPY:-poppy}
rtl_root=$root
netlist=
patch_file=
seed=1
run_dir=${BUILD:-$root/build}/xcheck
extras=()
plusargs=()

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --rtl)     rtl_root=$(realpath "$2"); shift 2 ;;
    --patch)   patch_file=$(realpath "$2"); shift 2 ;;
    --extra)   extras+=("$(realpath "$2")"); shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    --dir)     run_dir=$2; shift 2 ;;
    +*)        plusargs+=("$1"); shift ;;
    *)         echo "xcheck: unknown option $1" >&2; exit 2 ;;
  esac
done

mkdir -p "$run_dir"
run_dir=$(cd "$run_dir" && pwd)
files=$run_dir/files.f
log=$run_dir/xcheck.log

# ------------------------------------------------------------------ patched copy

if [ -n "$patch_file" ]; then
  rm -rf "$run_dir/patched"
  mkdir -p "$run_dir/patched"
  cp -r "$rtl_root/rtl" "$run_dir/patched/rtl"
  if ! patch -s -p1 -d "$run_dir/patched" < "$patch_file"; then
    echo "xcheck: $patch_file does not apply to this RTL" >&2
    exit 2
  fi
  rtl_root=$run_dir/patched
fi

# ------------------------------------------------------------------ sources

: > "$files"
if [ -z "$netlist" ]; then
  # packages ahead of the units that import them, others in name order
  packages="rtl/common/ilkley_pkg.sv rtl/itx/itx_pkg.sv rtl/pred/pred_pkg.sv rtl/pred/pred_core_pkg.sv"
  for file in $(cd "$rtl_root" && find rtl -name '*_pkg.sv' | LC_ALL=C sort); do
    case " $packages " in
      *" $file "*) ;;
      *) packages="$packages $file" ;;
    esac
  done
  for file in $packages; do
    echo "$rtl_root/$file" >> "$files"
  done
  (cd "$rtl_root" && find rtl -name '*.sv' | LC_ALL=C sort) | while read -r file; do
    case " $packages " in
      *" $file "*) ;;
      *) echo "$rtl_root/$file" >> "$files" ;;
    esac
  done
  ls "$root"/tb/models/*.sv >> "$files"
  options=()
else
  kit_models "$netlist" "$run_dir/cells" >> "$files"
  ls "$root"/tb/models/fakeram_*.sv >> "$files"
  echo "$netlist" >> "$files"
  options=(-nospecify)
fi
for file in "${extras[@]}"; do
  echo "$file" >> "$files"
done
echo "$root/tests/xcheck/ilkley_cip_xcheck_tb.sv" >> "$files"

# ------------------------------------------------------------------ run

status=0
(cd "$run_dir" && "$poppy" sim -f "$files" --top ilkley_cip_xcheck_tb --seed "$seed" --timescale 1ns/1ps \
   "${options[@]}" "${plusargs[@]}") > "$log" 2>&1 || status=$?

grep -E '^xcheck:|XCHECK' "$log" || tail -20 "$log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: failed (simulator exit $status), log $log"
  exit 1
fi
