#!/bin/bash
# The views check passes the views and fails on each planted fault.
# Arguments: views folder, work folder, then the check's own arguments.

set -u
views=$1
work=$2
shift 2
arguments=("$@")
here=$(dirname "$0")
root=$here/../..
rm -rf "$work"
mkdir -p "$work"

check() {
  python3 "$root/scripts/check_views.py" --views "$1" --work "$1.check" "${arguments[@]}" > "$2" 2>&1
}

status=0
check "$views" "$work/good.log"
result=$?
if [ $result -ne 0 ]; then
  echo "FAIL: the check exits $result on the views"
  grep '^FAIL' "$work/good.log" | head -5
  status=1
else
  echo "views: the check passes ($(tail -1 "$work/good.log"))"
fi

for fault in missing_port:'lef: port loc_token is missing' \
    wrong_direction:'port d2d_valid is input, the netlist.s is output' \
    obstruction_over_pin:'obstruction on M4 covers pin cmd_data\[0\]' \
    obstruction_on_m8:'obstructions on M8' \
    setup_off:'port setup of cmd_valid (rise, core_clk) is [0-9.]* ps, the block.s [0-9.]* ps, +200.00 ps apart' \
    missing_file:'wimberley_drr_TT.spef is missing' \
    unparsed_line:'shift_FF.lib: unparsed Liberty'; do
  name=${fault%%:*}
  expected=${fault#*:}
  if ! python3 "$here/plant.py" "$name" "$views" "$work/$name" > "$work/$name.plant.log" 2>&1; then
    echo "FAIL: could not plant $name"
    cat "$work/$name.plant.log"
    status=1
    continue
  fi
  check "$work/$name" "$work/$name.log"
  result=$?
  if [ $result -eq 1 ] && grep -q "^FAIL: .*$expected" "$work/$name.log"; then
    echo "planted $name: the check fails as it should ($(grep -m1 "^FAIL: .*$expected" "$work/$name.log" | cut -c1-150))"
  else
    echo "FAIL: planted $name, the check exits $result without '$expected'"
    status=1
  fi
done
# The raise of the model's input checks stops, and leaves the model as it
# was, on a check that the model has no table for and on an unparsed line.
for fault in no_table:'no table for 1 checks' unparsed_check:'unparsed line'; do
  name=${fault%%:*}
  expected=${fault#*:}
  cp "$views/wimberley_drr_func_SS.lib" "$work/$name.lib"
  if [ "$name" = no_table ]; then
    printf 'setup\tno_such_port\tcore_clk\trise\t1.000\n' > "$work/$name.tsv"
  else
    printf 'setup\tloc_ready\tcore_clk\trise\n' > "$work/$name.tsv"
  fi
  python3 "$root/scripts/raise_model_checks.py" "$work/$name.lib" "$work/$name.tsv" > "$work/$name.log" 2>&1
  result=$?
  if [ $result -ne 0 ] && grep -q "$expected" "$work/$name.log" \
      && cmp -s "$views/wimberley_drr_func_SS.lib" "$work/$name.lib"; then
    echo "raise $name: stops as it should ($(head -1 "$work/$name.log" | cut -c1-150))"
  else
    echo "FAIL: raise $name exits $result without '$expected', or changed the model"
    status=1
  fi
done
exit $status
