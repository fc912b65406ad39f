#!/bin/bash
# usage: tools/equiv.sh TOP FILELIST NETLIST STAGES WORKDIR JOB LIBS...
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with the inputs in in/ below it.
set -euo pipefail
top=$1 filelist=$2 netlist=$3 stages=$4 work=$5 job=$6
shift 6

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/equiv.log"
mkdir -p "$work/in/lib"
cp "$@" "$work/in/lib/"
gunzip -f "$work"/in/lib/*.gz
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

gatesyn ref --threads "${THREADS:-4}" --top "$top" $(printf -- '--lib %s ' "$@") \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$filelist"

{
  cat "$job"
  echo "threads: ${THREADS:-4}"
  echo "liberty_files: [$(cd "$work" && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)]"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml 2>&1 | tee equiv.log
