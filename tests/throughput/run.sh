#!/bin/bash
# The workload with the busy and waiting counters, at 2, 3 and 4 lanes, in
# Verilator. Arguments: work folder, then optional plusargs for the bench
# (default: +test=workload +seed=1). Runs from the project's root. Prints each
# lane count's chunk_cycles and counters, and fails when a run does not end
# with BENCH PASS or prints no figure.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?work folder}
shift
plusargs=("$@")
if [ ${#plusargs[@]} -eq 0 ]; then
  plusargs=(+test=workload +seed=1)
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
threads=${THREADS:-2}
cd "$root"

rtl_files=$(python3 scripts/design_field.py design.json files) || exit 1

build_and_run() {
  local lanes=$1
  local folder=$work/lanes$lanes
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DWDRR_LANES=$lanes --x-initial unique --x-assign unique \
    -j "$threads" --Mdir "$folder/obj" --top-module wdrr_tb -o bench tb/models/*.sv $rtl_files tb/wdrr_tb.sv \
    tests/throughput/wdrr_counters.sv > "$folder/build.log" 2>&1 || return 1
  timeout 300 "$folder/obj/bench" "${plusargs[@]}" > "$folder/run.log" 2>&1
  return 0
}

for lanes in 2 3 4; do
  build_and_run $lanes &
done
wait

status=0
for lanes in 2 3 4; do
  log=$work/lanes$lanes/run.log
  figure=$(grep -h '^FIGURE chunk_cycles' "$log" 2>/dev/null | awk '{print $3}')
  last=$(grep -v '^- ' "$log" 2>/dev/null | grep -v '^COUNTERS' | tail -n 1)
  if [ -z "$figure" ] || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL: LANES $lanes gave no figure or did not pass, see $log"
    status=1
    continue
  fi
  echo "LANES $lanes: chunk_cycles $figure"
  grep '^COUNTERS' "$log" | sed 's/^COUNTERS /  /'
done
exit $status
