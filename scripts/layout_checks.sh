#!/usr/bin/env bash
# Own layout checks of one level's database
#
#   scripts/layout_checks.sh [--only CHECK] [--spef FILE] LEVEL ODB
#
# CHECK is vt_share, clock_layers, derated_slack, clock_slew_func or
# clock_slew_shift. The SPEF defaults to the
# one beside the database with the same stem, if there is one. CHECK_OUT moves
# the reports away from build/checks2/LEVEL, and TCM_ROOT names another
# checkout whose constraints are read.

set -uo pipefail
repository=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "layout_checks: FAIL: $*"
    exit 1
}

checks="vt_share clock_layers derated_slack clock_slew_func clock_slew_shift"
spef=""
while [ $# -gt 0 ]; do
    case $1 in
        --only)
            [ $# -ge 2 ] || fail "--only needs a check name"
            case $2 in
                vt_share|clock_layers|derated_slack|clock_slew_func|clock_slew_shift) checks=$2 ;;
                *) fail "unknown check $2" ;;
            esac
            shift 2
            ;;
        --spef)
            [ $# -ge 2 ] || fail "--spef needs a file"
            spef=$(realpath -ms -- "$2")
            shift 2
            ;;
        -*)
            fail "unknown option $1"
            ;;
        *)
            break
            ;;
    esac
done
[ $# -eq 2 ] || fail "usage: layout_checks.sh [--only CHECK] [--spef FILE] LEVEL ODB"
level=$1
odb=$(realpath -ms -- "$2")
case $level in
    tcm_part|tcm_top) ;;
    *) fail "unknown level $level" ;;
esac

# tools and inputs
for tool in openroad make timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
platform=/opt/orfs/flow/platforms/asap7
[ -f "$platform/config.mk" ] || fail "no ASAP7 platform at $platform"
[ -f "$odb" ] || fail "no database $odb"
if [ -z "$spef" ] && [ -f "${odb%.odb}.spef" ]; then
    spef=${odb%.odb}.spef
fi
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"

out=$(realpath -ms -- "${CHECK_OUT:-$repository/build/checks2/$level}")
mkdir -p "$out" || fail "cannot make $out"

# Liberty views
# They are taken from the level's own flow settings, which pick the threshold
# voltages, the bank macro and, at the top, the partition's abstract.
liberty() {
    make --no-print-directory -f - print <<EOF
PLATFORM_DIR := $platform
include $repository/flow/$level/config.mk
include \$(PLATFORM_DIR)/config.mk
print:
	@echo \$($1)
EOF
}
slow_libs=$(liberty SLOW_LIB_FILES) || fail "cannot read the slow Liberty list of $level"
typical_libs=$(liberty TYPICAL_LIB_FILES) || fail "cannot read the typical Liberty list of $level"
fast_libs=$(liberty FAST_LIB_FILES) || fail "cannot read the fast Liberty list of $level"
[ -n "$slow_libs" ] && [ -n "$typical_libs" ] && [ -n "$fast_libs" ] || fail "empty Liberty list for $level"
for library in $slow_libs $typical_libs $fast_libs; do
    [ -f "$library" ] || fail "no Liberty file $library"
done

export CHECK_LEVEL=$level CHECK_ODB=$odb CHECK_REPORTS=$out CHECK_PLATFORM=$platform
export CHECK_SLOW_LIBS=$slow_libs CHECK_TYPICAL_LIBS=$typical_libs CHECK_FAST_LIBS=$fast_libs CHECK_SPEF=$spef
export TCM_ROOT=$(realpath -ms -- "${TCM_ROOT:-$repository}")
for mode in func shift; do
    [ -f "$TCM_ROOT/constraints/${level}_$mode.sdc" ] || fail "no ${level}_$mode.sdc under $TCM_ROOT"
done
cd "$repository"

# run each check
# A check passes only if openroad exits with 0 and its report ends in PASS,
# so a crash, a time-out or a missing report fails.
failed=""
for check in $checks; do
    report=$out/$check.txt
    rm -f "$report"
    echo "== $check"
    # the clock slew check runs once for each mode
    script=$check
    mode=func
    case $check in
        clock_slew_*) script=clock_slew; mode=${check#clock_slew_} ;;
    esac
    CHECK_MODE=$mode timeout 3600 openroad -no_init -threads 2 -exit "scripts/$script.tcl" \
        > "$out/$check.log" 2>&1
    status=$?
    if [ -f "$report" ]; then
        cat "$report"
    else
        tail -n 20 "$out/$check.log"
    fi
    [ $status -eq 124 ] && echo "$check ran past 3600 s"
    if [ $status -ne 0 ] || [ ! -f "$report" ] || [ "$(tail -n 1 "$report")" != "$check: PASS" ]; then
        failed="$failed $check"
        echo "$check failed (openroad status $status), see $out/$check.log"
    fi
    echo
done

[ -z "$failed" ] || fail "$level:$failed"
echo "layout_checks: PASS: $level, $checks"
