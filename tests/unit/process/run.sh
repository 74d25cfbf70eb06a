#!/bin/sh
set -e
bins=${1:-8}
shift || true
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/process/verilator_b$bins
mkdir -p "$work"
cd "$root"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -GBINS="$bins" --top-module process_tb --Mdir "$work" -o process_tb \
  rtl/brx_pkg.sv rtl/brx_cordic.sv rtl/brx_freq.sv rtl/brx_phase.sv rtl/brx_header.sv \
  rtl/brx_process.sv tests/unit/process/process_tb.sv > "$work/build.log"
"$work/process_tb" +verilator+quiet "$@" | tee "$work/run.log"
grep -v "^- " "$work/run.log" | tail -n 1 | grep -qx "BENCH PASS"
