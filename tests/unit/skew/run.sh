#!/bin/bash
# Build and run the core reset skew testbench
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
design="${DESIGN_ROOT:-$root}"
out="${UNIT_OUT:-$root/build/unit_skew}"
jobs="${UNIT_JOBS:-4}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || { echo "$tool is not on PATH"; exit 1; }
done

# List the design's registers for the arrival model
echo "listing the registers of $design/rtl into $out/generated"
python3 "$here/list_registers.py" --design "$design" --out "$out/generated/skew_registers.svh"

# Build once; every run is a fresh simulation of the same model
rtl=$(cd "$design" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros=$(cd "$design" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
sources=""
for macro in $macros; do
  sources="$sources $kit/$macro.v"
done
sources="$sources $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
sources="$sources $design/tb/models/sg13g2_slgcp_1.v"
for file in $rtl; do
  sources="$sources $design/$file"
done

# Both instances must start from the same state, so every register starts at 0
echo "building the skew bench in $out/obj"
start=$(date +%s)
verilator --binary --timing -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1" -MAKEFLAGS "OPT_GLOBAL=-O1" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --x-assign 0 --x-initial 0 --output-split 20000 --output-split-cfuncs 2000 \
  --top-module skew_tb -Mdir "$out/obj" -o skew_tb -I"$out/generated" \
  $sources "$here/skew_tb.sv" > "$out/build.log" 2>&1 || { grep -m 20 -E '%Error|error:' "$out/build.log" || tail -n 20 "$out/build.log"; exit 1; }
echo "built in $(( $(date +%s) - start )) s"

# Judge one run by its log, into a verdict file beside it
judge() {
  log=$1
  expect=$2
  name=$(basename "$log" .log)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$expect" = fail ]; then
    marks=$(sed -n 's/^self-test: THRESHOLD word \(0x[0-9a-f]*\).*SUM word \(0x[0-9a-f]*\).*/\1 \2/p' "$log")
    threshold=${marks% *}
    sum=${marks#* }
    if [ -n "$marks" ] && echo "$verdict" | grep -q FAIL \
        && grep -q "^FAIL: THRESHOLD word $threshold " "$log" && grep -q "^FAIL: site .*SUM word $sum bits 31:16" "$log" \
        && [ "$(grep -c '^FAIL: THRESHOLD word' "$log")" -eq 1 ] && [ "$(grep -c '^FAIL: site' "$log")" -eq 1 ]; then
      echo pass > "$log.verdict"
      echo "  $name: failed as it must, on THRESHOLD word $threshold and SUM word $sum alone"
    else
      echo fail > "$log.verdict"
      printf '  %s: %s, not on the spoiled words alone, see %s\n%s\n' "$name" "${verdict:-no verdict}" "$log" \
        "$(grep -E '^(FAIL|self-test)' "$log" | head -n 5)"
    fi
    return
  fi
  if echo "$verdict" | grep -q PASS && ! grep -q '^FAIL' "$log"; then
    echo pass > "$log.verdict"
    echo "  $name: $verdict; $(grep -E '^(sums: run 2 reached|thresholds: the .* ended)' "$log" | head -n 1)"
  else
    echo fail > "$log.verdict"
    printf '  %s: %s, see %s\n%s\n' "$name" "${verdict:-no verdict}" "$log" \
      "$(grep -E '^(FAIL|reset:|table:)' "$log" | head -n 12)"
  fi
}

# Runs: name, scenario, seed, then plusargs. Only a fall in the hand-over cycle can split a table access, so that
# offset has the most seeds.
runs="
sums.1 sums 1 +core_mhz=85
sums.2 sums 2 +core_mhz=85
sums.3 sums 3 +core_mhz=85
sums.4 sums 4 +core_mhz=85
sums.5 sums 5 +core_mhz=85
sums.6 sums 6 +core_mhz=85
sums.7 sums 7 +core_mhz=85
sums.8 sums 8 +core_mhz=85
sums.9 sums 9 +core_mhz=85
sums.10 sums 10 +core_mhz=110
sums.11 sums 11 +core_mhz=110
sums.12 sums 12 +core_mhz=110
thresholds.13 thresholds 13 +offset=-2 +access=write
thresholds.14 thresholds 14 +offset=-1 +access=write
thresholds.15 thresholds 15 +offset=0 +access=write
thresholds.16 thresholds 16 +offset=0 +access=write
thresholds.17 thresholds 17 +offset=0 +access=write
thresholds.18 thresholds 18 +offset=0 +access=write
thresholds.19 thresholds 19 +offset=1 +access=write
thresholds.20 thresholds 20 +offset=2 +access=write
thresholds.21 thresholds 21 +offset=-2 +access=read
thresholds.22 thresholds 22 +offset=-1 +access=read
thresholds.23 thresholds 23 +offset=0 +access=read
thresholds.24 thresholds 24 +offset=0 +access=read
thresholds.25 thresholds 25 +offset=0 +access=read
thresholds.26 thresholds 26 +offset=0 +access=read
thresholds.27 thresholds 27 +offset=1 +access=read
thresholds.28 thresholds 28 +offset=2 +access=read
mixed.31 mixed 31 +core_mhz=85
mixed.32 mixed 32 +core_mhz=110
mixed.33 mixed 33 +core_mhz=85
mixed.34 mixed 34 +core_mhz=110
spoiled.41 sums 41 +core_mhz=85 +corrupt
"

# Keep a few runs going, and judge each as it ends
echo "$runs" | grep -v '^$' > "$out/runs.txt"
start=$(date +%s)
while read -r name scenario seed options; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  log="$out/$name.log"
  rm -f "$log" "$log.verdict"
  expect=pass
  case $name in spoiled.*) expect=fail ;; esac
  echo "running $scenario with seed $seed $options"
  (
    timeout 600 "$out/obj/skew_tb" +scenario="$scenario" +seed="$seed" $options +verilator+seed+"$seed" > "$log" 2>&1 || true
    judge "$log" "$expect"
  ) &
done < "$out/runs.txt"
wait

total=$(wc -l < "$out/runs.txt")
passed=0
while read -r name rest; do
  if [ "$(cat "$out/$name.log.verdict" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  fi
done < "$out/runs.txt"
echo "$passed of $total runs as expected in $(( $(date +%s) - start )) s"
if [ "$passed" -ne "$total" ]; then
  echo "skew bench: FAIL"
  exit 1
fi
echo "skew bench: PASS"
