#!/bin/sh
# own_checks.sh OUT_DIR [KEY..]: the project's checks on the final layout, all
# or those named, each run however the others end. A miss passes only while
# signoff/pending lists its key.
set -u
out=${1:-build/checks/own}
[ $# -gt 0 ] && shift
selected=" $* "
mkdir -p "$out"
: > "$out/misses.txt"
: > "$out/summary.txt"

run() {
  key=$1
  target=$2
  verdict=$3
  pass=$4
  case $selected in
    "  ") ;;
    *" $key "*) ;;
    *) return ;;
  esac
  make --no-print-directory "$target" > "$out/$key.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -Eq "$pass" "$out/$key.log"; then
    echo "$key pass" | tee -a "$out/summary.txt"
    return
  fi
  echo "$key miss (exit $status)" | tee -a "$out/summary.txt"
  grep -E '^(MISS|FAIL)' "$out/$key.log" | head -5

  # A check that gave no verdict is a miss under its own key, which no
  # pending row may cover. Section misses of the floorplan check and the rule
  # report have keys of their own.
  if ! grep -Eq "$verdict" "$out/$key.log"; then
    echo "$key: no verdict" | tee -a "$out/misses.txt"
    return
  fi
  sections=$(awk -v key="$key" '/^== / { section = substr($0, 4); gsub(/ /, "-", section) }
    /^MISS/ && section != "" { print key "/" section }' "$out/$key.log" | sort -u)
  if [ -n "$sections" ]; then
    echo "$sections" >> "$out/misses.txt"
  else
    echo "$key" >> "$out/misses.txt"
  fi
}

run scan_shift check-scan-final '^SCAN (PASS|FAIL)$' '^SCAN PASS$'
run reset_x check-reset '^RESET (PASS|FAIL)$' '^RESET PASS$'
run check_floorplan check-floorplan-targets '^FLOORPLAN CHECK (PASSED|FAILED)' '^FLOORPLAN CHECK PASSED'
run rule_report rule-report '^RULE REPORT (PASSED|FAILED)' '^RULE REPORT PASSED'
run clock_skew clock-skew '^CLOCK SKEW (PASS|FAIL)' '^CLOCK SKEW PASS$'
run idle_power idle-power '^IDLE POWER (PASS|FAIL)' '^IDLE POWER PASS$'
run footprint check-footprint '^FOOTPRINT CHECK (PASSED|FAILED)' '^FOOTPRINT CHECK PASSED'
run spare_report spare-report '^SPARE REPORT (PASSED|FAILED)' '^SPARE REPORT PASSED'
[ -s "$out/summary.txt" ] || { echo "no check matched: $selected"; exit 1; }

open=0
while read -r key; do
  if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "$key: listed in signoff/pending"
  else
    echo "$key: not listed in signoff/pending"
    open=1
  fi
done < "$out/misses.txt"
exit $open
