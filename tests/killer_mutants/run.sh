#!/usr/bin/env bash
# Mutants of the colour killer

set -euo pipefail
cd "$(dirname "$0")/../.."
copy=build/release_1_1
work=build/checks/killer_mutants
test -f "$copy/applied" || { echo "FAIL: no patched copy in $copy (make copy-1.1)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Each mutant replaces one text of the release 1.1 output unit; "none" is
# the unchanged copy, which must pass
kill_line="assign kill = ~in_data[31] & ~in_data[24];"
mask="in_data[21:11] & {11{~kill}}"
mutants=(
  "none|$kill_line|$kill_line"
  "kill_stuck_1|$kill_line|assign kill = 1'b1;"
  "kill_stuck_0|$kill_line|assign kill = 1'b0;"
  "no_bit31_term|$kill_line|assign kill = ~in_data[24];"
  "no_bit24_term|$kill_line|assign kill = ~in_data[31];"
  "bit24_inverted|$kill_line|assign kill = ~in_data[31] \& in_data[24];"
  "field_for_lock|$kill_line|assign kill = ~in_data[31] \& ~in_data[23];"
  "bit11_kept|$mask|in_data[21:11] \& {{10{~kill}}, 1'b1}"
  "bit16_kept|$mask|in_data[21:11] \& {{5{~kill}}, 1'b1, {5{~kill}}}"
  "bit21_kept|$mask|in_data[21:11] \& {1'b1, {10{~kill}}}"
  "bit10_killed|in_data[10:0]};|in_data[10:1], in_data[0] \& ~kill};"
)

# Make a project of its own for each mutant and run the whole bench in the
# four-state simulator, all mutants side by side
for entry in "${mutants[@]}"; do
  IFS='|' read -r name old new <<< "$entry"
  dir=$work/$name
  mkdir -p "$dir/tools"
  cp -r "$copy/rtl" "$copy/tb" "$dir/"
  cp tools/four_state_sim.sh "$dir/tools/"
  sed "s|$copy/||" eco/design_1_1.json > "$dir/design.json"
  OLD="$old" NEW="$new" python3 - "$dir/rtl/scr_lane_output.sv" "$name" <<'PY'
import os
import sys
path, name = sys.argv[1:3]
old = os.environ["OLD"]
new = os.environ["NEW"].replace("\\&", "&")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{name}: '{old}' is not in {path} once")
open(path, "w").write(text.replace(old, new))
PY
  echo "mutant $name: ${new//\\&/&}"
  (cd "$dir" && tb/run_bench.sh --four-state > run.log 2>&1; echo $? > status) &
done
wait

# A mutant is caught when a run fails on one of the bench's own checks
survivors=0
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  dir=$work/$name
  failed=$(grep -c ' FAIL ' "$dir/run.log" || true)
  signs=$(grep -h -m 1 -E 'ERROR \[|Assertion failed|BENCH FAIL' "$dir"/build/bench/logs/*.log 2>/dev/null | head -1 || true)
  if [ "$name" = none ]; then
    if [ "$(cat "$dir/status")" = 0 ] && [ "$failed" = 0 ]; then
      echo "PASS none: the unchanged copy passes every run"
    else
      echo "FAIL none: the unchanged copy fails, see $dir/run.log"
      survivors=$((survivors + 1))
    fi
  elif [ "$failed" -gt 0 ] && [ -n "$signs" ]; then
    echo "caught $name: $failed runs fail, first: $signs"
  else
    echo "SURVIVED $name: see $dir/run.log"
    survivors=$((survivors + 1))
  fi
done
if [ $survivors -gt 0 ]; then
  echo "FAIL: $survivors colour killer mutants survived or the copy failed"
  exit 1
fi
echo "PASS: every colour killer mutant is caught"
