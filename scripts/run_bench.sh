#!/usr/bin/env bash
# Build the top-level testbench on the RTL with Verilator and run its runs.
# Usage: scripts/run_bench.sh [RUN ...]   (default: every run, e.g. "test=ring")
# BENCH_BUILD names the build folder, BENCH_JOBS the compile threads.
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench/verilator}
jobs=${BENCH_JOBS:-4}
mkdir -p "$build"

runs=(
    "+test=sustained"
    "+test=ready_random"
    "+test=frames"
    "+test=lost_frame"
    "+test=stale_words"
    "+test=restart"
    "+test=bist"
    "+test=params"
    "+test=ring"
    "+test=reset_traffic"
    "+test=reset_min +seed=3"
    "+test=reset_crossing"
    "+test=bist_fault"
    "+test=clock_gates"
)
if [ $# -gt 0 ]; then
    runs=()
    for run in "$@"; do
        runs+=("+${run// / +}")
    done
fi

# The runs bist_fault and clock_gates need the probes that tb/laager_probes.sv
# binds into the kit's models, so they get a build of their own
needs_probes() {
    case "$1" in
        *test=bist_fault*|*test=clock_gates*) return 0 ;;
        *) return 1 ;;
    esac
}

build_bench() {
    local name=$1
    shift
    local platform="$FLOW_HOME/platforms/ihp-sg13g2/verilog"
    verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
        +define+FUNCTIONAL -Itb --top-module laager_tb \
        -Mdir "$build/$name" -o laager_tb \
        rtl/*.sv sim/kit_cells.sv \
        "$platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$platform/sg13g2_io.v" \
        tb/laager_tb.sv "$@" > "$build/$name.log" 2>&1 || { tail -20 "$build/$name.log"; exit 1; }
}

main_runs=0
probe_runs=0
for run in "${runs[@]}"; do
    if needs_probes "$run"; then
        probe_runs=1
    else
        main_runs=1
    fi
done
[ $main_runs -eq 0 ] || build_bench bench
[ $probe_runs -eq 0 ] || build_bench probes tb/laager_probes.sv

# Verilator's own report lines start with "- "
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    binary="$build/bench/laager_tb"
    if needs_probes "$run"; then
        binary="$build/probes/laager_tb"
    fi
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$binary" $run +period_ns=8.695 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=1
    fi
    printf '%-28s %s %6.1f s\n' "$name" "$verdict" "$seconds"
    grep '^FIGURE' "$log" | sed 's/^/    /' || true
    grep -m 3 'BENCH FAIL' "$log" | sed 's/^/    /' || true
done
exit $failed
