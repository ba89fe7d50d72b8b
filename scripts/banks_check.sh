#!/usr/bin/env bash
# Elaborates and synthesizes both levels at 6 and 10 banks per partition
set -euo pipefail
cd "$(dirname "$0")/.."

top_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tcm_top.json'))['files']))")
part_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/tcm_part.json'))['files']))")
ram=tb/fakeram7_256x34.v
mkdir -p build/banks

for banks in 6 10; do
    for level in tcm_part tcm_top; do
        files=$top_files
        [ "$level" = tcm_part ] && files=$part_files
        log=build/banks/${level}_$banks.log
        yosys -l "$log" -q -p "read_verilog -lib $ram; read_slang -D TCM_BANKS_PER_PART=$banks -I rtl $files; hierarchy -check -top $level; synth -top $level -flatten -run begin:fine; check -assert; stat" > /dev/null
        cells=$(grep -E '^ +[0-9]+ +cells$' "$log" | tail -n 1 | awk '{print $1}')
        echo "$level at BANKS_PER_PART $banks: synthesized, $cells coarse cells"
    done
done
