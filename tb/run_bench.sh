#!/usr/bin/env bash
# Testbench runs

set -euo pipefail

usage() {
  echo "usage: tb/run_bench.sh [--four-state] [--seed N] [--no-build] [RUN ...]"
  echo "Builds scr_tb around the RTL that design.json lists and runs each entry of its bench plusargs,"
  echo "or only the runs named (such as events or +test=events). --four-state runs the bench in the"
  echo "four-state simulator instead of Verilator, with the seed given."
}

cd "$(dirname "$0")/.."
root=$PWD
build=$root/build/bench
mkdir -p "$build/logs"

four_state=0
seed=1
rebuild=1
wanted=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --seed) seed=$2; shift ;;
    --no-build) rebuild=0 ;;
    -h|--help) usage; exit 0 ;;
    *) wanted+=("$1") ;;
  esac
  shift
done

# read the design's file list and runs
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
period=$(python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')

if [ ${#wanted[@]} -gt 0 ]; then
  chosen=()
  for name in "${wanted[@]}"; do
    found=""
    for run in "${runs[@]}"; do
      case " $run " in
        *" +test=${name#+test=} "*) found=$run ;;
      esac
    done
    chosen+=("${found:-+test=${name#+test=}}")
  done
  runs=("${chosen[@]}")
fi

# The kit's clock gate model takes its pins through delayed nets that only its
# timing checks drive, and Verilator skips those, so a plain latch stands in.
cat > "$build/sg13g2_slgcp_1.v" <<'EOF'
// Clock gate stand-in for the bench build
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;
  reg    enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# The coefficient SRAM takes the bench's own model, which also fails the run
# when its controls move between clock edges.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$root/tb/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$build/sg13g2_slgcp_1.v"
)

if [ $four_state -eq 0 ] && [ $rebuild -eq 1 ]; then
  echo "building the bench with Verilator in $build/verilator"
  start=$(date +%s)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 --Mdir "$build/verilator" \
    --top-module scr_tb -o bench "${models[@]}" "${rtl[@]}" "${bench_files[@]}" > "$build/logs/build.log" 2>&1 \
    || { grep -m 20 '%Error' "$build/logs/build.log"; echo "build failed, see $build/logs/build.log"; exit 1; }
  echo "built in $(( $(date +%s) - start )) s"
fi

if [ $four_state -eq 1 ]; then
  {
    echo "+define+FUNCTIONAL"
    echo "--timescale 1ns/1ps"
    printf '%s\n' "${models[@]}"
    for file in "${rtl[@]}" "${bench_files[@]}"; do echo "$root/$file"; done
  } > "$build/four_state.f"
fi

failed=0
summary=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g')
  log=$build/logs/$name.log
  read -r -a words <<< "$run"
  echo "run $run"
  start=$(date +%s.%N)
  if [ $four_state -eq 1 ]; then
    tools/four_state_sim.sh -f "$build/four_state.f" --top scr_tb --seed "$seed" "${words[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  else
    "$build/verilator/bench" "${words[@]}" "+period_ns=$period" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep -E '^(FIGURE|ERROR|lane|interpolation|test )' "$log" | tail -n 12 || true
  verdict=$(grep -v -E '^- |^$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  summary+=("$(printf '%-40s %-5s %6.1f s' "$run" "$result" "$seconds")")
done

echo
printf '%s\n' "${summary[@]}"
exit $failed
