#!/usr/bin/env bash
# usage: scripts/scan_shift.sh DATABASE.odb | NETLIST.v
set -euo pipefail
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "scan_shift: FAIL, no database or netlist given (${1:-none})"
  exit 1
fi
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=build/checks/scan
mkdir -p "$build"

# The flow writes no netlist after stitching, so it is taken from the database.
netlist=$1
if [[ $1 == *.odb ]]; then
  netlist=$build/chubut_fhbb_scan.v
  printf 'read_db %s\nwrite_verilog %s\n' "$1" "$netlist" >"$build/write_netlist.tcl"
  if ! openroad -exit -no_init -threads 1 "$build/write_netlist.tcl" >"$build/write_netlist.log" 2>&1; then
    cat "$build/write_netlist.log" >&2
    echo "scan_shift: FAIL, no netlist written from $1"
    exit 1
  fi
fi

flops=$(grep -c '\.SCD(' "$netlist" || true)
if [ "$flops" -eq 0 ]; then
  echo "scan_shift: FAIL, no scan flops in $netlist"
  exit 1
fi

# The kit's flops get 100 ps on Q. With zero delay, a flop deeper in the
# clock tree sees its edge a few delta cycles late and takes the new value of
# the flop before it, so chains come out short.
sed -E 's/^(\s*)buf \(Q, int_fwire_IQ\);/\1buf #0.1 (Q, int_fwire_IQ);/' \
  "$cell_dir/sg13g2_stdcell.v" >"$build/sg13g2_stdcell_q_delay.v"
if ! grep -q 'buf #0.1 (Q' "$build/sg13g2_stdcell_q_delay.v"; then
  echo "scan_shift: FAIL, no flop output found to delay in the kit's cell models"
  exit 1
fi

if ! iverilog -g2005 -DFUNCTIONAL -s scan_shift_tb -o "$build/scan_shift.vvp" \
    tests/scan/scan_shift_tb.v "$netlist" \
    "$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$build/sg13g2_stdcell_q_delay.v" "$cell_dir/sg13g2_udp.v" >"$build/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/compile.log" >&2
  echo "scan_shift: FAIL, compile error"
  exit 1
fi

status=0
timeout 1800 vvp -n "$build/scan_shift.vvp" "+flops=$flops" >"$build/scan_shift.log" 2>&1 || status=$?
grep -v -e '^scan_shift:' -e '\$finish called' "$build/scan_shift.log" | head -40 || true
result=$(grep '^scan_shift:' "$build/scan_shift.log" | tail -1 || true)
if [ $status -ne 0 ] || [ -z "$result" ]; then
  echo "scan_shift: FAIL, simulation ended with status $status and no result"
  exit 1
fi
echo "$result"
[[ $result == "scan_shift: PASS"* ]]
