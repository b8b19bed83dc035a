#!/bin/sh
# Runs one flow stage unless its inputs have the same content as at its last run.
# usage: run_stage.sh STAMP LOG OUTPUTS -- INPUTS -- COMMAND
# Inputs are files or folders, hashed with the command line; outputs must all exist.
set -eu
stamp=$1 log=$2 outputs=$3
shift 3
[ "$1" = "--" ] || { echo "run_stage: expected -- before inputs" >&2; exit 2; }
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs="$inputs $1"; shift; done
[ $# -gt 0 ] || { echo "run_stage: expected -- before the command" >&2; exit 2; }
shift

for input in $inputs; do
    [ -e "$input" ] || { echo "run_stage: missing input $input" >&2; exit 1; }
done
hash=$( { for input in $inputs; do find "$input" -type f | LC_ALL=C sort; done | xargs sha256sum; echo "$*"; } | sha256sum | cut -d' ' -f1)

fresh=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || fresh=no
for output in $outputs; do [ -e "$output" ] || fresh=no; done
name=$(basename "$stamp" .stamp)
if [ $fresh = yes ]; then
    echo "$name: inputs unchanged, kept"
    exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$name: failed, see $log" >&2
    exit 1
fi
for output in $outputs; do
    [ -e "$output" ] || { echo "$name: $output was not written" >&2; exit 1; }
done
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
