#!/bin/bash
# The kit's whole DRC deck on a final GDS, outside CI: its rule tables split
# over several processes, its density deck, and its extra rules
# (sg13g2_maximal) run on their own so that their progress is logged rule
# by rule. Writes OUT/summary.txt with each report's marker count by rule.
#
#   tests/kit_drc/run.sh GDS OUT [PARTS]
#   tests/kit_drc/run.sh GDS OUT maximal     only the extra rules
#   tests/kit_drc/run.sh GDS OUT tables      only the rule tables and density
set -euo pipefail
gds=$(readlink -f "$1"); out=$2; what=${3:-all}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
test -f "$gds" || { echo "FAIL: no GDS at $1"; exit 1; }
test -f "$deck_dir/run_drc.py" || { echo "FAIL: no DRC deck under $deck_dir"; exit 1; }
mkdir -p "$out"; out=$(readlink -f "$out")
py=${PYTHON_EXE:-python3}
json=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

tables() {
  # the rule tables and density, four processes
  "$py" "$deck_dir/run_drc.py" --path="$gds" --topcell=scr_top --run_dir="$out/tables" \
    --mp=4 --disable_extra_rules > "$out/tables.log" 2>&1
}

maximal() {
  # the extra rules, with the switches that the kit's runner gives them
  mkdir -p "$out/maximal"
  stdbuf -oL -eL klayout -b -r "$deck_dir/rule_decks/sg13g2_maximal.drc" \
    -rd input="$gds" -rd topcell=scr_top -rd threads=4 -rd run_mode=deep \
    -rd drc_json="$json" -rd no_recommended=false \
    -rd report="$out/maximal/scr_top_maximal.lyrdb" -rd log="$out/maximal/maximal.log" \
    > "$out/maximal.log" 2>&1
}

# Each part keeps its own ending, so that one part's markers cannot hide
# another part that stopped; a part left out is reported as not run
table_status="not run"
maximal_status="not run"
case $what in
  tables) table_status=0; tables || table_status=$?; parts="the rule tables and density deck" ;;
  maximal) maximal_status=0; maximal || maximal_status=$?; parts="the extra rules" ;;
  all) table_status=0; maximal_status=0; tables & t=$!; maximal || maximal_status=$?; wait $t || table_status=$?
    parts="the whole deck" ;;
  *) echo "FAIL: unknown part $what"; exit 1 ;;
esac
echo "Ending of the rule tables: $table_status, of the extra rules: $maximal_status"

# Count the markers of every report, by rule
counted=0
"$py" - "$out" <<'PY' | tee "$out/summary.txt" || counted=$?
import sys, glob, collections, xml.etree.ElementTree as ET
out = sys.argv[1]
reports = sorted(glob.glob(out + "/**/*.lyrdb", recursive=True))
if not reports:
    print("FAIL: no report under", out); sys.exit(1)
total = 0
for path in reports:
    root = ET.parse(path).getroot()
    counts = collections.Counter(i.findtext("category").strip("'") for i in root.iter("item"))
    total += sum(counts.values())
    print(f"{path[len(out)+1:]}: {sum(counts.values())} markers")
    for rule, n in sorted(counts.items()):
        print(f"  {rule}: {n}")
print(f"total: {total} markers in {len(reports)} reports")
PY
# The kit's runner of the rule tables ends with status 1 when it finds
# markers; any other ending of a part is a failure of the run itself, and
# an extra-rules run must leave its report
if [ "$what" != tables ] && { [ "$maximal_status" != 0 ] || [ ! -s "$out/maximal/scr_top_maximal.lyrdb" ]; }; then
  echo "FAIL: the extra rules ended with status $maximal_status or left no report"
  exit 2
fi
if [ $counted -ne 0 ]; then
  echo "FAIL: the reports could not be read"
  exit 2
fi
if [ "$what" != maximal ] && [ "$table_status" != 0 ]; then
  if [ "$table_status" = 1 ] && grep -q "Violations were detected" "$out/tables.log" 2>/dev/null; then
    echo "MARKERS: $parts ran to its end and found the markers above"
    exit 1
  fi
  echo "FAIL: the rule tables ended with status $table_status"
  exit 2
fi
echo "CLEAN: $parts ran to its end and found no marker"
