#!/bin/bash
# Build and run the emit unit testbench at each list size
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${UNIT_OUT:-$root/build/emit}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sizes="${SIZES:-64 48}"
seed="${SEED:-1}"
mkdir -p "$build"

# Compile the model with little optimization: the runs are short and the builds are most of the time
opt="${UNIT_OPT:--O0}"

rtl_files=("$root/rtl/ora_clock_gate.sv" "$root/rtl/ora_sram_1p_256x32.sv"
           "$root/rtl/ora_compactor.sv" "$root/rtl/ora_move_emitter.sv")
kit_files=("$root/tb/models/sg13g2_slgcp_1.v"
           "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

for size in $sizes; do
    echo "== size $size, seed $seed"

    # Lint the units with every warning
    for top in ora_compactor ora_move_emitter; do
        echo "linting $top"
        verilator --lint-only -Wall +define+FUNCTIONAL --top-module "$top" -GASSIGN_SIZE="$size" \
            "$root/tests/unit/emit/kit_models.vlt" "${kit_files[@]}" "${rtl_files[@]}"
    done

    python3 "$root/tests/unit/emit/make_vectors.py" --size "$size" --seed "$seed" --cases 150 \
        --out "$build/vectors_$size.hex"
    echo "building the testbench"
    verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=$opt" -MAKEFLAGS "OPT_GLOBAL=$opt" \
        --timescale 1ns/1ps +define+FUNCTIONAL \
        -Wno-fatal -Wno-WIDTH \
        --top-module emit_tb -GASSIGN_SIZE="$size" --Mdir "$build/obj_$size" \
        "$root/tests/unit/emit/kit_models.vlt" "${kit_files[@]}" "${rtl_files[@]}" \
        "$root/tests/unit/emit/emit_tb.sv" > "$build/build_$size.log" 2>&1 || {
        cat "$build/build_$size.log"
        exit 1
    }
    echo "running"
    "$build/obj_$size/Vemit_tb" +vectors="$build/vectors_$size.hex" +verilator+seed+"$seed" | tee "$build/run_$size.log"
done
