#!/bin/sh
# Runs one simulation of an own testbench: file list, top, seed, and "netlist" for a gate-level run.
files=$1
top=$2
seed=$3
case "$4" in
  netlist) exec poppy sim -f "$files" -nospecify --top "$top" --seed "$seed" ;;
  *) exec poppy sim -f "$files" --top "$top" --seed "$seed" ;;
esac
