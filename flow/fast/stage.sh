#!/usr/bin/env bash
# stage.sh COMMAND... SCRIPT: runs SCRIPT of the 850 MHz flow for the 1 GHz grade, through
# flow/fast/stage.tcl, with the layout command given ahead of it
set -euo pipefail
[ $# -ge 2 ] || { echo "fast stage: usage: stage.sh COMMAND... SCRIPT" >&2; exit 2; }
script=${!#}
[ -f "$script" ] || { echo "fast stage: $script is missing" >&2; exit 1; }
FAST_STAGE=$script exec "${@:1:$#-1}" flow/fast/stage.tcl
