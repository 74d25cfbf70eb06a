#!/bin/sh
# A metal-only ECO on a routed start, in rounds: bind the patch to spares,
# trim the stubs of pins that leave their nets, route the new wiring with the
# other nets held, splice it into the start, and read the slew at ss. A round
# that leaves nets over the target holds their patch pins to a shorter reach
# in the next, which takes other spares. The round with the fewest nets over
# the limit, and then the lowest worst slew, is kept. NAME starts the names
# of the new nets.
# Usage: eco_layout.sh NAME WORK PATCH PORTS START_DEF SDC DATABASE LIB SRAM_LIB LEF..
set -eu
name=$1 work=$2 patch=$3 ports=$4 start=$5 sdc=$6 database=$7 lib=$8 sram_lib=$9
shift 9
lefs="$*"
rounds=4
target=0.65
limit=0.75
best=
best_score=
mkdir -p "$work"
: > "$work/limits.txt"
round=1
while :; do
  dir=$work/round$round
  mkdir -p "$dir"
  python3 scripts/eco_bind.py "$patch" "$ports" "$start" "$dir" "$lib" "$name" "$work/limits.txt" -- $lefs > "$dir/bind.log"
  python3 scripts/eco_wiring.py trim "$start" "$dir/start.def" "$dir/disconnect.txt" $lefs > "$dir/trim.txt"
  python3 scripts/eco_wiring.py close-via3 "$dir/start.def" "$dir/scratch.def" "$dir/changes.txt" 20 $lefs > "$dir/close.txt"
  LEF_FILES="$lefs" START_DEF=$dir/scratch.def CHANGES=$dir/changes.txt OUTPUT=$dir/routed.def REPORT_DIR=$dir \
    $PNR_EXE -exit -no_splash -threads "$THREADS" flow/eco_route.tcl > "$dir/route.log" 2>&1 || { tail -20 "$dir/route.log"; exit 1; }
  python3 scripts/eco_wiring.py splice "$dir/start.def" "$dir/routed.def" "$dir/eco.def" > "$dir/splice.txt"
  LEF_FILES="$lefs" DEF=$dir/eco.def DATABASE=$dir/eco.odb \
    $PNR_EXE -exit -no_splash flow/eco_database.tcl > "$dir/database.log" 2>&1 || { tail -20 "$dir/database.log"; exit 1; }
  LIB_FILES="$lib $sram_lib" DATABASE=$dir/eco.odb SDC=$sdc RCX_RULES=$RCX_RULES TARGET_NS=$target REPORT=$dir/slew.txt \
    $PNR_EXE -exit -no_splash -threads "$THREADS" flow/eco_slew.tcl > "$dir/slew.log" 2>&1 || { tail -20 "$dir/slew.log"; exit 1; }
  over=$(wc -l < "$dir/slew.txt")
  worst=$(sort -k2 -n -r "$dir/slew.txt" | awk 'NR == 1 { print $2 } END { if (NR == 0) print "0.000" }')
  score=$(awk -v limit=$limit '$2 > limit' "$dir/slew.txt" | wc -l)
  echo "round $round: $(grep -c '^  .* spare_' "$dir/bind.txt") spares, $(grep -h 'FLW-1104' "$dir/route.log" | sed 's/.*held/held/'), nets over $target ns of slew: $over, over $limit ns: $score, worst $worst ns"
  if [ -z "$best" ] || [ "$score" -lt "${best_score%% *}" ] || { [ "$score" -eq "${best_score%% *}" ] && \
      awk -v a="$worst" -v b="${best_score##* }" 'BEGIN { exit !(a < b) }'; }; then
    best=$dir
    best_score="$score $worst"
  fi
  if [ "$over" -eq 0 ] || [ "$round" -eq "$rounds" ]; then
    break
  fi
  python3 scripts/eco_bind.py tighten "$dir/spans.txt" "$dir/slew.txt" "$work/limits.txt"
  round=$((round + 1))
done
for file in bind.txt spans.txt disconnect.txt changes.txt start.def eco.def slew.txt; do
  cp "$best/$file" "$work/$file"
done
cp "$best/eco.odb" "$database"
echo "the ECO's layout is that of $(basename "$best")"
