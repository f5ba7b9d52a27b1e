#!/bin/sh
# Builds and runs the core unit benches into build/rtl-core/units
cd "$(dirname "$0")/../.."
out=build/rtl-core/units
mkdir -p "$out"
kit_sram="$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
kit_core="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
status=0

# run TOP RUN_NAME VERILATOR_ARGUMENTS...
run() {
    top=$1
    name=$2
    shift 2
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --assert \
        --top-module "$top" -Mdir "$out/$name" +define+FUNCTIONAL "$@" >"$out/$name.build.log" 2>&1; then
        echo "$name: build failed, see $out/$name.build.log"
        status=1
        return
    fi
    "$out/$name/V$top" >"$out/$name.log" 2>&1
    verdict=$(grep -E ' (PASS|FAIL)' "$out/$name.log" | tail -n 1)
    echo "$name: ${verdict:-no verdict, see $out/$name.log}"
    case "$verdict" in *PASS*) ;; *) status=1 ;; esac
}

python3 tests/unit/bank_lane_vectors.py "$out/bank_lane" || status=1
run bank_lane_tb bank_lane \
    tests/unit/bank_lane_tb.sv rtl/bank_port.sv rtl/acc_lane.sv rtl/sram_512x64.sv rtl/clock_gate.sv \
    sim/kit_cells.sv "$kit_sram" "$kit_core"

python3 tests/unit/dec_lane_vectors.py "$out/dec_lane" >/dev/null || status=1
run dec_lane_tb dec_lane \
    tests/unit/dec_lane_tb.sv rtl/dec_lane.sv rtl/cordic_atan.sv rtl/period_index.sv rtl/clock_gate.sv \
    sim/kit_cells.sv

for lanes in 2 1; do
    run core_tb core_lanes$lanes -GLANES=$lanes -CFLAGS -O1 \
        tests/unit/core_tb.sv $(ls rtl/*.sv | grep -v laager_chip) sim/kit_cells.sv "$kit_sram" "$kit_core"
done

exit $status
