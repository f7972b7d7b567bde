#!/usr/bin/env bash
# Flat synthesis of the RTL against the slow library, for sizing NUM_CLASSES (usage: count_cells.sh CLASSES).
set -euo pipefail
cd "$(dirname "$0")/.."

classes="${1:-4}"
work="build/count_cells/$classes"
mkdir -p "$work"

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
srams="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

cat > "$work/count.ys" <<YOSYS
read_liberty -lib $cells
read_liberty -lib $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_slang $files --top castle_elp -G NUM_CLASSES=$classes
hierarchy -top castle_elp
synth -flatten -top castle_elp
dfflibmap -liberty $cells
abc -liberty $cells
opt_clean
stat -liberty $cells
YOSYS

TMPDIR=/tmp yosys -q -l "$work/count.log" "$work/count.ys" > /dev/null
grep -E "cells$" "$work/count.log" | tail -1
