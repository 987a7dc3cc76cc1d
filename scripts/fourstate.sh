#!/usr/bin/env bash
# usage: scripts/fourstate.sh [rtl directory]
set -euo pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${PYTHON_EXE:?PYTHON_EXE is not set}"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=build/checks/fourstate
mkdir -p "$build"

# rtl from design.json, or the same files from another directory
files=$($PYTHON_EXE -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ $# -gt 0 ]; then
  files=$(for file in $files; do echo "$1/$(basename "$file")"; done)
fi

# Icarus cannot parse the assertions, which SYNTHESIS leaves out. The kit's
# clock gate model toggles in Icarus as it is, so it is used unchanged.
if ! iverilog -g2012 -DSYNTHESIS -DFUNCTIONAL -s fourstate_tb -o "$build/fourstate.vvp" \
    tests/fourstate/fourstate_tb.v $files \
    "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v" >"$build/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/compile.log" >&2
  echo "fourstate: FAIL, compile error"
  exit 1
fi

status=0
timeout 900 vvp -n "$build/fourstate.vvp" >"$build/fourstate.log" 2>&1 || status=$?
grep -v -e '^fourstate:' -e '$finish called' "$build/fourstate.log" | head -20 || true
result=$(grep '^fourstate:' "$build/fourstate.log" | tail -1 || true)
if [ $status -ne 0 ] || [ -z "$result" ]; then
  echo "fourstate: FAIL, simulation ended with status $status and no result"
  exit 1
fi
echo "$result"
[[ $result == "fourstate: PASS"* ]]
