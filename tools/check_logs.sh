#!/bin/bash
# Usage: tools/check_logs.sh synth LOG
#        tools/check_logs.sh flow LOG_DIR STAGE..
set -euo pipefail

kind=$1
shift
found=0

report() {
  echo "$1"
  found=1
}

case $kind in
  synth)
    # A constraint that names nothing or cannot run is only a warning of
    # synthesis (SDC-002), and so is a register that no clock reaches (SDC-003).
    log=$1
    while read -r line; do
      report "synthesis: $line"
    done < <(grep -E '^(Warning|ERROR|Error): \[(SDC|TCL)-' "$log" || true)
    grep -q 'FLOW-040' "$log" || report "synthesis: $log has no result line"
    ;;
  flow)
    # Names that match nothing, exceptions left empty, and errors of any step
    dir=$1
    shift
    for stage in "$@"; do
      log=$dir/$stage.log
      if [ ! -s "$log" ]; then
        report "flow: $log is missing"
        continue
      fi
      while read -r line; do
        report "flow $stage: $line"
      done < <(grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|no clock)|\[ERROR ' "$log" || true)
    done
    ;;
  *)
    echo "usage: $0 synth LOG | flow LOG_DIR STAGE.."
    exit 2
    ;;
esac

exit $found
