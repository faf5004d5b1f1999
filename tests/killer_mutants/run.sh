#!/usr/bin/env bash
# Mutants of the colour killer

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/killer_mutants/run.sh [--weak-bench] [--jobs N]"
  echo "Runs the whole bench on each mutant of the colour killer and fails unless every mutant is caught"
  echo "and the unchanged design passes. --weak-bench first takes every check of the colour killer out"
  echo "of each mutant's bench: the monochrome run's judgements of C, the port check of C on beats without"
  echo "lock, and C in the model comparison of a video beat without lock, so that some mutants survive."
}

weak=0
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --weak-bench) weak=1 ;;
    --jobs) jobs=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
  shift
done

work=build/checks/killer_mutants
[ $weak -eq 1 ] && work=build/checks/killer_mutants_weak
rm -rf "$work"
mkdir -p "$work"

# Each mutant replaces one text of the output unit; "none" is the unchanged
# design, which must pass
kill_line="assign kill = ~in_data[31] & ~in_data[24];"
mask="in_data[21:11] & {11{~kill}}"
mutants=(
  "none|$kill_line|$kill_line"
  "kill_stuck_1|$kill_line|assign kill = 1'b1;"
  "kill_stuck_0|$kill_line|assign kill = 1'b0;"
  "no_bit31_term|$kill_line|assign kill = ~in_data[24];"
  "no_bit24_term|$kill_line|assign kill = ~in_data[31];"
  "bit24_inverted|$kill_line|assign kill = ~in_data[31] & in_data[24];"
  "field_for_lock|$kill_line|assign kill = ~in_data[31] & ~in_data[23];"
  "bit11_kept|$mask|in_data[21:11] & {{10{~kill}}, 1'b1}"
  "bit16_kept|$mask|in_data[21:11] & {{5{~kill}}, 1'b1, {5{~kill}}}"
  "bit21_kept|$mask|in_data[21:11] & {1'b1, {10{~kill}}}"
  "bit10_killed|in_data[10:0]};|in_data[10:1], in_data[0] & ~kill};"
)

# Replace one text of a file, which must hold it exactly once:
# replace_once FILE LABEL OLD NEW
replace_once() {
  OLD="$3" NEW="$4" python3 - "$1" "$2" <<'PY'
import os
import sys
path, label = sys.argv[1:3]
old = os.environ["OLD"]
new = os.environ["NEW"]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"FAIL {label}: the text is in {path} {text.count(old)} times, not once:\n{old}")
open(path, "w").write(text.replace(old, new))
PY
}

# The weak bench has no check of the colour killer left. Three places in
# the bench judge it, and each edit below takes one of them out.

# The monochrome run judges C through the counts of its channel's beats at
# the end of the run. The weak bench keeps the run, its counts and notes,
# and drops these judgements.
c_check='      monochrome_counts(lane);
      if (target.colour_before == 0)
        bench_log::error($sformatf("lane %0d: no beat of channel %0d with LOCK and colour before its burst went", lane, monochrome[lane]));
      if (target.killed_beats == 0 || target.killed_colour == 0)
        bench_log::error($sformatf("lane %0d: no killed beat of channel %0d with a formed C", lane, monochrome[lane]));
      if (target.colour_after == 0)
        bench_log::error($sformatf("lane %0d: no beat of channel %0d with LOCK and colour after its burst came back", lane,
                                   monochrome[lane]));
      if (target.colour_others == 0)
        bench_log::error($sformatf("lane %0d: no beat of the other channels with LOCK and colour in the stretch", lane));
'
c_kept='      monochrome_counts(lane);
'

