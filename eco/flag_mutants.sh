#!/usr/bin/env bash
# usage: eco/flag_mutants.sh SOURCE_DIR SCRATCH_DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE_DIR SCRATCH_DIR" >&2
  exit 2
fi
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${PYTHON_EXE:?PYTHON_EXE is not set}"
source_dir=$(cd "$1" && pwd)
mkdir -p "$2"
scratch=$(cd "$2" && pwd)
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cell_dir/sg13g2_stdcell.v $cell_dir/sg13g2_udp.v"

# copy of the sources, with one sed script applied to one file
prepare() {
  local name=$1 file=$2 script=$3
  local copy=$scratch/$name
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/design.json" "$copy/"
  cp -r "$source_dir/tests/cases" "$copy/tests/"
  if [ -n "$file" ]; then
    sed -i -e "$script" "$copy/$file"
    if cmp -s "$source_dir/$file" "$copy/$file"; then
      echo "$name: FAIL, the sed script matched nothing in $file"
      return 1
    fi
  fi
}

# Build as the bench check builds, with the kit's own models. Verilator
# checks the concurrent assertions without --assert, so a failing one ends
# the run.
build() {
  local copy=$scratch/$1
  local files
  files=$(cd "$copy" && $PYTHON_EXE -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  (cd "$copy" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir obj --cc --main --exe \
    --prefix Vbench --top-module chubut_fhbb_tb -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl $models $files tb/chubut_fhbb_tb.sv \
    >build.log 2>&1 && make -s -C obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >>build.log 2>&1)
}

# 0 when the saturation run passes
run_saturation() {
  local copy=$scratch/$1
  (cd "$copy" && timeout 600 obj/bench +verilator+seed+1 +test=saturation \
    +case=tests/cases/saturation.txt +period_ns=6.944 >run.log 2>&1) || return 1
  grep -q '^BENCH PASS' "$copy/run.log"
}

reason() {
  grep -m1 -e 'BENCH FAIL' -e 'Assertion failed' -e '%Error' "$scratch/$1/run.log" || echo "no pass line"
}

prepare base "" ""
if ! build base; then
  echo "base: FAIL, the unmutated sources do not build (see $scratch/base/build.log)"
  exit 1
fi
if ! run_saturation base; then
  echo "base: FAIL, the saturation run fails without a mutant: $(reason base)"
  exit 1
fi
echo "base: saturation run passes"

total=0
survivors=0
mutant() {
  local name=$1 file=$2 script=$3
  total=$((total + 1))
  prepare "$name" "$file" "$script" || exit 1
  if ! build "$name"; then
    echo "$name: FAIL, the mutant does not build (see $scratch/$name/build.log)"
    exit 1
  fi
  if run_saturation "$name"; then
    echo "$name: survived"
    survivors=$((survivors + 1))
  else
    echo "$name: caught, $(reason "$name")"
  fi
}

flag="saturated_q <= (saturated_q | saturate) & ~clear_busy_q & ~s2_clr_q;"
mutant set_stuck_0 rtl/accum_threshold.v "s#(saturated_q | saturate)#(saturated_q | 1'b0)#"
mutant set_stuck_1 rtl/accum_threshold.v "s#(saturated_q | saturate)#(saturated_q | 1'b1)#"
mutant clear_dropped rtl/accum_threshold.v "s#$flag#saturated_q <= saturated_q | saturate;#"
mutant set_over_clear rtl/accum_threshold.v "s#$flag#saturated_q <= (saturated_q \& ~clear_busy_q \& ~s2_clr_q) | saturate;#"
mutant reset_lost rtl/accum_threshold.v "/^ *saturated_q <= 1'b0;\$/d"
mutant lane_0_not_ored rtl/chubut_fhbb.v "s#assign saturated = |lane_saturated;#assign saturated = |lane_saturated[NUM_LANES-1:1];#"
mutant status_7_stuck_0 rtl/reg_file.v "s#{hit_bits, saturated, tracked_lane#{hit_bits, 1'b0, tracked_lane#"

echo "flag mutants: $((total - survivors)) of $total caught"
[ $survivors -eq 0 ]
