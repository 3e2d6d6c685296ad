#!/bin/bash
# The frozen-source check passes a copy of the frozen sources and fails on each planted fault.
# Usage: eco/frozen_faults.sh MANIFEST INPUTS WORK. Runs from the project's root.

set -u
manifest=$1
inputs=$2
work=$3
checker=$(dirname "$0")/check_frozen.py
rm -rf "$work"
mkdir -p "$work"

# a copy of every file that the manifest lists, and of the folders it closes
copy() {
  local tree=$1
  mkdir -p "$tree"
  grep -v '^#' "$manifest" | cut -c67- | grep -v '^settings:' | tar -cf - -T - | tar -xf - -C "$tree"
}

check() {
  python3 "$checker" "$1" "$2" --root "$3" > "$4" 2>&1
}

status=0
copy "$work/good"
check "$manifest" "$inputs" "$work/good" "$work/good.log"
if [ $? -ne 0 ]; then
  echo "FAIL: the check rejects a copy of the frozen sources"
  grep '^FAIL' "$work/good.log" | head -5
  status=1
fi

# Each fault gets a fresh copy. plant() changes it, with the manifest and the
# inputs as $manifest_copy and $inputs_copy.
plant() {
  local tree=$1
  case $2 in
    rtl_line)
      sed -i '0,/;$/s/;$/; /' "$tree/rtl/screen_project.sv";;
    case_missing)
      rm "$tree/tests/cases/directed/die0.hex";;
    sdc_unreadable)
      rm "$tree/constraints/shift.sdc"
      ln -s shift_missing.sdc "$tree/constraints/shift.sdc";;
    case_added)
      echo 00 > "$tree/tests/cases/directed/die4.hex";;
    hook_added)
      echo "puts hook" > "$tree/flow/extra_hook.tcl"
      echo "file flow/extra_hook.tcl" >> "$inputs_copy";;
    settings_changed)
      sed -i '0,/^settings /s/NUM_CORES=8/NUM_CORES=4/' "$inputs_copy";;
    grade_unlisted)
      grep -v '^settings wimberley_drr_lanes4 ' "$inputs" > "$inputs_copy";;
    manifest_line)
      sed -i '0,/^[0-9a-f]/s/^\([0-9a-f]*\)  /\1 /' "$manifest_copy";;
  esac
}

for fault in "rtl_line:changed rtl/screen_project.sv" "case_missing:missing tests/cases/directed/die0.hex" \
    "sdc_unreadable:unreadable constraints/shift.sdc" "case_added:added tests/cases/directed/die4.hex" \
    "hook_added:flow/extra_hook.tcl is read by the base" "settings_changed:layout settings of wimberley_drr differ" \
    "grade_unlisted:inputs of wimberley_drr_lanes4 are not listed" "manifest_line:line 4 is not a hash and a path"; do
  name=${fault%%:*}
  expected=${fault#*:}
  tree=$work/$name
  copy "$tree"
  manifest_copy=$work/$name.sha256
  inputs_copy=$work/$name.inputs
  cp "$manifest" "$manifest_copy"
  cp "$inputs" "$inputs_copy"
  plant "$tree" "$name"
  check "$manifest_copy" "$inputs_copy" "$tree" "$work/$name.log"
  result=$?
  if [ $result -eq 1 ] && grep -q "^FAIL: .*$expected" "$work/$name.log" && tail -1 "$work/$name.log" | grep -q '^frozen sources: fail'; then
    echo "planted $name: the check fails as it should"
  else
    echo "FAIL: planted $name, the check exits $result without '$expected'"
    status=1
  fi
done
echo "frozen-source faults: $([ $status -eq 0 ] && echo pass || echo fail)"
exit $status
