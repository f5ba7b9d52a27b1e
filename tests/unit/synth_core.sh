#!/bin/sh
# Trial synthesis of laager_core for both decode lane counts, SRAMs as black
# boxes, with cell and flip-flop counts from the typical Liberty
cd "$(dirname "$0")/../.."
out=build/rtl-core/synth
mkdir -p "$out"
lib="$FLOW_HOME/platforms/ihp-sg13g2/lib"
files=$(ls rtl/*.sv | grep -v laager_chip | tr '\n' ' ')
status=0
for lanes in 2 1; do
    cat >"$out/core_$lanes.ys" <<SCRIPT
read_liberty -lib $lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang --keep-hierarchy --top laager_core -G DECODE_LANES=$lanes $files
hierarchy -check -top laager_core
chformal -remove
synth -top laager_core
dfflibmap -liberty $lib/sg13g2_stdcell_typ_1p20V_25C.lib
abc -D 8695 -liberty $lib/sg13g2_stdcell_typ_1p20V_25C.lib
opt_clean -purge
tee -o $out/core_${lanes}_modules.txt stat -liberty $lib/sg13g2_stdcell_typ_1p20V_25C.lib
flatten
opt_clean -purge
tee -o $out/core_${lanes}.txt stat -liberty $lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCRIPT
    if TMPDIR=/tmp yosys -q -l "$out/core_$lanes.log" "$out/core_$lanes.ys" >/dev/null 2>&1; then
        cells=$(awk '/ cells$/ {print $1; exit}' "$out/core_$lanes.txt")
        flops=$(awk '/sg13g2_dfrbpq?_[12]$/ {n += $1} END {print n + 0}' "$out/core_$lanes.txt")
        gates=$(awk '/sg13g2_slgcp_1$/ {print $1}' "$out/core_$lanes.txt")
        echo "SYNTH PASS: $lanes decode lanes, $cells cells, $flops flip-flops, $gates clock gates"
    else
        echo "SYNTH FAIL: $lanes decode lanes, see $out/core_$lanes.log"
        status=1
    fi
done
exit $status
