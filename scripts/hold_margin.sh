#!/bin/sh
# hold_margin.sh DATABASE FLOW_SPEF SIGNOFF_TIMING_DIR OUT_DIR [BOUND_NS]
# Hold at ff, endpoint by endpoint and in each mode, on the flow's extraction
# against the slacks of sign-off's own run (its min RC). The flow's margin
# must cover the largest loss among the endpoints that the margin governs.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "HOLD MARGIN FAIL: $1"
  exit 1
}
[ $# -ge 4 ] || fail "arguments are DATABASE FLOW_SPEF SIGNOFF_TIMING_DIR OUT_DIR [BOUND_NS]"
db=$1
flow_spef=$2
signoff=$3
out=$4
bound=${5:-0.05}
pnr=${PNR_EXE:-openroad}
corner=ff_n40C_1v95
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log
for file in "$db" "$flow_spef" "$signoff/func/$corner/sta.tsv" "$signoff/shift/$corner/sta.tsv"; do
  [ -s "$file" ] || fail "no file at $file"
done
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
libs="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib $root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

for mode in func shift; do
  DATABASE=$db SDC=$root/constraints/brx_$mode.sdc SPEF=$flow_spef LIB_FILES="$libs" REPORT=$out/${mode}_flow.txt \
    "$pnr" -exit -no_splash -threads 4 "$root/scripts/hold_margin.tcl" > "$out/${mode}_flow.log" 2>&1
  [ -s "$out/${mode}_flow.txt" ] || { tail -5 "$out/${mode}_flow.log"; fail "no slacks in $mode on the flow's extraction"; }
done
python3 "$root/scripts/hold_margin.py" "$out" "$signoff" "$corner" "$bound"
