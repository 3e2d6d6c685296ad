#!/bin/bash
# The clock check passes a good layout and fails on each planted fault.
# Arguments: a layout DEF that passes, work folder.

set -u
good_def=$1
work=$2
here=$(dirname "$0")
root=$here/../..
mkdir -p "$work"

check() {
  CHECK_CORNER=slow CHECK_DEF=$1 openroad -no_init -exit "$root/scripts/check_clock.tcl" > "$2" 2>&1
}

status=0
check "$good_def" "$work/good.log"
if [ $? -ne 0 ]; then
  echo "FAIL: the check rejects the good layout"
  grep '^FAIL' "$work/good.log" | head -5
  status=1
fi

for fault in macro_on_root:'u_outq1 offset' macro_unclocked:'u_outq1: no clock arrival' \
    issue_member_late:'core_clk issue loop member'; do
  name=${fault%%:*}
  expected=${fault#*:}
  GOOD_DEF=$good_def BAD_DEF=$work/$name.def FAULT=$name \
    openroad -no_init -exit "$here/plant.tcl" > "$work/$name.plant.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL: could not plant $name"
    status=1
    continue
  fi
  check "$work/$name.def" "$work/$name.log"
  result=$?
  if [ $result -eq 1 ] && grep -q "^FAIL $expected" "$work/$name.log"; then
    echo "planted $name: the check fails as it should"
  else
    echo "FAIL: planted $name, the check exits $result without '$expected'"
    status=1
  fi
done

check "$work/missing.def" "$work/missing.log"
result=$?
if [ $result -eq 1 ] && grep -q "^FAIL no readable layout" "$work/missing.log"; then
  echo "missing layout: the check fails as it should"
else
  echo "FAIL: missing layout, the check exits $result"
  status=1
fi
exit $status
