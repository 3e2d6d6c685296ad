#!/bin/bash
# The four-state reset check fails on each fault that its testbench plants.
# Arguments: work folder, then the source files. SIMULATE holds the
# simulator's command, as the make include gives it.

set -u
work=$1
shift
mkdir -p "$work"

if [ -z "${SIMULATE:-}" ]; then
  echo "FAIL: SIMULATE is not set"
  exit 1
fi

status=0
for fault in short_reset:'^ERROR at .*cmd_ready x' skip_init:'^FATAL.*local flits after'; do
  name=${fault%%:*}
  expected=${fault#*:}
  $SIMULATE --top xcheck_tb "$@" +plant="$name" > "$work/$name.log" 2>&1
  result=$?
  if [ $result -eq 1 ] && grep -q "$expected" "$work/$name.log"; then
    echo "planted $name: the check fails as it should ($(grep -m1 "$expected" "$work/$name.log"))"
  else
    echo "FAIL: planted $name, the check exits $result without '$expected'"
    status=1
  fi
done
exit $status
