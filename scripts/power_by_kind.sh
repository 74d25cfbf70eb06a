#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

fail() {
  echo "POWER BY KIND FAIL: $1"
  exit 1
}

[ $# -ge 2 ] || fail "arguments are IDLE_POWER_OUT OUT [KINDS_CSV], with a dash or nothing for the own kinds"
records=$1
out=$2
kinds=${3:--}
pnr=${PNR_EXE:-openroad}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
views=$root/build/flow/views
lef_files="$flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib_files="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

# INPUTS
# The layout copies, the driver pin record and the power report of an idle
# power run, so that the figures here add up to its workload figure
for file in "$records/brx.def" "$records/brx.spef" "$records/workload_pins.saif" "$records/workload_power.txt" \
    $lef_files $lib_files; do
  [ -s "$file" ] || fail "no file at $file"
done
if [ "$kinds" != "-" ]; then
  [ -s "$kinds" ] || fail "no kind list at $kinds"
  kinds=$(cd "$(dirname "$kinds")" && pwd)/$(basename "$kinds")
fi
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -f "$out/report.txt" "$out/power.txt" "$out/instances.tsv" "$out/clock_nets.tsv" "$out/kinds.csv"

# ANALYSIS
LEF_FILES=$lef_files LIB_FILES=$lib_files DEF=$records/brx.def SPEF=$records/brx.spef \
  SDC=$root/constraints/brx_func.sdc SCOPE=brx_power_tb/bench/dut ACTIVITY=$records/workload_pins.saif \
  REFERENCE=$records/workload_power.txt KINDS=$kinds OUT=$out \
  "$pnr" -exit -no_splash -threads 4 "$here/power_by_kind.tcl" > "$out/power_by_kind.log" 2>&1
status=$?
[ -s "$out/report.txt" ] || { tail -5 "$out/power_by_kind.log"; fail "the analysis wrote no report (exit $status)"; }
cat "$out/report.txt"
[ $status -eq 0 ] || fail "the analysis stopped with exit $status"
case $(tail -1 "$out/report.txt") in
  "POWER BY KIND PASS") ;;
  "POWER BY KIND FAIL: "*) exit 1 ;;
  *) fail "the report gives no verdict" ;;
esac
