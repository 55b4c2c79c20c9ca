# ============================================================================
# kit_models.sh : ASAP7 cell models for netlist runs on Poppy
# ============================================================================
#
# Sourced by xcheck.sh and scan.sh. kit_models NETLIST DIR prints the model
# files that a netlist needs, one a line. The kit's models are typical RVT
# only, so each other threshold that the netlist uses gets a renamed copy in
# DIR without the primitives, which the RVT models define once for all.
# empty.v holds the tap, filler and decap cells of a placed netlist.

kit_models() {
  local netlist=$1
  local cells=$2
  local flow_home=${FLOW_HOME:-/opt/orfs/flow}
  local stdcell=$flow_home/platforms/asap7/verilog/stdcell
  local models=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell"/empty.v)
  local vt model copy

  rm -rf "$cells"
  mkdir -p "$cells"
  printf '%s\n' "${models[@]}"
  for vt in L SL; do
    grep -q "_ASAP7_75t_$vt\b" "$netlist" || continue
    for model in "${models[@]}"; do
      copy=$cells/$vt.$(basename "$model")
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e '/^primitive/,/^endprimitive/d' "$model" > "$copy"
      echo "$copy"
    done
  done
}
