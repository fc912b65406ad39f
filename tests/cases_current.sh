#!/usr/bin/env bash
# The committed case files are what the generator writes today.
set -eu
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
python3 model/gen_cases.py --out "$scratch" > /dev/null
status=0
for file in "$scratch"/*; do
  name=$(basename "$file")
  if ! cmp -s "$file" "tests/cases/$name"; then
    echo "tests/cases/$name differs from the generator's output"
    status=1
  fi
done
[ $status -eq 0 ] && echo "case files current"
exit $status
