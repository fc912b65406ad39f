#!/usr/bin/env bash
# Four-state simulation of the top's RTL through power-up and each reset
# alone: no control output of the top or of a slice port may be unknown.
# usage: tests/reset/run_reset.sh OUT_DIR [REPLACEMENT ...]
# A replacement file stands in for the RTL file of the same name.
set -u
cd "$(dirname "$0")/../.."
source tests/sim_common.sh

out=$1
shift
need_files rtl/dcmp_slice.f rtl/dcmp_top.f "$@" || exit 2
mkdir -p "$out"

sed -e 's://.*$::' -e '/^[[:space:]]*$/d' rtl/dcmp_slice.f rtl/dcmp_top.f | awk '!seen[$0]++' > "$out/rtl.f"
for replacement in "$@"; do
  name=$(basename "$replacement")
  if ! grep -q "/$name\$" "$out/rtl.f"; then
    echo "no RTL file named $name"
    exit 2
  fi
  sed -i "s|^.*/$name\$|$replacement|" "$out/rtl.f"
  echo "replaced by $replacement"
done
{
  cat "$out/rtl.f"
  echo tb/models/fakeram_256x64.sv
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  echo tests/reset/dcmp_reset_tb.sv
} > "$out/files.f"
need_files $(cat "$out/files.f") || exit 2

run_bench RESET rtl dcmp_reset_tb "$out/files.f" "$out/reset.log"
status=$?
sed -n '/^cycles unknown /,/^RESET /p' "$out/reset.log" | grep -v -E '^(RESET |ERROR| )'
echo "$bench_verdict"
exit $status