# The port check still counts the video beats without lock but no longer
# judges their C, and the summary line says so
port_check='    unlocked_beats[lane]++;
    assert (data[21:11] === 11'"'"'d0)
    else begin
      bench_log::error($sformatf("lane %0d: video beat without lock carries C: %s", lane, describe(dest, data)));
      $error("lane %0d: C = %0d on a video beat with LOCK = 0", lane, $signed(data[21:11]));
    end
'
port_kept='    unlocked_beats[lane]++;
'
port_summary='video beats without lock, each checked for C = 0'
port_summary_kept='video beats without lock, C not checked'

# The model comparison takes the expected C from the beat itself on a video
# beat with LOCK = 0, so that neither a killed nor a kept C is judged there.
# LOCK and every other bit are still compared.
compare='      if (beat.tdest != dest || beat.tdata != data) begin
'
compare_kept='      if (!data[31] && !data[24]) beat.tdata[21:11] = data[21:11];
      if (beat.tdest != dest || beat.tdata != data) begin
'

# Take one copy of the design first, so that every mutant starts from the
# same files even when the checkout changes during the run
snapshot=$work/design
mkdir -p "$snapshot/tools"
cp -r rtl tb design.json "$snapshot/"
cp tools/four_state_sim.sh "$snapshot/tools/"
echo "design: $(cd "$snapshot" && cat design.json rtl/* tb/* | sha256sum | cut -c1-16)"
if [ $weak -eq 1 ]; then
  echo "weak bench: no monochrome judgement of C, no port check of C, C of video beats without lock not compared"
fi

# Make a project of its own for each mutant
for entry in "${mutants[@]}"; do
  IFS='|' read -r name old new <<< "$entry"
  dir=$work/$name
  cp -r "$snapshot" "$dir"
  replace_once "$dir/rtl/scr_lane_output.sv" "$name" "$old" "$new"
  if [ $weak -eq 1 ]; then
    replace_once "$dir/tb/scr_tb.sv" "$name weak bench, monochrome run" "$c_check" "$c_kept"
    replace_once "$dir/tb/scr_tb.sv" "$name weak bench, port check" "$port_check" "$port_kept"
    replace_once "$dir/tb/scr_tb.sv" "$name weak bench, port summary" "$port_summary" "$port_summary_kept"
    replace_once "$dir/tb/scr_tb.sv" "$name weak bench, model comparison" "$compare" "$compare_kept"
  fi
done

# Run the whole bench in the four-state simulator, a few mutants at a time
start=$(date +%s)
for entry in "${mutants[@]}"; do
  IFS='|' read -r name old new <<< "$entry"
  dir=$work/$name
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  echo "mutant $name: $new"
  (
    cd "$dir"
    status=0
    tb/run_bench.sh --four-state > run.log 2>&1 || status=$?
    echo "$status" > status
  ) &
done
wait
echo "all runs done in $(( $(date +%s) - start )) s"

# A mutant is caught when a run fails on one of the bench's own checks
survivors=()
copy_failed=0
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  dir=$work/$name
  status=$(cat "$dir/status" 2>/dev/null || echo missing)
  failed=$(grep -c ' FAIL ' "$dir/run.log" || true)
  passed=$(grep -c ' pass ' "$dir/run.log" || true)
  signs=$(grep -h -m 1 -E 'ERROR \[|Assertion failed|BENCH FAIL' "$dir"/build/bench/logs/*.log 2>/dev/null | head -1 || true)
  if [ "$name" = none ]; then
    if [ "$status" = 0 ] && [ "$failed" = 0 ] && [ "$passed" -gt 0 ]; then
      echo "PASS none: the unchanged design passes all $passed runs"
    else
      echo "FAIL none: the unchanged design fails (status $status), see $dir/run.log"
      copy_failed=1
    fi
  elif [ "$status" != missing ] && [ "$failed" -gt 0 ] && [ -n "$signs" ]; then
    echo "caught $name: $failed of $((failed + passed)) runs fail, first: $signs"
  else
    echo "SURVIVED $name: $passed runs pass (status $status), see $dir/run.log"
    survivors+=("$name")
  fi
done

if [ ${#survivors[@]} -gt 0 ]; then
  echo "survivors: ${survivors[*]}"
fi
if [ ${#survivors[@]} -gt 0 ] || [ $copy_failed -eq 1 ]; then
  echo "FAIL: ${#survivors[@]} colour killer mutants survived, unchanged design $([ $copy_failed -eq 1 ] && echo fails || echo passes)"
  exit 1
fi
echo "PASS: every colour killer mutant is caught"
