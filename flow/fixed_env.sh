#!/usr/bin/env bash
# Runs a command (an OpenROAD run of the flow) in a fixed environment, with
# address randomization off.
#
# OpenROAD orders some objects by their addresses, and where the heap's
# objects land depends on the process environment as well as on address
# randomization: the same stage on the same database wrote different
# databases when the caller's environment held one more variable, or when it
# ran outside make. This script passes on only PATH, set to a fixed value,
# and the variables below that the caller has set, in this order, so that a
# stage writes the same database whatever shell, checkout or user runs it.
#
# usage: flow/fixed_env.sh COMMAND [ARGUMENT ...]
set -euo pipefail

# FLOW_HOME and the variables through which make hands a stage its inputs
# and outputs (flow/*.tcl, flow/*.py, eco/*.tcl, scripts/*.tcl)
names=(CORNER DESIGN_JSON ECO_MORE ECO_NETS ECO_SPEF FLOW_HOME GPLACE_DB IN_DB NETLIST
  OUT_DB OUT_DIR OUT_LEF OUT_LIST OUT_SDC OUT_TSV PATCH_NETS PATCH_RELEASE PATCH_ROUND
  PATCH_SPEF PATCH_STEP PATCH_SWAPS REPORTS SDC SLEW_SWAPS SPEF TOP_PARAMETERS VIEWS)

if [ $# -eq 0 ]; then
  echo "fixed_env: no command given" >&2
  exit 2
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "fixed_env: FLOW_HOME is not set" >&2
  exit 2
fi
tool=$(command -v "$1") || { echo "fixed_env: $1 is not on PATH" >&2; exit 2; }

pass=()
for name in "${names[@]}"; do
  if [ -n "${!name+set}" ]; then
    pass+=("$name=${!name}")
  fi
done

# the command's own folder first, then the system's
exec env -i PATH="$(dirname "$tool"):/usr/bin:/bin" "${pass[@]}" setarch "$(uname -m)" -R "$@"
