#!/bin/bash
# The testbench with its probes, every run of a design description with
# +inside, in
# Verilator. Arguments: design description, work folder. Runs from the project's root.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:?design description}
work=${2:?work folder}
mkdir -p "$work"
work=$(cd "$work" && pwd)
threads=${THREADS:-4}
cd "$root"

rtl_files=$(python3 scripts/design_field.py "$design" files) || exit 1
defines=$(python3 scripts/design_field.py "$design" defines) || exit 1
define_flags=$(for define in $defines; do echo "-D$define"; done)
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("'"$design"'"))["bench"]["plusargs"]))') || exit 1
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL: no bench runs in $design"
  exit 1
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY $define_flags --x-initial unique --x-assign unique -j "$threads" \
    --Mdir "$work/obj" --top-module wdrr_tb -o bench tb/models/*.sv $rtl_files tb/wdrr_tb.sv \
    tests/inside/wdrr_tb_probes.sv > "$work/build.log" 2>&1; then
  echo "FAIL: the bench does not build, see $work/build.log"
  exit 1
fi

status=0
number=0
for plusargs in "${runs[@]}"; do
  number=$((number + 1))
  log=$work/run$number.log
  timeout 120 "$work/obj/bench" $plusargs +inside > "$log" 2>&1
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    echo "$plusargs: pass ($(grep -h 'shadow writes judged\|ingress contention judged\|shared reads judged' "$log" | tr '\n' ' '))"
  else
    echo "FAIL: $plusargs, see $log"
    status=1
  fi
done
echo "bench with probes: $([ $status -eq 0 ] && echo pass || echo fail)"
exit $status
