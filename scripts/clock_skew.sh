#!/bin/sh
# clock_skew.sh DEF SPEF OUT_DIR [LIMIT_NS]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
def=$1
spef=$2
out=$3
limit=${4:-0.7}
pnr=${PNR_EXE:-openroad}
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log

fail() {
  echo "CLOCK SKEW FAIL: $1"
  exit 1
}
[ -s "$def" ] || fail "no DEF at $def"
[ -s "$spef" ] || fail "no SPEF at $spef"

lib_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
views=$root/build/flow/views
lefs="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
sram_lib=$views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# CORNERS
# One session for each corner, so that no latency mixes two of them
status=0
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  DEF=$def SPEF=$spef SDC=$root/build/brx/synth/brx.sdc CORNER=$corner \
    LIB_FILES="$lib_dir/sky130_fd_sc_hd__$corner.lib $sram_lib" LEF_FILES="$lefs" REPORT=$out/$corner.txt \
    "$pnr" -exit -no_splash "$root/scripts/clock_skew.tcl" > "$out/$corner.log" 2>&1
  [ -s "$out/$corner.txt" ] || { tail -5 "$out/$corner.log"; fail "no result at $corner"; }
  cat "$out/$corner.txt"
  skew=$(awk '$1 == "skew" { print $2 }' "$out/$corner.txt")
  pins=$(awk '$1 == "corner" { print $6 }' "$out/$corner.txt")
  [ -n "$skew" ] || fail "no skew figure at $corner"
  [ "$pins" = 12 ] || fail "$pins SRAM clock pins among the sinks at $corner, expected 12"
  if awk -v skew="$skew" -v limit="$limit" 'BEGIN { exit !(skew > limit) }'; then
    echo "MISS: skew $skew ns at $corner is over $limit ns"
    status=1
  fi
done
[ $status -eq 0 ] || fail "skew over $limit ns"
echo "CLOCK SKEW PASS"
