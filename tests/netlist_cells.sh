#!/usr/bin/env bash
# Writes a file list of the kit's cell models for gate-level simulation.
# usage: tests/netlist_cells.sh OUT_DIR
set -eu
out=$1
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit models its regular-Vt cells alone. The low and super-low Vt cells
# have the same functions, so renamed copies stand in for them.
models=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$stdcell/empty.v")
list=("${models[@]}")
for vt in L SL; do
  for file in "${models[@]}"; do
    copy="$out/$(basename "$file" .v)_$vt.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
    list+=("$copy")
  done
done
printf '%s\n' "${list[@]}" > "$out/cells.f"
