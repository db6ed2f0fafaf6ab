#!/bin/bash
# Runs each bad case of a check and passes only when every one fails it.
set -u
logs=$1
shift
db=${IN_DB:-build/l1d/4_1_gplace.odb}
status=0
for case in "$@"; do
  name=$(basename "$case" .tcl)
  log=$logs/$name.log
  if IN_DB=$db openroad -exit -no_init -threads 1 "$case" > "$log" 2>&1; then
    echo "bad case $name: the check passed, so it cannot see this fault"
    status=1
  elif grep -q "^FAIL" "$log"; then
    echo "bad case $name: failed as intended ($(grep -m1 '^FAIL' "$log"))"
  else
    echo "bad case $name: openroad stopped without a check failure; see $log"
    status=1
  fi
done
exit $status
