#!/bin/bash
# The floorplan check passes the placed design and fails on each planted fault.
# Arguments: placed DEF, synthesized netlist, chain file, work folder.
# CHECK_OUTLINE names the grade's outline.

set -u
good_def=$1
netlist=$2
chains=$3
work=$4
here=$(dirname "$0")
root=$here/../..
mkdir -p "$work"
: "${CHECK_OUTLINE:?the outline of the grade}"
export CHECK_OUTLINE
die_size=$(tclsh <(echo "source $CHECK_OUTLINE; puts [format {%.3f x %.3f} \$::die_width \$::die_height]"))

check() {
  CHECK_DEF=$1 CHECK_NETLIST=$netlist CHECK_CONFIG=$root/flow/config.mk CHECK_CHAINS=$chains \
    openroad -no_init -exit "$root/scripts/check_floorplan.tcl" > "$2" 2>&1
}

status=0
check "$good_def" "$work/good.log"
if [ $? -ne 0 ]; then
  echo "FAIL: the check rejects the placed design"
  grep '^FAIL' "$work/good.log" | head -5
  status=1
fi

for fault in keepout_cell:'lies in the keep-out' macro_orient:'is in R180' pin_side:'port cmd_valid is on the east side' \
  die_size:"fixed at $die_size um"; do
  name=${fault%%:*}
  expected=${fault#*:}
  GOOD_DEF=$good_def BAD_DEF=$work/$name.def FAULT=$name \
    openroad -no_init -exit "$here/corrupt.tcl" > "$work/$name.corrupt.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL: could not plant $name"
    status=1
    continue
  fi
  check "$work/$name.def" "$work/$name.log"
  result=$?
  if [ $result -eq 1 ] && grep -q "^FAIL: .*$expected" "$work/$name.log"; then
    echo "planted $name: the check fails as it should"
  else
    echo "FAIL: planted $name, the check exits $result without '$expected'"
    status=1
  fi
done
exit $status
