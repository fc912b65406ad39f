#!/usr/bin/env bash
# Build the top-level testbench and run every run of it.
# usage: tests/run_bench.sh [run ...]
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-2}
period_ns=${PERIOD_NS:-1.176}
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(mix virus errors short latency rst_core rst_apb jtag mbist mbist_fault dispatch queue_reset)
fi

mkdir -p "$build"
files=$(sed -e 's://.*$::' tb/dcmp_tb.f | xargs)
if ! verilator --binary --timing -Wno-fatal --top-module dcmp_tb -Mdir "$build/obj" -j "$jobs" \
     $files > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  # stuck SRAM cells in slices 1, 2, 4 and 7
  extra=()
  [ "$run" = mbist_fault ] && extra=(+sram_fault=96)
  # registers start from random values, where zeros would hide an output that is not tied
  [ "$run" = jtag ] && extra=(+verilator+rand+reset+2)
  timeout 600 "$build/obj/Vdcmp_tb" "+test=$run" "${extra[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the simulator's own report lines start with a dash and follow the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-17s %-4s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$figure"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
