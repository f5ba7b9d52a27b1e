#!/bin/sh
# Builds and runs the core unit benches into build/rtl-core/units
set -e
cd "$(dirname "$0")/../.."
out=build/rtl-core/units
mkdir -p "$out"
kit_sram="$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
kit_core="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
status=0

run() {
    name=$1
    shift
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        --top-module "$name" -Mdir "$out/$name" +define+FUNCTIONAL "$@" >"$out/$name.build.log" 2>&1 \
        || { echo "$name: build failed, see $out/$name.build.log"; status=1; return; }
    "$out/$name/V$name" >"$out/$name.log" 2>&1 || true
    verdict=$(grep -E ' (PASS|FAIL)' "$out/$name.log" | tail -n 1)
    echo "${verdict:-$name: no verdict, see $out/$name.log}"
    case "$verdict" in *PASS*) ;; *) status=1 ;; esac
}

python3 tests/unit/bank_lane_vectors.py "$out/bank_lane"
run bank_lane_tb \
    tests/unit/bank_lane_tb.sv rtl/bank_port.sv rtl/acc_lane.sv rtl/sram_512x64.sv rtl/clock_gate.sv \
    sim/kit_cells.sv "$kit_sram" "$kit_core"

python3 tests/unit/dec_lane_vectors.py "$out/dec_lane" >/dev/null
run dec_lane_tb \
    tests/unit/dec_lane_tb.sv rtl/dec_lane.sv rtl/cordic_atan.sv rtl/period_index.sv rtl/clock_gate.sv \
    sim/kit_cells.sv

exit $status
