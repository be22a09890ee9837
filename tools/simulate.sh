#!/bin/bash
# Four-state simulation
set -euo pipefail

usage="usage: simulate.sh --top TOP --files LIST [--gates] [--define NAME[=VALUE]]... [--plusarg WORD]... [--seed N]"
top=""
files=""
seed=1
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --files) files=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --define) options+=("-D$2"); shift 2 ;;
    --plusarg) options+=("+$2"); shift 2 ;;
    # Run cell models without their timing paths and checks
    --gates) options+=(-nospecify); shift ;;
    *) echo "simulate.sh: unknown option $1"; echo "$usage"; exit 2 ;;
  esac
done
[ -n "$top" ] && [ -n "$files" ] || { echo "$usage"; exit 2; }
[ -f "$files" ] || { echo "simulate.sh: missing file list $files"; exit 2; }
command -v poppy > /dev/null || { echo "simulate.sh: the simulator (poppy) is not on PATH, see tools/README.rst"; exit 2; }

# Keep to the machine share that THREADS gives
threads=${THREADS:-2}
exec poppy sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  "${options[@]}"
