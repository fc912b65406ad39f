#!/usr/bin/env bash
# Writes the chain lengths that the scan stitch reported, a line a chain
# (chain, flops), and fails unless they add up to the scan flops of the
# netlists.
# usage: tests/scan/chain_lengths.sh slice STITCH_LOG NETLIST
#        tests/scan/chain_lengths.sh top SLICE_STITCH_LOG SLICE_NETLIST TOP_STITCH_LOG TOP_NETLIST
set -eu

# "scan_stitch: chain N has M flops" as "N M"
reported() {
  sed -n 's/^scan_stitch: chain \([0-9][0-9]*\) has \([0-9][0-9]*\) flops.*/\1 \2/p' "$1"
}

scan_flops() {
  awk '$1 ~ /^SDFH/ {count++} END {print count + 0}' "$1"
}

level=$1
for file in "${@:2}"; do
  [ -f "$file" ] || { echo "missing input: $file" >&2; exit 2; }
done
case "$level" in
  slice)
    [ $# -eq 3 ] || { echo "usage: $0 slice STITCH_LOG NETLIST" >&2; exit 2; }
    lengths=$(reported "$2")
    expected=$(scan_flops "$3")
    ;;
  top)
    [ $# -eq 5 ] || { echo "usage: $0 top SLICE_STITCH_LOG SLICE_NETLIST TOP_STITCH_LOG TOP_NETLIST" >&2; exit 2; }

    # slice s carries chains 4s to 4s + 3; the top's own chains keep their port numbers
    slice_lengths=$(reported "$2")
    lengths=$(for slice in 0 1 2 3 4 5 6 7; do
      echo "$slice_lengths" | awk -v slice=$slice 'NF == 2 {print 4 * slice + $1, $2}'
    done; reported "$4")
    expected=$(( 8 * $(scan_flops "$3") + $(scan_flops "$5") ))
    ;;
  *)
    echo "unknown level $level" >&2
    exit 2
    ;;
esac

if [ -z "$lengths" ]; then
  echo "no chain lengths in the stitch log" >&2
  exit 1
fi
total=$(echo "$lengths" | awk '{sum += $2} END {print sum}')
if [ "$total" -ne "$expected" ]; then
  echo "the stitch log gives $total flops in its chains, the netlists hold $expected scan flops" >&2
  exit 1
fi
echo "$lengths"
