#!/bin/sh
# Gate-level run of an own testbench: file list, top, seed, then plusargs for the bench.
files=$1
top=$2
seed=$3
shift 3

threads=${SIM_THREADS:-4}

exec poppy sim -f "$files" -nospecify --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" "$@"
