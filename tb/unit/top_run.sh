#!/usr/bin/env bash
# Build and run the top level's unit benches in the simulator.
# Usage: tb/unit/top_run.sh [bench ...]   (default: every top_*_tb.sv)
# BUILD_DIR sets the build folder. The reset bench needs the partition: it
# takes rtl/port/, or the files in PORT_RTL when that is set.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top-unit}
jobs=${THREADS:-4}

common=(
  "$root/rtl/common/tso_pkg.sv"
  "$root/rtl/common/tso_sync.sv"
  "$root/rtl/common/tso_reset_sync.sv"
  "$root/rtl/common/tso_clock_gate.sv"
  "$root/rtl/common/tso_regfile_128x64.sv"
  "$root/rtl/common/tso_ram_256x128.sv"
  "$root/rtl/common/tso_ram_64x256.sv"
)
top_rtl=("$root"/rtl/top/tso_*.sv)
models=("$root"/tb/models/*.sv)

if [[ -n "${PORT_RTL:-}" ]]; then
  read -r -a port_rtl <<< "$PORT_RTL"
else
  port_rtl=("$root"/rtl/port/*_pkg.sv)
  for file in "$root"/rtl/port/*.sv; do
    [[ $file == *_pkg.sv ]] || port_rtl+=("$file")
  done
fi

if [[ $# -gt 0 ]]; then
  benches=("$@")
else
  benches=()
  for file in "$root"/tb/unit/top_*_tb.sv; do
    benches+=("$(basename "$file" .sv)")
  done
fi

passed=0
failed=0
for bench in "${benches[@]}"; do
  dir=$build/$bench
  mkdir -p "$dir"
  files=("${common[@]}" "${models[@]}" "${top_rtl[@]}")
  if [[ $bench == top_reset_tb ]]; then
    files+=("${port_rtl[@]}")
  fi
  for helper in "$root"/tb/unit/top_*.sv; do
    [[ $helper == *_tb.sv ]] || files+=("$helper")
  done
  files+=("$root/tb/unit/$bench.sv")

  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" --Mdir "$dir/obj" -o sim "${files[@]}" > "$dir/build.log" 2>&1; then
    echo "$bench: FAIL, did not build (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi

  timeout 900 "$dir/obj/sim" > "$dir/run.log" 2>&1
  status=$?
  result=$(grep -E "^${bench%_tb}: (PASS|FAIL)" "$dir/run.log" | tail -1)
  if [[ $status -eq 0 && $result == *": PASS"* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep ERROR "$dir/run.log" | head -20
  fi
  echo "${result:-$bench: FAIL, no result line (exit $status)}"
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
