#!/bin/bash
# The scan shift check passes the design and fails on each planted fault.
# Arguments: netlist, chain order file, kit cell model folder, work folder.
# SIMULATE holds the simulator's command, as the make include gives it.

set -u
netlist=$1
chains=$2
models=$3
work=$4
here=$(dirname "$0")
root=$here/../..
mkdir -p "$work"

if [ -z "${SIMULATE:-}" ]; then
  echo "FAIL: SIMULATE is not set"
  exit 1
fi

# One run of the check: the trace and table, then the simulation. Exits 1
# when either fails and writes both logs.
check() {
  local netlist=$1 chains=$2 out=$3
  python3 "$root/scripts/scan_shift.py" --netlist "$netlist" --chains "$chains" --models "$models" \
    --out "$out" > "$out.trace.log" 2>&1 || return 1
  $SIMULATE -f "$out/run.f" > "$out.sim.log" 2>&1 || return 1
  grep -q '^scan shift: pass' "$out.sim.log"
}

status=0
if ! check "$netlist" "$chains" "$work/good"; then
  echo "FAIL: the check rejects the design"
  tail -3 "$work/good.trace.log" "$work/good.sim.log" 2> /dev/null
  status=1
fi

for fault in swap:'trace.log:stage 101 is' enable:'sim.log:^ERROR chain 5:' clock:'sim.log:^ERROR chain 31:'; do
  name=${fault%%:*}
  expected=${fault#*:}
  log=${expected%%:*}
  message=${expected#*:}
  if ! python3 "$here/plant.py" "$name" "$netlist" "$chains" "$work/$name.v" "$work/$name.chains.txt" \
      > "$work/$name.plant.log" 2>&1; then
    echo "FAIL: could not plant $name"
    cat "$work/$name.plant.log"
    status=1
    continue
  fi
  rm -f "$work/$name.trace.log" "$work/$name.sim.log"
  if check "$work/$name.v" "$work/$name.chains.txt" "$work/$name"; then
    echo "FAIL: planted $name, the check passes"
    status=1
  elif grep -q "$message" "$work/$name.$log"; then
    echo "planted $name: the check fails as it should ($(grep -m1 "$message" "$work/$name.$log"))"
  else
    echo "FAIL: planted $name, the check fails without '$message'"
    status=1
  fi
done
exit $status
