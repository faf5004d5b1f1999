#!/usr/bin/env bash
# Line-store assertions on schedules broken on purpose

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/store_schedule/assertions_bad.sh [--build FOLDER] [RUN]"
  echo "Runs the store bench (run fastest unless another is named) on an unchanged copy of revision C's"
  echo "line-store RTL, which must pass, and on copies that each break the schedule that one assertion"
  echo "guards, each of which must fail with that assertion's name in its log."
}

work=build/checks/c/store_assertions_bad
run=fastest
while [ $# -gt 0 ]; do
  case "$1" in
    --build) work=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) run=$1 ;;
  esac
  shift
done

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

rm -rf "$work"
mkdir -p "$work"
report=$work/summary.txt
: > "$report"
failed=0

# Take one copy of the line-store RTL first, so that every case starts
# from the same files even when the checkout changes during the run
snapshot=$work/snapshot
mkdir -p "$snapshot"
cp rtl/rev_c/scr_line_store.sv rtl/rev_c/scr_sram_1024x32.sv "$snapshot/"
echo "line-store RTL: $(cat "$snapshot"/*.sv | sha256sum | cut -c1-16)"

copy_rtl() {
  mkdir -p "$1"
  cp "$snapshot"/*.sv "$1/"
}

# Unchanged copy
echo "== unchanged: run $run must pass"
copy_rtl "$work/unchanged/rtl"
if tests/store_schedule/run.sh --rtl "$work/unchanged/rtl" --build "$work/unchanged" "$run" > "$work/unchanged/run.log" 2>&1; then
  echo "PASS unchanged: run $run passed" | tee -a "$report"
else
  tail -5 "$work/unchanged/run.log"
  echo "FAIL unchanged: run $run failed on the unchanged RTL, see $work/unchanged/run.log" | tee -a "$report"
  failed=1
fi

# Break one schedule in a copy and run the bench on it, which must stop on
# the assertion that guards it: break_schedule CASE FILE ASSERTION OLD NEW
break_schedule() {
  local name=$1 file=$2 assertion=$3 folder=$work/$1
  echo "== $name: must fail on $assertion"
  copy_rtl "$folder/rtl"
  if ! replace_once "$folder/rtl/$file" "$name" "$4" "$5"; then
    echo "FAIL $name: patch not applied" | tee -a "$report"
    failed=1
    return
  fi
  diff "$snapshot/$file" "$folder/rtl/$file" | grep '^[<>]' || true
  if tests/store_schedule/run.sh --rtl "$folder/rtl" --build "$folder" "$run" > "$folder/run.log" 2>&1; then
    echo "FAIL $name: run $run passed with the schedule broken" | tee -a "$report"
    failed=1
  elif grep -h "Assertion failed in [^ ]*\.$assertion:" "$folder"/logs/test=*.log > "$folder/assertion.txt"; then
    echo "PASS $name: $(head -1 "$folder/assertion.txt")" | tee -a "$report"
  else
    grep -h -m 3 '%Error\|ERROR' "$folder"/logs/*.log || true
    echo "FAIL $name: run $run failed, but not on $assertion" | tee -a "$report"
    failed=1
  fi
}

# A command in the cycle after a read
break_schedule command_after_read scr_line_store.sv no_access_after_read \
  "assign command_busy = sram_enable_q;" \
  "assign command_busy = sram_enable_q & sram_write_q;"

# A command in the cycle after a write
break_schedule command_after_write scr_line_store.sv no_access_after_write \
  "assign command_busy = sram_enable_q;" \
  "assign command_busy = sram_enable_q & ~sram_write_q;"

# A buffered write ahead of the second line's read, which then leaves the
# command registers after the next grid sample
break_schedule late_fetch scr_line_store.sv fetched_in_time \
  "assign issue_second = ~command_busy & ~fetch_pending[0] & fetch_pending[1];
  assign issue_write = ~command_busy & ~(|fetch_pending) & (|buffer_valid_q);" \
  "assign issue_second = ~command_busy & ~fetch_pending[0] & fetch_pending[1] & ~(|buffer_valid_q);
  assign issue_write = ~command_busy & ~fetch_pending[0] & (|buffer_valid_q);"

# The second write buffer never free
break_schedule one_buffer scr_line_store.sv buffer_in_time \
  "assign buffer_free = ~buffer_valid_q & ~" \
  "assign buffer_free = ~{1'b1, buffer_valid_q[0]} & ~"

# The first line's bank loaded at the first edge after its read
break_schedule early_bank scr_sram_1024x32.sv bank_load_after_two_edges \
  "assign first_load = read_stage_q[2] & ~second_stage_q[2];" \
  "assign first_load = read_stage_q[1] & ~second_stage_q[1];"

echo
cat "$report"
exit $failed
