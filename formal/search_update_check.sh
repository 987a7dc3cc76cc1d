#!/usr/bin/env bash
# usage: formal/search_update_check.sh [rtl directory]
set -euo pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=build/formal/search_update
mkdir -p "$build"

# bench of design.json with the check bound into every accumulate unit
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ $# -gt 0 ]; then
  files=$(for file in $files; do echo "$1/$(basename "$file")"; done)
fi
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -j 4 --Mdir "$build/obj" -o bench --top-module chubut_fhbb_tb \
    formal/clock_gate_cell.sv \
    "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $files tb/chubut_fhbb_tb.sv formal/search_update_check.sv >"$build/build.log" 2>&1; then
  tail -20 "$build/build.log" >&2
  echo "search_update_check: FAIL, bench did not build"
  exit 1
fi

# every bench run
status=0
searches=0
updates=0
overlaps=0
while read -r args; do
  name=$(echo "$args" | sed 's#tests/cases/##g' | tr -d '+' | tr ' ' ',')
  log=$build/$name.log
  timeout 300 "$build/obj/bench" +verilator+seed+1 $args +period_ns=6.944 >"$log" 2>&1 || true
  lines=$(grep -c '^search_update_check: .* searches' "$log" || true)
  if ! grep -q '^BENCH PASS' "$log" || [ "$lines" -eq 0 ]; then
    echo "search_update_check: FAIL, run $name did not finish (see $log)"
    status=1
    continue
  fi
  if grep -q 'update during a search' "$log" || grep -Eq ' [1-9][0-9]* overlaps$' "$log"; then
    echo "search_update_check: FAIL, run $name has an update during a search"
    status=1
  fi
  searches=$((searches + $(awk '/^search_update_check: .* searches/ {sum += $(NF-5)} END {print sum + 0}' "$log")))
  updates=$((updates + $(awk '/^search_update_check: .* searches/ {sum += $(NF-3)} END {print sum + 0}' "$log")))
  overlaps=$((overlaps + $(awk '/^search_update_check: .* searches/ {sum += $(NF-1)} END {print sum + 0}' "$log")))
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# a run set without searches or updates would prove nothing
if [ "$searches" -eq 0 ] || [ "$updates" -eq 0 ]; then
  echo "search_update_check: FAIL, $searches searches and $updates updates seen"
  status=1
fi
echo "search_update_check: $searches lane searches, $updates updates, $overlaps updates during a search"
[ $status -eq 0 ] && echo "search_update_check: PASS"
exit $status
