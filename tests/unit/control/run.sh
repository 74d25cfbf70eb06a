#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/control/unit
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# Packages first, then every RTL file, then any extra sources given as arguments
sources=$(ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$')

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module brx_control_tb -Mdir "$out/obj" -o brx_control_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  $sources "$@" \
  tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  tests/unit/control/brx_control_tb.sv > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "BENCH FAIL"
    exit 1
  }

# An assertion stops the run before the testbench can print its verdict, and
# the simulator's report follows it, so the verdict is printed again last
"$out/obj/brx_control_tb" > "$out/run.log" 2>&1 || true
grep -v "BENCH PASS" "$out/run.log" || true
if grep -qx "BENCH PASS" "$out/run.log" && ! grep -q -e "BENCH FAIL" -e "%Error" "$out/run.log"; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
  exit 1
fi
