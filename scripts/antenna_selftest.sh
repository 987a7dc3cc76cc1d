#!/usr/bin/env bash
# usage: scripts/antenna_selftest.sh
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
build=build/antenna_selftest
rm -rf "$build"
mkdir -p "$build"
start=$SECONDS
misses=()
count=0

if ! "$python" tests/cases/antenna/gen_cases.py "$build/cases"; then
  echo "antenna-selftest: FAIL, the cases were not generated"
  exit 1
fi

# expect NAME STATUS PATTERN COMMAND...
# A failing case must end with status 1 (markers) and show PATTERN, so that a
# check that could not run (status 2) is never taken for a caught fault.
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  count=$((count + 1))
  "$@" >"$build/$name.log" 2>&1
  local got=$?
  if [ $got -eq "$want" ] && grep -qE -- "$pattern" "$build/$name.log"; then
    echo "antenna-selftest: PASS $name (status $got, $(tail -1 "$build/$name.log"))"
  else
    sed 's/^/    /' "$build/$name.log"
    echo "antenna-selftest: FAIL $name (status $got, $want expected with '$pattern')"
    misses+=("$name")
  fi
}

# layouts
cases=$build/cases
expect open_gate 1 '^Ant\.b +Metal2 +sum_m1_m2' \
  scripts/antenna_gds.sh "$cases/open_gate.gds" open_gate "$build/open_gate"
expect diode_metal2 0 '^antenna-gds: 0 markers$' \
  scripts/antenna_gds.sh "$cases/diode_metal2.gds" diode_metal2 "$build/diode_metal2"
expect diode_metal3_jog 1 '^Ant\.b +Metal2 +sum_m1_m2' \
  scripts/antenna_gds.sh "$cases/diode_metal3_jog.gds" diode_metal3_jog "$build/diode_metal3_jog"
expect block_open_gate 1 'in block .*, 2 placements$' \
  scripts/antenna_gds.sh "$cases/block_open_gate.gds" block_open_gate "$build/block_open_gate"

# checks that cannot run
expect wrong_top_cell 2 '^antenna-gds: FAIL, klayout exited' \
  scripts/antenna_gds.sh "$cases/open_gate.gds" no_such_cell "$build/wrong_top_cell"
expect missing_klayout 2 '^antenna-gds: FAIL, no_such_klayout not found' \
  env KLAYOUT=no_such_klayout scripts/antenna_gds.sh "$cases/open_gate.gds" open_gate "$build/missing_klayout"
expect time_out 2 '^antenna-gds: FAIL, klayout timed out' \
  env ANTENNA_TIMEOUT=0.01 scripts/antenna_gds.sh "$cases/open_gate.gds" open_gate "$build/time_out"
printf '#!/bin/sh\necho "Traceback (most recent call last):"\nexit 1\n' >"$build/crashing_python"
chmod +x "$build/crashing_python"
expect reader_crash 2 '^antenna-gds: FAIL, the report reader ended with status 1' \
  env PYTHON_EXE="$PWD/$build/crashing_python" scripts/antenna_gds.sh "$cases/open_gate.gds" open_gate "$build/reader_crash"
expect missing_gds 2 '^antenna-gds: FAIL, no GDS' \
  scripts/antenna_gds.sh "$cases/no_such.gds" open_gate "$build/missing_gds"

# damaged reports, made from the open gate report
report=$build/open_gate/antenna.lyrdb
sed '/<name>Ant\.i<\/name>/d' "$report" >"$build/unfinished.lyrdb"
expect unfinished_report 2 'lacks the categories Ant\.i' \
  "$python" scripts/antenna_report.py "$build/unfinished.lyrdb" "$cases/open_gate.gds" open_gate
sed '0,/<value>polygon: /s//<value>polygon- /' "$report" >"$build/unparsed.lyrdb"
expect unparsed_item 2 'item 1 .* cannot be parsed' \
  "$python" scripts/antenna_report.py "$build/unparsed.lyrdb" "$cases/open_gate.gds" open_gate

if [ ${#misses[@]} -ne 0 ]; then
  echo "antenna-selftest: FAIL, ${misses[*]} ($((SECONDS - start)) s)"
  exit 1
fi
echo "antenna-selftest: PASS, $count cases ($((SECONDS - start)) s)"
