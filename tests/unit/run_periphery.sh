#!/bin/sh
# Lints the periphery modules and runs their unit benches into build/rtl-periphery/units
cd "$(dirname "$0")/../.."
out=build/rtl-periphery/units
mkdir -p "$out"
kit="$FLOW_HOME/platforms/ihp-sg13g2/verilog"
kit_sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fifo="rtl/fifo_pointer.sv rtl/pointer_synchronizer.sv rtl/fifo_occupancy.sv rtl/synchronizer.sv rtl/clock_gate.sv"
status=0

# Lint, with the kit's models outside it
lint() {
    name=$1
    shift
    if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps tests/unit/kit_waivers.vlt "$@" \
        >"$out/lint_$name.log" 2>&1; then
        echo "LINT PASS: $name"
    else
        echo "LINT FAIL: $name, see $out/lint_$name.log"
        status=1
    fi
}

lint pix_rx --top-module pix_rx rtl/pix_rx.sv rtl/reset_sync.sv $fifo sim/kit_cells.sv
lint res_fifo_160 --top-module res_fifo -GDEPTH=160 rtl/res_fifo.sv $fifo sim/kit_cells.sv
lint res_fifo_16 --top-module res_fifo -GDEPTH=16 rtl/res_fifo.sv $fifo sim/kit_cells.sv
lint res_tx --top-module res_tx rtl/res_tx.sv rtl/synchronizer.sv
lint ring_if --top-module ring_if rtl/ring_if.sv
lint regs --top-module regs rtl/regs.sv rtl/chip_id.sv rtl/synchronizer.sv sim/kit_cells.sv
lint laager_chip --top-module laager_chip rtl/*.sv sim/kit_cells.sv "$kit/sg13g2_io.v" \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit_sram"

# Benches, each run on several seeds
run() {
    name=$1
    seeds=$2
    shift 2
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "${name%%-*}" \
        -Mdir "$out/$name" "$@" >"$out/$name.build.log" 2>&1 \
        || { echo "$name: build failed, see $out/$name.build.log"; status=1; return; }
    for seed in $seeds; do
        "$out/$name/V${name%%-*}" +seed="$seed" >"$out/$name.$seed.log" 2>&1 || true
        verdict=$(grep -E '^(PASS|FAIL)' "$out/$name.$seed.log" | tail -n 1)
        echo "${verdict:-$name: no verdict, see $out/$name.$seed.log} (seed $seed)"
        case "$verdict" in PASS*) ;; *) status=1 ;; esac
    done
}

run res_fifo_tb-160 "1 2 3 4" -GDEPTH=160 tests/unit/res_fifo_tb.sv rtl/res_fifo.sv $fifo sim/kit_cells.sv
run res_fifo_tb-16 "1 2 3 4" -GDEPTH=16 tests/unit/res_fifo_tb.sv rtl/res_fifo.sv $fifo sim/kit_cells.sv
run pix_rx_tb "1 2 3 4 5 6" tests/unit/pix_rx_tb.sv rtl/pix_rx.sv rtl/reset_sync.sv $fifo sim/kit_cells.sv
run res_tx_tb "1 2 3 4" tests/unit/res_tx_tb.sv rtl/res_tx.sv rtl/res_fifo.sv rtl/reset_sync.sv $fifo sim/kit_cells.sv
run ring_if_tb "1 2 3" tests/unit/ring_if_tb.sv rtl/ring_if.sv rtl/regs.sv rtl/chip_id.sv rtl/reset_sync.sv rtl/synchronizer.sv \
    sim/kit_cells.sv

exit $status
