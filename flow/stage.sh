#!/usr/bin/env bash
# Runs one flow stage when the content of its inputs has changed
#
#   flow/stage.sh STAMP RESULT -- INPUT... -- COMMAND...
#
# STAMP keeps the hash of the inputs of the last good run. The stage is skipped
# when the hash matches and RESULT exists. File dates play no part, because a
# fresh checkout has new dates while build/ survives.

set -euo pipefail

stamp=$1
result=$2
shift 2
[ "$1" = "--" ] || { echo "stage.sh: expected -- after STAMP RESULT" >&2; exit 2; }
shift

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
[ $# -gt 0 ] || { echo "stage.sh: expected -- before the command" >&2; exit 2; }
shift

hash=$(
    for input in "${inputs[@]}"; do
        if [ -f "$input" ]; then
            printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
        else
            printf '%s\n' "$input"
        fi
    done | sha256sum | cut -d' ' -f1
)

# make -n runs this script too, since the command holds $(MAKE).
makeflags=${MAKEFLAGS:-}
flags=${makeflags%% *}
if [ -n "$flags" ] && [ "${flags#-}" = "$flags" ] && [ "${flags//[^n]/}" != "" ]; then
    echo "$*"
    exit 0
fi

if [ -f "$stamp" ] && [ -f "$result" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$(basename "$stamp"): up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
[ -f "$result" ] || { echo "stage.sh: $result was not written" >&2; exit 1; }
echo "$hash" > "$stamp"
