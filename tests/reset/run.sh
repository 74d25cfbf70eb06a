#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/checks/reset}
[ $# -gt 0 ] && shift
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# FILE LIST
# A file named after the build folder replaces the RTL file of the same name
listing=$build/files.f
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $models/primitives.v"
  echo "-v $models/sky130_fd_sc_hd.v"
  echo "$root/tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" |
  while read -r file; do
    replacement=$file
    for candidate in "$@"; do
      [ "$(basename "$candidate")" = "$(basename "$file")" ] && replacement=$(cd "$(dirname "$candidate")" && pwd)/$(basename "$candidate")
    done
    case $replacement in
      /*) echo "$replacement" ;;
      *) echo "$root/$replacement" ;;
    esac
  done
  echo "$here/brx_reset_tb.sv"
} > "$listing"

# SIMULATION
start=$(date +%s)
"$root/tools/simulate.sh" "$listing" brx_reset_tb > "$build/reset.log" 2>&1
status=$?
finished=$(date +%s)
grep -v '^RESET ' "$build/reset.log" | tail -40
echo "simulation $((finished - start)) s, exit status $status"

if [ "$status" -eq 0 ] && grep -q '^RESET PASS$' "$build/reset.log"; then
  echo "RESET PASS"
else
  echo "RESET FAIL"
  exit 1
fi
