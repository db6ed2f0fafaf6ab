#!/usr/bin/env bash
# Runs a command (an OpenROAD run of the flow) so that it sees the same
# process environment and the same paths whatever shell, user or checkout
# runs it, with address randomization off.
#
# OpenROAD orders some objects by their addresses, and where the heap's
# objects land depends on address randomization, on the process environment
# and on the length of the paths that the run holds, the checkout's own path
# among them (its working folder, and the scripts and files that Tcl names by
# their full paths). So the command runs:
#   - in a mount namespace of its own, in which the checkout's top-level
#     entries appear at /mnt/l1d and the build folder (build/, a link or a
#     folder) appears at /mnt/l1d/build, with /mnt/l1d as its working folder;
#   - with only PATH, set to a fixed value, and the variables below that the
#     caller has set, in this order, a value that names a path inside the
#     checkout or the build folder by its full path being given as the same
#     path under /mnt/l1d;
#   - under setarch -R.
# A file that the command writes at the top of /mnt/l1d, outside the
# checkout's folders, would be lost, so the run fails if one is there.
#
# usage (from the checkout's root): flow/fixed_env.sh COMMAND [ARGUMENT ...]
set -euo pipefail

# the path at which every run sees the checkout
root=/mnt/l1d

# FLOW_HOME and the variables through which make hands a stage its inputs
# and outputs (flow/*.tcl, flow/*.py, eco/*.tcl, scripts/*.tcl)
names=(CORNER DESIGN_JSON ECO_MORE ECO_NETS ECO_SPEF FLOW_HOME GPLACE_DB IN_DB NETLIST
  OUT_DB OUT_DIR OUT_LEF OUT_LIST OUT_SDC OUT_TSV PATCH_NETS PATCH_RELEASE PATCH_ROUND
  PATCH_SPEF PATCH_STEP PATCH_SWAPS REPORTS SDC SLEW_SWAPS SPEF TOP_PARAMETERS VIEWS)

fail() {
  echo "fixed_env: $*" >&2
  exit 2
}

# a path inside the checkout or the build folder, as the run sees it
inside_path() {
  case $1 in
    "$build"/*) echo "$root/build/${1#"$build"/}" ;;
    "$build") echo "$root/build" ;;
    "$checkout"/*) echo "$root/${1#"$checkout"/}" ;;
    "$checkout") echo "$root" ;;
    *) echo "$1" ;;
  esac
}

if [ "${1:-}" = "--inside" ]; then
  # the root of a new user and mount namespace
  checkout=$2
  build=$3
  shift 3
  mount -t tmpfs -o mode=0755 fixed_env /mnt
  mkdir "$root"
  shopt -s dotglob nullglob
  entries=()
  for entry in "$checkout"/*; do
    name=${entry##*/}
    entries+=("$name")
    if [ "$name" = build ]; then
      mkdir "$root/build"
      mount --bind "$build" "$root/build"
    elif [ -L "$entry" ]; then
      cp -P "$entry" "$root/$name"
    elif [ -d "$entry" ]; then
      mkdir "$root/$name"
      mount --bind "$entry" "$root/$name"
    else
      : > "$root/$name"
      mount --bind "$entry" "$root/$name"
    fi
  done
  pass=()
  for name in "${names[@]}"; do
    if [ -n "${!name+set}" ]; then
      pass+=("$name=$(inside_path "${!name}")")
    fi
  done
  args=()
  for arg in "$@"; do
    args+=("$(inside_path "$arg")")
  done
  tool=$(command -v "${args[0]}")
  cd "$root"
  status=0
  # the command's own folder first, then the system's
  env -i PATH="$(dirname "$tool"):/usr/bin:/bin" "${pass[@]}" setarch "$(uname -m)" -R "${args[@]}" || status=$?
  cd /
  for entry in "$root"/*; do
    name=${entry##*/}
    if [[ " ${entries[*]} " != *" $name "* ]]; then
      echo "fixed_env: the command wrote $name at the top of the checkout, which is not kept" >&2
      [ $status -ne 0 ] || status=2
    fi
  done
  exit $status
fi

[ $# -gt 0 ] || fail "no command given"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v "$1" > /dev/null || fail "$1 is not on PATH"
checkout=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd -P)
[ "$(pwd -P)" = "$checkout" ] || fail "run from the checkout's root, $checkout"
[ -d build ] || fail "build/ is missing"
build=$(cd build && pwd -P)
command -v unshare > /dev/null || fail "unshare is not on PATH"
exec unshare --user --map-root-user --mount -- bash "$checkout/flow/fixed_env.sh" --inside "$checkout" "$build" "$@"
