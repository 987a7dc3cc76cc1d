#!/usr/bin/env bash
# usage: scripts/crossing.sh [rtl directory]
set -euo pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${PYTHON_EXE:?PYTHON_EXE is not set}"
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=build/checks/crossing
mkdir -p "$build"

for tool in iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "crossing: FAIL, $tool not found"
    exit 1
  fi
done

# rtl from design.json, or the same files from another directory
files=$($PYTHON_EXE -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ $# -gt 0 ]; then
  files=$(for file in $files; do echo "$1/$(basename "$file")"; done)
fi

if ! iverilog -g2012 -DSYNTHESIS -DFUNCTIONAL -s crossing_tb -o "$build/crossing.vvp" \
    tests/crossing/crossing_tb.v $files \
    "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v" >"$build/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/compile.log" >&2
  echo "crossing: FAIL, compile error"
  exit 1
fi

status=0
timeout 300 vvp -n "$build/crossing.vvp" >"$build/crossing.log" 2>&1 || status=$?
grep -v -e '^crossing:' -e '$finish called' "$build/crossing.log" || true
result=$(grep '^crossing:' "$build/crossing.log" | tail -1 || true)
if [ $status -ne 0 ] || [ -z "$result" ]; then
  echo "crossing: FAIL, simulation ended with status $status and no result"
  exit 1
fi
echo "$result"
[[ $result == "crossing: PASS"* ]]
