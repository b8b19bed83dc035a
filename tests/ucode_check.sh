#!/bin/sh
# Assembles the microprograms against the committed image, or against the image of a
# patched copy of the sources (ucode_check.sh FOLDER), then each bad source
set -eu
cd "$(dirname "$0")/.."
export LC_ALL=C
root=${1:-.}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# good sources, in the Makefile's order, must assemble to the committed files
sources="$root/ucode/hevc.mvs $root/ucode/avc_spatial.mvs $root/ucode/avc_temporal.mvs $root/ucode/av1.mvs"
status=0
for source in "$root"/ucode/*.mvs; do
    case " $sources " in
        *" $source "*) ;;
        *) echo "FAIL $source is not assembled"; status=1 ;;
    esac
done
(cd "$root" && tclsh ucode/mvpasm.tcl -o "$work/mvp_programs" ucode/hevc.mvs ucode/avc_spatial.mvs \
    ucode/avc_temporal.mvs ucode/av1.mvs)
for suffix in hex svh; do
    if cmp -s "$work/mvp_programs.$suffix" "$root/ucode/mvp_programs.$suffix"; then
        echo "ok   $root/ucode/mvp_programs.$suffix is up to date"
    else
        echo "FAIL $root/ucode/mvp_programs.$suffix differs from its sources"
        status=1
    fi
done

# each bad source must fail on the line marked '; error'
count=0
for source in tests/cases/ucode_bad_*.mvs; do
    if [ ! -f "$source" ]; then
        echo "FAIL no tests/cases/ucode_bad_*.mvs found"
        exit 1
    fi
    count=$((count + 1))
    line=$(grep -n '; error' "$source" | head -n 1 | cut -d: -f1)
    if [ -z "$line" ]; then
        echo "FAIL $source has no line marked '; error'"
        status=1
        continue
    fi
    code=0
    tclsh ucode/mvpasm.tcl -o "$work/bad" "$source" 2> "$work/stderr" || code=$?
    if [ "$code" -ne 1 ]; then
        echo "FAIL $source: exit status $code, expected 1"
        status=1
    elif ! grep -q "^$source:$line: error:" "$work/stderr"; then
        echo "FAIL $source: no error reported on line $line"
        cat "$work/stderr"
        status=1
    else
        echo "ok   $(head -n 1 "$work/stderr")"
    fi
done

echo "$count bad sources checked"
exit $status
