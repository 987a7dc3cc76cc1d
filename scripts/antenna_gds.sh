#!/usr/bin/env bash
# usage: scripts/antenna_gds.sh GDS TOP_CELL OUTPUT_FOLDER
# exit 0 without markers, 1 with markers, 2 when the check could not run
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "antenna-gds: FAIL, $*"
  exit 2
}

[ $# -eq 3 ] || fail "usage: scripts/antenna_gds.sh GDS TOP_CELL OUTPUT_FOLDER"
[ -s "$1" ] || fail "no GDS at $1"
gds=$(realpath "$1")
top=$2
mkdir -p "$3" || fail "cannot make $3"
out=$(realpath "$3")

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
python=${PYTHON_EXE:-python3}
klayout=${KLAYOUT:-klayout}
command -v "$klayout" >/dev/null || fail "$klayout not found"
command -v "$python" >/dev/null || fail "$python not found"
rule_decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$rule_decks/antenna.drc" ] || fail "no antenna.drc in $rule_decks"

threads=${ANTENNA_THREADS:-8}
[[ $threads =~ ^[1-8]$ ]] || fail "ANTENNA_THREADS must be 1 to 8, not $threads"
time_limit=${ANTENNA_TIMEOUT:-10800}

# strict copy of the kit's deck
# A driver or diode is counted for a layer only when metal at or below that
# layer joins it, and has_diode is held at 0, so every step is judged against
# the Ant.b and Ant.d limits. The copy is made here because no kit file may
# be kept in the repository.
deck=$out/strict.drc
D=$rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$D'|" "$D/antenna.drc" >"$deck" || fail "cannot write $deck"
for edit in "{ \"d\" => diode, var =>" "area(d) > 0.16 ? 0 : area(#{var}) / area" \
    "put('has_diode', 0)" "script_dir = '$D'"; do
  grep -qF "$edit" "$deck" || fail "the kit's antenna.drc has changed, '$edit' is missing from the strict copy"
done

# deck run
# The deck resolves a relative report path against the GDS folder, so every
# path given to it is absolute.
report=$out/antenna.lyrdb
rm -f "$report"
echo "antenna-gds: strict deck on $gds ($top), $threads threads"
start=$SECONDS
timeout "$time_limit" "$klayout" -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd log="$out/antenna.log" -rd threads="$threads" -rd run_mode=deep \
  >"$out/klayout.log" 2>&1
status=$?
echo "antenna-gds: klayout ran $((SECONDS - start)) s, log in $out/antenna.log"
if [ $status -eq 124 ]; then
  fail "klayout timed out after $time_limit s"
elif [ $status -ne 0 ]; then
  tail -20 "$out/klayout.log"
  fail "klayout exited with status $status"
fi
[ -s "$report" ] || fail "no report written to $report"

# markers
# A crash of the reader also ends with status 1, so the status must agree
# with the count on its last line.
"$python" scripts/antenna_report.py "$report" "$gds" "$top" | tee "$out/markers.txt"
status=${PIPESTATUS[0]}
last=$(tail -1 "$out/markers.txt")
if [ $status -eq 0 ] && [ "$last" = "antenna-gds: 0 markers" ]; then
  exit 0
elif [ $status -eq 1 ] && [[ $last =~ ^antenna-gds:\ [1-9][0-9]*\ markers$ ]]; then
  exit 1
elif [ $status -ne 2 ]; then
  fail "the report reader ended with status $status"
fi
exit 2
