# Shell functions of the simulation checks, sourced by their drivers.

# Runs one bench and judges it by its own last verdict line (NAME PASS or
# NAME FAIL) and the simulator's exit code.
# Returns 0 on a pass, 1 on a failed check, and 2 when the run ended without
# a verdict (a build error, a crash or a time-out). The verdict is left in
# bench_verdict, for the driver to print after the bench's own lines.
# usage: run_bench NAME rtl|netlist TOP FILE_LIST LOG [PLUSARG ...]
run_bench() {
  local name=$1 kind=$2 top=$3 list=$4 log=$5
  shift 5
  local status=0
  local start=$SECONDS
  timeout "${SIM_TIMEOUT:-1200}" "${SIM_RUN:-tools/sim.sh}" "$kind" "$top" "$list" "$log" "$@" || status=$?
  local verdict
  verdict=$(grep -E "^$name (PASS|FAIL)" "$log" | tail -n 1)
  echo "run time $((SECONDS - start)) s, exit code $status, log $log"
  if [ $status -eq 124 ]; then
    bench_verdict="$name ERROR time-out after ${SIM_TIMEOUT:-1200} s"
    return 2
  fi
  case "$verdict" in
    "$name PASS"*)
      if [ $status -eq 0 ] && ! grep -q '^ERROR' "$log"; then
        bench_verdict=$verdict
        return 0
      fi
      grep -m 5 -A 1 '^ERROR' "$log"
      bench_verdict="$name ERROR the bench passed, but the simulator reported an error"
      return 2
      ;;
    "$name FAIL"*)
      grep -m 5 -A 1 '^ERROR' "$log"
      bench_verdict=$verdict
      return 1
      ;;
  esac
  tail -n 15 "$log"
  bench_verdict="$name ERROR no verdict"
  return 2
}

# Every file must be there.
# usage: need_files FILE ...
need_files() {
  local file missing=0
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "missing input: $file"
      missing=1
    fi
  done
  return $missing
}
