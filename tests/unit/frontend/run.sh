#!/bin/sh
# Build and run the camera front end unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="${UNIT_OUT:-$root/build/frontend/unit}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

# Compile the model at a low optimization, which builds fast and still runs the long cases fast
opt="${UNIT_OPT:--O1}"

echo "writing the reference model cases into $out/model"
python3 "$root/tests/unit/frontend/make_cases.py" "$out/model"

# Build once with the block's synchronizers and once with models that resolve at random
build() {
  name=$1
  sync_dir=$2
  echo "building the front end unit bench ($name) in $out/$name"
  verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=$opt" -MAKEFLAGS "OPT_GLOBAL=$opt" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique +define+FUNCTIONAL \
    --top-module frontend_tb -Mdir "$out/$name" -o frontend_tb \
    "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$root/tb/models/sg13g2_slgcp_1.v" \
    "$root/rtl/ora_pkg.sv" \
    "$sync_dir/ora_sync.sv" \
    "$sync_dir/ora_reset_sync.sv" \
    "$root/rtl/ora_clock_gate.sv" \
    "$root/rtl/ora_sram_2p_512x32.sv" \
    "$root/rtl/ora_sram_1p_512x32.sv" \
    "$root/rtl/ora_pixel_buffer.sv" \
    "$root/rtl/ora_imager.sv" \
    "$root/rtl/ora_site_table.sv" \
    "$root/rtl/ora_occupancy_map.sv" \
    "$root/tests/unit/frontend/frontend_tb.sv" > "$out/$name.build.log" 2>&1 || { cat "$out/$name.build.log"; exit 1; }
}

build block "$root/rtl"
build random "$root/tests/unit/frontend/models"

# Judge one run by its log
judge() {
  log=$1
  if grep "^BENCH " "$log" | tail -n 1 | grep -q "PASS"; then
    echo "  $(basename "$log" .log): $(grep " checks, " "$log" | tail -n 1): pass"
    grep "^ingest:" "$log" || true
  else
    echo "  $(basename "$log" .log): failed, see $log"
    grep FAIL "$log" | head -n 5
    failed=1
  fi
}

# Start the runs a few at a time, and judge each group when it ends
jobs="${UNIT_JOBS:-4}"
failed=0
group=""
for name in block random; do
  for test in stream overflow resets frame_resets drop_resets regions errors table table_resets ingest model; do
    for seed in 1 2 3; do
      log="$out/$name.$test.$seed.log"
      echo "running $test with seed $seed ($name synchronizers)"
      "$out/$name/frontend_tb" +test=$test +seed=$seed +model_dir="$out/model" \
        +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 &
      group="$group $log"
      if [ "$(echo $group | wc -w)" -ge "$jobs" ]; then
        wait
        for done_log in $group; do
          judge "$done_log"
        done
        group=""
      fi
    done
  done
done
wait
for done_log in $group; do
  judge "$done_log"
done

if [ "$failed" -ne 0 ]; then
  echo "front end unit bench: FAIL"
  exit 1
fi
echo "front end unit bench: PASS"
