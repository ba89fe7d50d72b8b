#!/usr/bin/env bash
# Scan shift simulation through every chain of a level's netlist
#
#   scripts/scan_shift.sh tcm_part PART_DB
#   scripts/scan_shift.sh tcm_top TOP_DB PART_DB
#
# SCAN_SHIFT_OUT names the work directory, build/checks/scan_shift/LEVEL by default.

set -uo pipefail
repository=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

level=${1:-}
db=${2:+$(realpath -ms -- "$2")}
part_db=${3:+$(realpath -ms -- "$3")}
out=$(realpath -ms -- "${SCAN_SHIFT_OUT:-$repository/build/checks/scan_shift/$level}")
cd "$repository"
case $level in
    tcm_part)
        chains=8
        ;;
    tcm_top)
        chains=88
        [ -n "$part_db" ] || fail "tcm_top needs the partition's database as well"
        ;;
    *)
        fail "usage: scripts/scan_shift.sh tcm_part|tcm_top DB [PART_DB]"
        ;;
esac

# tools and inputs
for tool in openroad iverilog vvp tclsh zcat timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$db" ] || fail "no database $db"
[ -z "$part_db" ] || [ -f "$part_db" ] || fail "no database $part_db"

limit=$(sed -n 's/^export TCM_SCAN_LENGTH *= *//p' "flow/$level/config.mk")
[[ $limit =~ ^[0-9]+$ ]] || fail "no TCM_SCAN_LENGTH in flow/$level/config.mk"

platform=/opt/orfs/flow/platforms/asap7
libraries=()
for family in AO INVBUF OA SEQ SIMPLE; do
    for flavor in LVT RVT SLVT; do
        library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib* 2> /dev/null | head -n 1)
        [ -n "$library" ] || fail "no $family $flavor Liberty file in $platform/lib/NLDM"
        libraries+=("$library")
    done
done

mkdir -p "$out"
rm -rf "$out/part" "$out/top"
rm -f "$out"/cells.txt "$out"/cells.v "$out"/scan_shift.vvp "$out"/*.log "$out"/report.txt

# netlist DIRECTORY DB [PART_CHAINS]
netlist() {
    local directory=$1
    mkdir -p "$directory"
    if ! SCAN_DB=$2 SCAN_OUT=$directory SCAN_PART_CHAINS=${3:-/dev/null} \
            timeout 1200 openroad -no_init -exit scripts/scan_netlist.tcl > "$directory/openroad.log" 2>&1; then
        tail -n 20 "$directory/openroad.log"
        fail "openroad did not write the netlist of $2"
    fi
    [ -s "$directory/netlist.v" ] && [ -s "$directory/chains.txt" ] || fail "openroad left no netlist or chains for $2"
    grep '^scan_netlist:' "$directory/openroad.log"
}

# netlists
echo "$level from $db"
sources=()
if [ "$level" = tcm_top ]; then
    echo "partition model from $part_db"
    netlist "$out/part" "$part_db"
    netlist "$out/top" "$db" "$out/part/chains.txt"
    sources=("$out/top/netlist.v" "$out/part/netlist.v")
    cat "$out/top/cells.txt" "$out/part/cells.txt" | sort -u > "$out/cells.txt"
    expected_macros=$'fakeram7_256x34\ntcm_part'
    chain_file=$out/top/chains.txt
    macro_file=$out/top/macros.txt
else
    netlist "$out/part" "$db"
    sources=("$out/part/netlist.v")
    cp "$out/part/cells.txt" "$out/cells.txt"
    expected_macros=fakeram7_256x34
    chain_file=$out/part/chains.txt
    macro_file=$out/part/macros.txt
fi
[ "$(cat "$macro_file")" = "$expected_macros" ] || fail "macros $(tr '\n' ' ' < "$macro_file")have no model here"

# cell models
tclsh scripts/liberty_models.tcl "$out/cells.v" "$out/cells.txt" "${libraries[@]}" || fail "no model for every cell"

# compile and shift
defines=()
[ "$level" = tcm_top ] && defines=(-DSCAN_TOP)
if ! iverilog -g2005 -I rtl "${defines[@]}" -s scan_shift_tb -o "$out/scan_shift.vvp" \
        tb/scan_shift_tb.v "${sources[@]}" "$out/cells.v" tb/fakeram7_256x34.v > "$out/compile.log" 2>&1; then
    tail -n 20 "$out/compile.log"
    fail "iverilog did not compile the netlist, see $out/compile.log"
fi

start=$(date +%s)
timeout 3600 vvp -n "$out/scan_shift.vvp" > "$out/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation ran past 3600 s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
grep -q '^scan shift simulation done' "$out/simulation.log" || fail "the simulation stopped early, see $out/simulation.log"
echo "simulated in $(( $(date +%s) - start )) s"

# One line per chain, from the traced netlist and the simulation
awk -v chains="$chains" -v limit="$limit" '
    FNR == NR && $1 == "chain" {
        traced[$2] = 1
        if ($3 == "length") {
            length_of[$2] = $4
            inversions_of[$2] = $6
        } else {
            broken[$2] = $0
            sub(/^chain [0-9]+ /, "", broken[$2])
        }
        next
    }
    FNR != NR && $1 == "measured" {
        measured[$2] = 1
        if ($3 == "delay") {
            delay_of[$2] = $4
            inverted_of[$2] = $6
        } else {
            unknown_of[$2] = $5
        }
    }
    END {
        printf "%-6s %7s %11s %6s %9s  %s\n", "chain", "length", "inversions", "delay", "inverted", "result"
        failures = 0
        longest = 0
        for (c = 0; c < chains; c++) {
            reason = ""
            length_text = "-"
            inversions_text = "-"
            delay_text = "-"
            inverted_text = "-"
            if (!(c in traced)) {
                reason = "not traced"
            } else if (c in broken) {
                reason = "trace " broken[c]
            } else {
                length_text = length_of[c]
                inversions_text = inversions_of[c]
                if (length_of[c] + 0 > longest)
                    longest = length_of[c] + 0
            }
            if (!(c in measured)) {
                reason = reason (reason == "" ? "" : ", ") "no simulation result"
            } else if (c in delay_of) {
                delay_text = delay_of[c]
                inverted_text = inverted_of[c] ? "yes" : "no"
            } else {
                reason = reason (reason == "" ? "" : ", ") "input never seen at the output, " unknown_of[c] " unknown samples at the end"
            }
            if (reason == "") {
                if (delay_of[c] != length_of[c])
                    reason = "delay differs from the traced length"
                else if (inverted_of[c] != inversions_of[c] % 2)
                    reason = "polarity differs from the traced inversions"
                else if (length_of[c] + 0 > limit + 0)
                    reason = "longer than the limit of " limit
                else if (length_of[c] + 0 == 0)
                    reason = "empty"
            }
            result = (reason == "") ? "PASS" : "FAIL (" reason ")"
            if (reason != "")
                failures++
            printf "%-6d %7s %11s %6s %9s  %s\n", c, length_text, inversions_text, delay_text, inverted_text, result
        }
        printf "%d of %d chains pass, longest %d flops, limit %d\n", chains - failures, chains, longest, limit
        exit failures > 0
    }
' "$chain_file" "$out/simulation.log" | tee "$out/report.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "$level has failing chains"
echo "scan_shift: $level PASS"
