#!/usr/bin/env bash
# Shows that the top-level bench's newer checks fail on broken copies of the RTL.
# Usage: tests/unit/bench_broken_rtl.sh [NAME ...]   (default: every copy)
# Each copy takes about 2.5 minutes to build. The RTL itself is never touched.
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${BENCH_BUILD:-build/bench/broken}
jobs=${BENCH_JOBS:-3}
platform="$FLOW_HOME/platforms/ihp-sg13g2/verilog"
mkdir -p "$out"
status=0

# copy NAME FILE OLD NEW RUN: replace OLD, which must occur once, by NEW in a
# copy of rtl/FILE, and expect RUN to fail on it
copy() {
    local name=$1 file=$2 old=$3 new=$4 run=$5
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.sv "$dir/rtl/"
    if ! python3 - "$dir/rtl/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the text to break occurs {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
    then
        echo "$name: the RTL no longer holds the text to break"
        status=1
        return
    fi
    diff -u "rtl/$file" "$dir/rtl/$file" > "$dir/change.diff"

    if ! verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
        +define+FUNCTIONAL -Itb --top-module laager_tb -Mdir "$dir/obj" -o laager_tb \
        "$dir"/rtl/*.sv sim/kit_cells.sv \
        "$platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$platform/sg13g2_io.v" tb/laager_tb.sv tb/laager_probes.sv > "$dir/build.log" 2>&1; then
        echo "$name: build failed, see $dir/build.log"
        status=1
        return
    fi

    "$dir/obj/laager_tb" "+test=$run" +period_ns=8.695 > "$dir/$run.log" 2>&1
    if grep -v '^- ' "$dir/$run.log" | tail -1 | grep -q '^BENCH PASS$'; then
        echo "$name: test=$run passes on the broken copy"
        status=1
    else
        echo "$name: test=$run fails as it must"
        grep -m 1 'BENCH FAIL' "$dir/$run.log" | sed 's/^/    /'
    fi
}

wanted() {
    [ ${#names[@]} -eq 0 ] && return 0
    local name
    for name in "${names[@]}"; do
        [ "$name" = "$1" ] && return 0
    done
    return 1
}

names=("$@")

# Decode lane's clock gate held open
wanted dec_lane_gate && copy dec_lane_gate dec_lane.sv \
    "assign lane_enable = input_valid | (|stage_valid[STAGES-2:0]);" \
    "assign lane_enable = input_valid | 1'b1;" clock_gates

# Accumulation lane's clock gate held open
wanted acc_lane_gate && copy acc_lane_gate acc_lane.sv \
    "assign lane_enable = issue_valid | capture_valid | decode_valid;" \
    "assign lane_enable = issue_valid | capture_valid | decode_valid | 1'b1;" clock_gates

# Banks read in the bright frames, whose data is never used
wanted bright_frame_reads && copy bright_frame_reads frame_seq.sv \
    "bank_read        <= (frame_index[4:1] != 4'd0);" \
    "bank_read        <= 1'b1;" clock_gates

# BIST that never reads
wanted bist_no_reads && copy bist_no_reads mbist.sv \
    "assign operation_write = (element == 3'd0) || second;" \
    "assign operation_write = 1'b1 || second;" bist_fault

# BIST port deselected while BIST runs
wanted bist_select && copy bist_select mbist.sv \
    "assign bist_select = (state == BIST_SELECT) || (state == BIST_RUN) || (state == BIST_FINISH);" \
    "assign bist_select = (state == BIST_SELECT) || 1'b0 || (state == BIST_FINISH);" bist_fault

# Bank B1 never reads in BIST
wanted bank_b1_bist_read && copy bank_b1_bist_read laager_core.sv \
    "        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[5])" \
    "        .bist_read      (1'b0),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_fail[5])" bist_fault

# Pass counter that wraps instead of saturating
wanted pass_counter_wraps && copy pass_counter_wraps frame_seq.sv \
    "pass_counter <= (pass_counter == 16'hFFFF) ? pass_counter : pass_counter + 16'd1;" \
    "pass_counter <= pass_counter + 16'd1;" ready_random

# BIST_ABORT ignored in the drain cycles
wanted abort_in_drain && copy abort_in_drain mbist.sv \
    "                BIST_DRAIN: begin
                    if (abort) begin" \
    "                BIST_DRAIN: begin
                    if (1'b0) begin" bist

# BIST_ABORT ignored in the select cycle
wanted abort_in_select && copy abort_in_select mbist.sv \
    "                BIST_SELECT: begin
                    if (abort) begin" \
    "                BIST_SELECT: begin
                    if (1'b0) begin" bist

# AGREE_TOLERANCE off its reset value
wanted agree_reset && copy agree_reset regs.sv \
    "RESET_AGREE_TOLERANCE = 16'd64;" "RESET_AGREE_TOLERANCE = 16'd65;" ring

# Decode lanes that take the sequencer's parameters in every cycle
wanted lane_parameters && copy lane_parameters dec_lane.sv \
    "end else if (load_parameters) begin" "end else if (1'b1) begin" params

exit $status
