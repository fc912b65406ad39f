#!/usr/bin/env bash
# MBIST through the TAP on the netlists of the top and the slice, with the
# SRAM model that is given.
# usage: tests/mbist/run_mbist.sh OUT_DIR TOP_NETLIST SLICE_NETLIST SRAM_MODEL
set -u
cd "$(dirname "$0")/../.."
source tests/sim_common.sh

out=$1
top_netlist=$2
slice_netlist=$3
sram_model=$4
need_files "$top_netlist" "$slice_netlist" "$sram_model" || exit 2
mkdir -p "$out"

tests/netlist_cells.sh "$out/cells" || exit 2
# the cell models last, so that their time scale stays theirs
{
  echo tests/mbist/dcmp_mbist_tb.sv
  echo "$sram_model"
  echo "$slice_netlist"
  echo "$top_netlist"
  echo "-f $out/cells/cells.f"
} > "$out/files.f"

echo "top netlist: $top_netlist"
echo "slice netlist: $slice_netlist, in each of the eight slices"
echo "SRAM model: $sram_model"
run_bench MBIST netlist dcmp_mbist_tb "$out/files.f" "$out/mbist.log"
status=$?
grep -E '^(IDCODE|MBIST_CTRL|MBIST_STAT|FAIL) ' "$out/mbist.log"
echo "$bench_verdict"
exit $status
