#!/bin/sh
# clock_skew.sh DATABASE MAX_SPEF NOM_SPEF MIN_SPEF OUT_DIR [LIMIT_NS]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "CLOCK SKEW FAIL: $1"
  exit 1
}
[ $# -ge 5 ] || fail "arguments are DATABASE MAX_SPEF NOM_SPEF MIN_SPEF OUT_DIR [LIMIT_NS]"
db=$1
max_spef=$2
nom_spef=$3
min_spef=$4
out=$5
limit=${6:-0.7}
pnr=${PNR_EXE:-openroad}
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log
[ -s "$db" ] || fail "no database at $db"
kit=${PDK_ROOT:-/opt/pdk}/sky130A

# PARASITICS
# A SPEF counts only with its extraction log beside it (same name, .log),
# whose first line names the rules file that the extraction was given. It
# must be the kit's file of the corner's RC.
check_spef() {
  spef=$2
  log=${spef%.spef}.log
  [ -s "$spef" ] || fail "no $1 RC SPEF at $spef"
  grep -q '^\*D_NET' "$spef" || fail "no net in $spef"
  [ -s "$log" ] || fail "no extraction log at $log"
  rules=$(sed -n '1s/^extraction rules //p' "$log")
  [ "$rules" = "$kit/libs.tech/openlane/rules.openrcx.sky130A.$1.calibre" ] \
    || fail "$spef was extracted with ${rules:-unnamed rules}, not the $1 RC rules of the kit"
}
check_spef max "$max_spef"
check_spef nom "$nom_spef"
check_spef min "$min_spef"

lib_dir=$kit/libs.ref/sky130_fd_sc_hd/lib
sram_lib=$root/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# CORNERS
# One session for each corner, so that no latency mixes two of them
status=0
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  case $corner in
    ss_*) rc=max spef=$max_spef ;;
    tt_*) rc=nom spef=$nom_spef ;;
    ff_*) rc=min spef=$min_spef ;;
  esac
  echo "parasitics $corner: $rc RC, $spef"
  DATABASE=$db SPEF=$spef SDC=$root/build/brx/synth/brx.sdc CORNER=$corner \
    LIB_FILES="$lib_dir/sky130_fd_sc_hd__$corner.lib $sram_lib" REPORT=$out/$corner.txt \
    "$pnr" -exit -no_splash -threads 4 "$root/scripts/clock_skew.tcl" > "$out/$corner.log" 2>&1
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
