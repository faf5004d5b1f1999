#!/usr/bin/env bash
# Line-store bench runs of revision C

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/store_schedule/run.sh [--bench store|locked] [--rtl FOLDER] [--build FOLDER] [RUN ...]"
  echo "Builds a bench around the RTL of design_c.json with Verilator, assertions on, and runs each of its"
  echo "plusargs entries, or only the runs named (such as fastest or +test=fastest). The store bench takes"
  echo "its runs from the [[extra_bench]] of signoff/scr_c.toml, the locked bench from design_c.json."
  echo "--rtl takes every RTL file of that name from FOLDER instead. A run passes when its last line is"
  echo "BENCH PASS, with no BENCH FAIL and no error. The store runs must take less than 40 s together."
}

bench=store
rtl_folder=""
build=build/checks/c/store_bench
wanted=()
while [ $# -gt 0 ]; do
  case "$1" in
    --bench) bench=$2; shift ;;
    --rtl) rtl_folder=$2; shift ;;
    --build) build=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) wanted+=("$1") ;;
  esac
  shift
done

# Read the file lists and runs
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design_c.json"))["files"]]')
period=$(python3 -c 'import json; print("%g" % json.load(open("design_c.json"))["clocks"][0]["period_ns"])')
case "$bench" in
  store)
    top=scr_store_tb
    mapfile -t bench_files < <(python3 -c '
import tomllib
for extra in tomllib.load(open("signoff/scr_c.toml", "rb"))["extra_bench"]:
    if extra["top"] == "scr_store_tb":
        print("\n".join(extra["files"]))')
    mapfile -t runs < <(python3 -c '
import tomllib
for extra in tomllib.load(open("signoff/scr_c.toml", "rb"))["extra_bench"]:
    if extra["top"] == "scr_store_tb":
        print("\n".join(extra["plusargs"]))')
    ;;
  locked)
    top=scr_tb
    mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design_c.json"))["bench"]["files"]]')
    mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design_c.json"))["bench"]["plusargs"]]')
    ;;
  *) usage; exit 2 ;;
esac
[ ${#bench_files[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || { echo "FAIL: no files or runs of the $bench bench"; exit 1; }

# Pick the runs named
if [ ${#wanted[@]} -gt 0 ]; then
  chosen=()
  for name in "${wanted[@]}"; do
    found=""
    for run in "${runs[@]}"; do
      case " $run " in
        *" +test=${name#+test=} "*) found=$run ;;
      esac
    done
    [ -n "$found" ] || { echo "FAIL: the $bench bench has no run $name"; exit 1; }
    chosen+=("$found")
  done
  runs=("${chosen[@]}")
fi

# Take the replaced RTL files from the given folder
if [ -n "$rtl_folder" ]; then
  for index in "${!rtl[@]}"; do
    replacement=$rtl_folder/$(basename "${rtl[$index]}")
    if [ -f "$replacement" ]; then
      echo "RTL: $replacement instead of ${rtl[$index]}"
      rtl[$index]=$replacement
    fi
  done
fi

mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

# Stand in for the kit's clock gate, whose model needs its timing checks
cat > "$build/sg13g2_slgcp_1.v" <<'EOF'
// Clock gate for the bench build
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

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$build/sg13g2_slgcp_1.v"
)
for file in "${models[@]}" "${rtl[@]}" "${bench_files[@]}"; do
  [ -s "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

# Build
echo "building $top in $build/verilator"
start=$(date +%s)
rm -rf "$build/verilator"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 --Mdir "$build/verilator" \
  --top-module "$top" -o bench "${models[@]}" "${rtl[@]}" "${bench_files[@]}" > "$build/logs/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$build/logs/build.log"; echo "FAIL: build, see $build/logs/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Run each entry with the clock's period last, as sign-off does
failed=0
total=0
summary=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g')
  log=$build/logs/$name.log
  read -r -a words <<< "$run"
  echo "run $run"
  start=$(date +%s.%N)
  status=0
  timeout 300 "$build/verilator/bench" +verilator+seed+1 "${words[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  grep -E '^(ERROR|%Error|lane [01]:|test |fastest|stopped)' "$log" | tail -n 8 || true
  verdict=$(grep -v -E '^- |^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  summary+=("$(printf '%-44s %-5s %6.1f s' "$run" "$result" "$seconds")")
done

echo
printf '%s\n' "${summary[@]}"
printf 'all runs: %.1f s\n' "$total"
if [ "$bench" = store ] && [ "$(echo "$total >= 40" | bc)" -eq 1 ]; then
  echo "FAIL: the store runs take 40 s or more together"
  failed=1
fi
exit $failed
