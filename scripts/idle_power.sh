#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)

fail() {
  echo "IDLE POWER FAIL: $1"
  exit 1
}

[ $# -ge 4 ] || fail "arguments are NETLIST DEF SPEF OUT [PLUSARGS], with a dash for SPEF when there is none"
netlist=$1
def=$2
spef=$3
out=$4
shift 4
power_exe=${POWER_EXE:-openroad}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
models=$kit/sky130_fd_sc_hd/verilog
views=$root/build/flow/views
lef_files="$flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib_files="$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
start=$(date +%s)

# INPUTS
# The flow may rewrite its results during the run, so copies are used
for file in "$netlist" "$def" $lef_files $lib_files; do
  [ -s "$file" ] || fail "no file at $file"
done
cp "$netlist" "$out/brx.v" || fail "cannot copy $netlist"
cp "$def" "$out/brx.def" || fail "cannot copy $def"
if [ "$spef" != "-" ]; then
  [ -s "$spef" ] || fail "no file at $spef"
  cp "$spef" "$out/brx.spef" || fail "cannot copy $spef"
  spef=$out/brx.spef
fi

# FILE LIST
listing=$out/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-I$root/tb"
  echo "-v $models/primitives.v"
  echo "-v $models/sky130_fd_sc_hd.v"
  echo "$root/tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
  echo "$out/brx.v"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json" |
    sed "s|^|$root/|"
  echo "$root/tests/power/brx_power_tb.sv"
} > "$listing" || fail "cannot read the bench files from design.json"

simulate() {
  (cd "$root" && tools/simulate_netlist.sh "$listing" brx_power_tb "$@")
}

# Prints the number of the first line that starts with the given words
figure() {
  sed -n "s/^$1 \([0-9][0-9]*\)$/\1/p" "$2" | head -1
}

# IDLE RUN
# A whole run gives the verdict and the window between disarming and the
# end of the idle stretch. Every run starts from the same seed, so a second
# run stopped at the window's end repeats it. Further arguments are plusargs
# of that second run.
simulate - - 0 +test=idle > "$out/idle_whole.log" 2>&1
status=$?
grep -q '^BENCH PASS$' "$out/idle_whole.log" && [ $status -eq 0 ] \
  || { grep -m1 'BENCH FAIL' "$out/idle_whole.log"; fail "the idle run on the netlist failed (exit $status)"; }
idle_start=$(figure "FIGURE idle_start_ns" "$out/idle_whole.log")
idle_end=$(figure "FIGURE idle_end_ns" "$out/idle_whole.log")
reset_end=$(figure "ACTIVITY reset_end_ps" "$out/idle_whole.log")
[ -n "$idle_start" ] && [ -n "$idle_end" ] && [ -n "$reset_end" ] \
  || fail "the idle run printed no window or reset release"
[ "$idle_end" -gt "$idle_start" ] || fail "the idle window ends at $idle_end ns, before it starts at $idle_start ns"
echo "idle run: BENCH PASS, disarmed from $idle_start ns to $idle_end ns"

simulate "$out/idle.saif" brx_power_tb.bench.dut "${idle_start}000" +test=idle +activity_start_ns="$idle_start" \
  +activity_end_ns="$idle_end" "$@" > "$out/idle.log" 2>&1
status=$?
[ $status -eq 0 ] && ! grep -q 'BENCH FAIL' "$out/idle.log" \
  || { grep -m1 'BENCH FAIL' "$out/idle.log"; fail "the idle run stopped at its window's end failed (exit $status)"; }
[ "$(figure "FIGURE idle_start_ns" "$out/idle.log")" = "$idle_start" ] \
  && [ "$(figure "FIGURE idle_end_ns" "$out/idle.log")" = "$idle_end" ] \
  || fail "the stopped idle run did not repeat the window of the whole run"
[ "$(figure "ACTIVITY stopped_ps" "$out/idle.log")" = "${idle_end}000" ] \
  || fail "the stopped idle run did not stop at $idle_end ns"

# WORKLOAD RUN
# From the release of both resets to the end of the run
simulate "$out/workload.saif" brx_power_tb.bench.dut "$reset_end" +test=workload > "$out/workload.log" 2>&1
status=$?
grep -q '^BENCH PASS$' "$out/workload.log" && [ $status -eq 0 ] \
  || { grep -m1 'BENCH FAIL' "$out/workload.log"; fail "the workload run on the netlist failed (exit $status)"; }
[ "$(figure "ACTIVITY reset_end_ps" "$out/workload.log")" = "$reset_end" ] \
  || fail "the workload run released its resets at another time than the idle run"
workload_end=$(figure "ACTIVITY end_ps" "$out/workload.log")
[ -n "$workload_end" ] || fail "the workload run printed no end time"
echo "workload run: BENCH PASS, from $reset_end ps to $workload_end ps"
simulated=$(date +%s)

# POWER
LEF_FILES=$lef_files LIB_FILES=$lib_files DEF=$out/brx.def SPEF=$spef SDC=$root/constraints/brx_func.sdc \
  SCOPE=brx_power_tb/bench/dut IDLE_ACTIVITY=$out/idle.saif WORKLOAD_ACTIVITY=$out/workload.saif OUT=$out \
  IDLE_WINDOW_PS=$(((idle_end - idle_start) * 1000)) WORKLOAD_WINDOW_PS=$((workload_end - reset_end)) \
  "$power_exe" -exit -no_splash -threads 4 "$here/idle_power.tcl" > "$out/power.log" 2>&1
status=$?
finished=$(date +%s)
sed -n '/^Power in mW/,$p' "$out/power.log" | grep -v '^\(IDLE POWER\|MISS\)'
grep '^MISS ' "$out/power.log"
echo "simulation $((simulated - start)) s, power analysis $((finished - simulated)) s"
verdict=$(tail -1 "$out/power.log")
[ $status -eq 0 ] || fail "the power analysis stopped with exit $status: $(grep -m1 -i error "$out/power.log")"
case $verdict in
  "IDLE POWER PASS") echo "$verdict" ;;
  "IDLE POWER FAIL: "*) echo "$verdict"; exit 1 ;;
  *) fail "the power analysis gave no verdict" ;;
esac
