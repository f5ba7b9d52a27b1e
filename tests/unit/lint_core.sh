#!/bin/sh
# Lints laager_core with every warning on, for both decode lane counts
cd "$(dirname "$0")/../.."
kit_sram="$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
kit_core="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
status=0
for lanes in 2 1; do
    # The kit's model has a specify block, which Verilator reports while parsing
    if verilator --lint-only -Wall -Wno-SPECIFYIGN -GDECODE_LANES=$lanes --top-module laager_core \
        tests/unit/kit_waivers.vlt rtl/*.sv sim/kit_cells.sv "$kit_sram" "$kit_core"; then
        echo "LINT PASS: laager_core with $lanes decode lanes"
    else
        echo "LINT FAIL: laager_core with $lanes decode lanes"
        status=1
    fi
done
exit $status
