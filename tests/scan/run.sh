#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-$root/build/flow/results/sky130hd/brx/base/3_place.v}
build=${2:-$root/build/checks/scan}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

# NETLIST COPY
# The flow may rewrite its result while the check runs, so a copy is simulated
[ -f "$netlist" ] || fail "no netlist at $netlist"
if [ "$netlist" != "$build/brx_place.v" ]; then
  cp "$netlist" "$build/brx_place.v" || fail "cannot copy $netlist"
fi

# CHAINS
python3 "$here/chains.py" "$build/brx_place.v" "$build/lengths.txt"
traced=$?

# BUILD
start=$(date +%s)
# The shift runs for seconds, so the C++ is built without optimization to save
# minutes of compile time on 200,000 cell instances
verilator --binary --timing -j 4 --threads 1 -O1 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -DFUNCTIONAL -DUNIT_DELAY= \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module brx_scan_tb --Mdir "$build/obj" -o brx_scan_tb \
  "$models/primitives.v" "$models/sky130_fd_sc_hd.v" \
  "$root/tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
  "$build/brx_place.v" "$here/brx_scan_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "the netlist did not build"; }
built=$(date +%s)

# SHIFT
# Plusargs given on the command line come first and so override the traced lengths
"$build/obj/brx_scan_tb" "$@" $(cat "$build/lengths.txt") > "$build/shift.log" 2>&1
grep -v '^- ' "$build/shift.log" | grep -v '^SCAN '
finished=$(date +%s)
echo "build $((built - start)) s, shift $((finished - built)) s"

[ "$traced" -eq 0 ] || fail "chain tracing found errors"
grep -q '^SCAN PASS$' "$build/shift.log" || fail "shift simulation failed"
echo "SCAN PASS"
