#!/usr/bin/env bash
# stage.sh COMMAND... SCRIPT: runs SCRIPT of the 850 MHz flow, or a project check, for the
# low-power revision, through flow/lp/stage.tcl, with the layout command given ahead of it
set -euo pipefail
[ $# -ge 2 ] || { echo "lp stage: usage: stage.sh COMMAND... SCRIPT" >&2; exit 2; }
script=${!#}
[ -f "$script" ] || { echo "lp stage: $script is missing" >&2; exit 1; }
LP_STAGE=$script exec "${@:1:$#-1}" flow/lp/stage.tcl
