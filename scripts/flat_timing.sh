#!/usr/bin/env bash
# Flat timing of the routed top with its four partition copies
#
#   scripts/flat_timing.sh [TOP_RESULTS [PART_RESULTS]]
#
# Each folder holds a level's 6_final.v and 6_final.spef. FLAT_OUT moves the
# reports away from build/checks2/flat.

set -uo pipefail
repository=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "flat_timing: FAIL: $*"
    exit 1
}

top=$(realpath -ms -- "${1:-$repository/build/flow/tcm_top/results/asap7/tcm_top/base}")
part=$(realpath -ms -- "${2:-$repository/build/flow/tcm_part/results/asap7/tcm_part/base}")
for tool in sta make timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
platform=/opt/orfs/flow/platforms/asap7
[ -f "$platform/config.mk" ] || fail "no ASAP7 platform at $platform"
for file in "$top/6_final.v" "$top/6_final.spef" "$part/6_final.v" "$part/6_final.spef"; do
    [ -s "$file" ] || fail "no $file"
done

# Liberty views of the partition's cells
# The partition's list holds the standard cells and the bank. The top's own
# list would add the partition's abstract, which flat timing must not read.
liberty() {
    make --no-print-directory -f - print <<MAKE
PLATFORM_DIR := $platform
include $repository/flow/tcm_part/config.mk
include \$(PLATFORM_DIR)/config.mk
print:
	@echo \$($1)
MAKE
}
slow_libs=$(liberty SLOW_LIB_FILES) || fail "cannot read the slow Liberty list"
fast_libs=$(liberty FAST_LIB_FILES) || fail "cannot read the fast Liberty list"
for library in $slow_libs $fast_libs; do
    [ -f "$library" ] || fail "no Liberty file $library"
done

out=$(realpath -ms -- "${FLAT_OUT:-$repository/build/checks2/flat}")
mkdir -p "$out" || fail "cannot make $out"
report=$out/flat_timing.txt
rm -f "$report"

# Limits of the plan, in ps
export FLAT_INSERTION_LIMIT=${FLAT_INSERTION_LIMIT:-595}
export FLAT_SKEW_LIMIT=${FLAT_SKEW_LIMIT:-100}
export FLAT_REPORTS=$out FLAT_SLOW_LIBS=$slow_libs FLAT_FAST_LIBS=$fast_libs
export FLAT_TOP_NETLIST=$top/6_final.v FLAT_TOP_SPEF=$top/6_final.spef
export FLAT_PART_NETLIST=$part/6_final.v FLAT_PART_SPEF=$part/6_final.spef
export TCM_ROOT=$repository
cd "$repository"

# A crash, a time-out or a report that does not end in PASS fails.
timeout 3600 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$out/flat_timing.log" 2>&1
status=$?
if [ -f "$report" ]; then
    cat "$report"
else
    tail -n 20 "$out/flat_timing.log"
fi
[ $status -eq 124 ] && echo "flat_timing ran past 3600 s"
if [ $status -ne 0 ] || [ ! -f "$report" ] || [ "$(tail -n 1 "$report")" != "flat_timing: PASS" ]; then
    fail "see $out/flat_timing.log"
fi
echo "flat_timing: PASS"
