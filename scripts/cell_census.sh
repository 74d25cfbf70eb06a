#!/bin/sh
# cell_census.sh RESULTS_DIR LOGS_DIR OUT_DIR [SYNTH_NETLIST]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "CELL CENSUS FAIL: $1"
  exit 1
}
[ $# -ge 3 ] || fail "arguments are RESULTS_DIR LOGS_DIR OUT_DIR [SYNTH_NETLIST]"
results=$(cd "$1" 2>/dev/null && pwd) || fail "no folder at $1"
logs=$(cd "$2" 2>/dev/null && pwd) || fail "no folder at $2"
out=$3
netlist=${4:-$results/1_2_yosys.v}
pnr=${PNR_EXE:-openroad}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=${PDK_ROOT:-/opt/pdk}
views=$(cd "$results/../../../.." && pwd)/views
sram=sky130_sram_2kbyte_1rw1r_32x512_8
mkdir -p "$out/lists" || fail "cannot make $out"
out=$(cd "$out" && pwd)
rm -f "$out"/lists/* "$out"/clock_* "$out"/netlist.* "$out"/routed_flow.* "$out"/*.csv "$out"/summary.* \
  "$out"/repair_logs.txt
[ -n "${SPEF_MAX:-}" ] || rm -f "$out"/6_final_max.*
[ -n "${SPEF_MIN:-}" ] || rm -f "$out"/6_final_min.*

required="1_synth 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt
  5_2_route 6_final"
for stage in $required; do
  [ -s "$results/$stage.odb" ] || fail "no database at $results/$stage.odb"
done
stages=$required
for stage in 5_3_fillcell 6_1_fill; do
  [ -s "$results/$stage.odb" ] && stages="$stages $stage"
done

# The flow's own copy of the constraints, since those that it writes name
# the slow library in set_driving_cell
sdc=${SDC:-$results/1_2_yosys.sdc}
for file in "$netlist" "$sdc" "$views/$sram.lef" "$views/${sram}_TT_1p8V_25C.lib"; do
  [ -s "$file" ] || fail "no file at $file"
done

# Runs a session with its log beside its output, and marks a failed one
session() {
  log=$1
  shift
  "$@" > "$log" 2>&1 || echo "exit $?" > "$log.failed"
}
passed() {
  [ -s "$1" ] && [ ! -e "$2.failed" ] || { tail -5 "$2"; fail "$3"; }
}

# INSTANCE LISTS
# One session for each database, four at a time
list_stage() {
  MODE=list DATABASE="$results/$1.odb" OUTPUT="$out/lists/$1.tsv" \
    session "$out/lists/$1.log" "$pnr" -exit -no_splash -threads 1 "$root/scripts/cell_census.tcl"
}
running=0
for stage in $stages; do
  list_stage "$stage" &
  running=$((running + 1))
  if [ $running -ge 4 ]; then
    wait
    running=0
  fi
done
wait
for stage in $stages; do
  passed "$out/lists/$stage.tsv" "$out/lists/$stage.log" "no instance list of $stage"
done

MODE=netlist DATABASE="$results/6_final.odb" OUTPUT="$out/netlist.tsv" \
  session "$out/netlist.log" "$pnr" -exit -no_splash -threads 1 "$root/scripts/cell_census.tcl"
passed "$out/netlist.tsv" "$out/netlist.log" "no netlist of 6_final"

# PARASITICS
# The max and min RC corners of the kit's rules, as the hand-off views take
# them, and the flow's own rules on the routed database ahead of the ECO.
# SPEF_MAX and SPEF_MIN name extracted files of the final database to use
# instead.
extract() {
  DATABASE=$1 LAYER_RC="$flow_home/platforms/sky130hd/setRC.tcl" RULES=$2 OUTPUT=$3 \
    session "${3%.spef}.log" "$pnr" -exit -no_splash -threads 2 "$root/scripts/views_spef.tcl"
}
rules=$kit/sky130A/libs.tech/openlane/rules.openrcx.sky130A
spef_max=${SPEF_MAX:-}
spef_min=${SPEF_MIN:-}
if [ -z "$spef_max" ]; then
  spef_max=$out/6_final_max.spef
  extract "$results/6_final.odb" "$rules.max.calibre" "$spef_max" &
fi
if [ -z "$spef_min" ]; then
  spef_min=$out/6_final_min.spef
  extract "$results/6_final.odb" "$rules.min.calibre" "$spef_min" &
fi
routed=$results/5_3_fillcell.odb
[ -s "$routed" ] || routed=$results/5_2_route.odb
extract "$routed" "$flow_home/platforms/sky130hd/rcx_patterns.rules" "$out/routed_flow.spef" &
wait
for spef in "$spef_max" "$spef_min" "$out/routed_flow.spef" "$results/6_final.spef"; do
  passed "$spef" "${spef%.spef}.log" "no parasitics at $spef"
done

# CLOCK AND SLACK SESSIONS
# Test inputs stay free as in the flow, so that scan paths are timed
lib_dir=$kit/sky130A/libs.ref/sky130_fd_sc_hd/lib
clock_session() {
  BRX_TEST_FREE=1 MODE=clock DATABASE=$4 OUTPUT="$out/clock_$1.tsv" SDC="$sdc" \
    LIB_FILES="$lib_dir/sky130_fd_sc_hd__$2.lib $views/${sram}_TT_1p8V_25C.lib" SPEF="$3" \
    session "$out/clock_$1.log" "$pnr" -exit -no_splash -threads 1 "$root/scripts/cell_census.tcl"
}
clock_session ss ss_100C_1v60 "$spef_max" "$results/6_final.odb" &
clock_session ff ff_n40C_1v95 "$spef_min" "$results/6_final.odb" &
clock_session ff_flow ff_n40C_1v95 "$results/6_final.spef" "$results/6_final.odb" &
clock_session ff_routed ff_n40C_1v95 "$out/routed_flow.spef" "$routed" &
wait
for session in ss ff ff_flow ff_routed; do
  passed "$out/clock_$session.tsv" "$out/clock_$session.log" "no timing figures of $session"
done

# SUMMARY
python3 "$root/scripts/cell_census.py" "$logs" "$out" "$netlist" > "$out/summary.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -5 "$out/summary.log"
  fail "summary stopped with exit $status"
fi
cat "$out/summary.txt"
echo "CELL CENSUS DONE: $out/census.csv, $out/summary.txt"
