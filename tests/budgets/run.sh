#!/bin/bash
# The budget script passes the design and fails on each planted fault.
# Arguments: floorplan DEF, synthesized netlist, layout DEF, layout netlist,
# LEF folder, work folder.

set -u
floorplan=$1
synth=$2
layout=$3
netlist=$4
lefs=$5
work=$6
here=$(dirname "$0")
root=$here/../..
mkdir -p "$work"

budgets() {
  python3 "$root/scripts/budgets.py" --floorplan "$1" --synth "$synth" --layout "$2" --netlist "$3" \
    --lef-dir "$lefs" > "$4" 2>&1
}

status=0
if ! budgets "$floorplan" "$layout" "$netlist" "$work/good.log"; then
  echo "FAIL: the budgets fail on the design"
  tail -8 "$work/good.log"
  status=1
fi

for fault in hold:'^Hold buffers.*FAIL$' slvt:'^SLVT share.*FAIL$' \
    keepout:'0 hard placement blockages' outline:'^Starting utilization.*FAIL$'; do
  name=${fault%%:*}
  expected=${fault#*:}
  if ! python3 "$here/plant.py" "$name" "$floorplan" "$layout" "$netlist" "$work/$name" > "$work/$name.plant.log" 2>&1; then
    echo "FAIL: could not plant $name"
    cat "$work/$name.plant.log"
    status=1
    continue
  fi
  budgets "$work/$name/floorplan.def" "$work/$name/layout.def" "$work/$name/layout.v" "$work/$name.log"
  result=$?
  if [ $result -eq 1 ] && grep -q "$expected" "$work/$name.log"; then
    echo "planted $name: the budgets fail as they should ($(grep -m1 "$expected" "$work/$name.log" | tr -s ' '))"
  else
    echo "FAIL: planted $name, the budgets exit $result without '$expected'"
    status=1
  fi
  rm -rf "${work:?}/$name"
done
exit $status
