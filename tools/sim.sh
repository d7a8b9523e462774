#!/usr/bin/env bash
# tools/sim.sh TOP FILELIST LOG: one four-state run of poppy, the exit status passed on
set -euo pipefail

top=$1
files=$2
log=$3

# Cell models run without their specify blocks, since the netlists carry no delays.
poppy sim -f "$files" --top "$top" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-1}" \
  --timescale 1ns/1ps -nospecify > "$log" 2>&1
