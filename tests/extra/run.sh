#!/bin/bash
# DR-13, DR-14, the link reset and the exponent compare checks for one design
# description, in Verilator.
# Usage: tests/extra/run.sh DESIGN WORK [faults]. Runs from the project's root.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:?design description}
work=${2:?work folder}
mode=${3:-checks}
mkdir -p "$work"
work=$(cd "$work" && pwd)
threads=${THREADS:-4}
cd "$root"

rtl_files=$(python3 scripts/design_field.py "$design" files) || exit 1
defines=$(python3 scripts/design_field.py "$design" defines) || exit 1
define_flags=$(for define in $defines; do echo "-D$define"; done)

# Each bench is built once per design and kept while its sources and
# defines stay the same. The runs are short, so the C++ is compiled at -O0,
# which takes a fifth of the time of the default.
build() {
  local top=$1 folder=$2
  shift 2
  local stamp
  stamp=$( (echo "$top $define_flags"; cat "$@") | md5sum | cut -d' ' -f1)
  if [ -x "$folder/obj/$top" ] && [ "$(cat "$folder/stamp" 2>/dev/null)" = "$stamp" ]; then
    return 0
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY $define_flags --x-initial unique --x-assign unique -j "$threads" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --Mdir "$folder/obj" --top-module "$top" -o "$top" "$@" > "$folder/build.log" 2>&1; then
    echo "FAIL: $top does not build, see $folder/build.log"
    return 1
  fi
  echo "$stamp" > "$folder/stamp"
}

verdict_line="extra bench"
[ "$mode" = faults ] && verdict_line="extra bench faults"
if ! build wdrr_tb "$work/bench" tb/models/*.sv $rtl_files tb/wdrr_tb.sv tests/extra/wdrr_dr13_probe.sv \
      tests/extra/wdrr_exponent_probe.sv ||
    ! build wdrr_link_tb "$work/link" tb/models/*.sv $rtl_files tests/extra/wdrr_link_tb.sv; then
  echo "$verdict_line: fail"
  exit 1
fi

# One run; its verdict in the variable verdict (pass, fail or time-out). The
# DR-13 and exponent probes print after the bench's last line.
run() {
  local binary=$1 log=$2
  shift 2
  timeout 120 "$binary" "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 124 ]; then
    verdict=time-out
  elif [ "$(grep -v '^- \|^DR13 \|^EXPONENT ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=fail
  fi
}

bench=$work/bench/obj/wdrr_tb
link=$work/link/obj/wdrr_link_tb
status=0

# Lanes whose inverted exponent compare lowered E of no z row in a run, from
# the exponent probe's report. The z row reaches the output in every chunk of
# the exponent case, so a lowered E there changes a header. A lane that ran no
# step 1 or 2 of a center row is left out, since a compare there cannot
# matter: at three lanes every row starts in lane 0. A run in which no lane
# ran such a step, or a lane is missing from the report, counts as unreached.
lanes=2
if [[ " $defines " =~ WDRR_LANES=([0-9]+) ]]; then
  lanes=${BASH_REMATCH[1]}
fi
center_steps() {
  sed -n "s/^EXPONENT lane $2: \([0-9]*\) center-row steps 1 and 2, .*/\1/p" "$1"
}
z_rows() {
  sed -n "s/^EXPONENT lane $2: .* rows 0 to 3: [0-9]* [0-9]* \([0-9]*\) [0-9]*$/\1/p" "$1"
}
stepping_lanes() {
  local lane stepping=""
  for ((lane = 0; lane < lanes; lane++)); do
    [ "$(center_steps "$1" $lane)" = 0 ] || stepping="$stepping $lane"
  done
  echo "${stepping# }"
}
unreached_lanes() {
  local missed="" lane count
  for lane in $(stepping_lanes "$1"); do
    count=$(z_rows "$1" $lane)
    [ "${count:-0}" -gt 0 ] || missed="$missed $lane"
  done
  [ -n "$(stepping_lanes "$1")" ] || missed=" all"
  echo "${missed# }"
}
# z rows per lane, "-" for a lane that ran no step 1 or 2 of a center row
z_summary() {
  local lane
  for ((lane = 0; lane < lanes; lane++)); do
    if [ "$(center_steps "$1" $lane)" = 0 ]; then
      echo -n " -"
    else
      echo -n " $(z_rows "$1" $lane)"
    fi
  done
}

if [ "$mode" = faults ]; then
  faults=$work/faults
  rm -rf "$faults"
  python3 model/make_extra_cases.py --faults "$faults" || { echo "$verdict_line: fail"; exit 1; }

  # bit 200 of a delta flit of die 1 flipped (flit 101, line 103 after the comment line)
  mkdir -p "$faults/dr14_corrupt"
  cp -r tests/cases/dr14/workload "$faults/dr14_corrupt/workload"
  python3 -c '
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
lines[102] = "%064x" % (int(lines[102], 16) ^ (1 << 200))
open(path, "w").write("\n".join(lines) + "\n")
' "$faults/dr14_corrupt/workload/die1.hex" || { echo "$verdict_line: fail"; exit 1; }

  # fault, runner, arguments, line that the failing run must print
  fault_list=(
    "dr13_wrong_order|$bench|+test=workload +seed=1 +die_id=0 +cases=$faults/dr13_wrong_order|ERROR die [02] flit [0-9]* differs from the model"
    "dr14_corrupt|$bench|+test=workload +seed=1 +cases=$faults/dr14_corrupt|ERROR die 1 flit 101 differs from the model"
    "link_no_reset|$link|+case=$faults/link_no_reset/die0 +seed=1|ERROR die [123] flit [0-9]* differs from the model"
  )
  for fault in "${fault_list[@]}"; do
    IFS='|' read -r name binary arguments expected <<< "$fault"
    run "$binary" "$faults/$name.log" $arguments
    if [ $verdict = fail ] && grep -q "$expected" "$faults/$name.log"; then
      echo "$name: the check fails as it should: $(grep -m1 "$expected" "$faults/$name.log")"
    else
      echo "FAIL: $name: $verdict, no line '$expected', see $faults/$name.log"
      status=1
    fi
  done

  # The exponent check on the testbench's workload case, whose matrix and
  # boxes give no compare that bit 1 decides, must find every lane unreached.
  log=$faults/exponent_unreached.log
  run "$bench" "$log" +test=workload +seed=1 +exponent_report
  missed=$(unreached_lanes "$log")
  if [ $verdict = pass ] && [ -n "$missed" ] && [ "$missed" = "$(stepping_lanes "$log")" ]; then
    echo "exponent_unreached: the check fails as it should: lanes $missed lower no z-row E"
  else
    echo "FAIL: exponent_unreached: $verdict, lanes '$missed' unreached, see $log"
    status=1
  fi
  echo "$verdict_line: $([ $status -eq 0 ] && echo pass || echo fail)"
  exit $status
fi

# DR-13: prompt handshakes, then random stalls with two seeds, three die_ids.
# Each run must also have taken C in while B's walk for die 2 still waited.
notes=""
result=pass
for arguments in "+test=workload +seed=1 +die_id=0" "+test=random +seed=1 +die_id=2" "+test=random +seed=2 +die_id=3"; do
  log=$work/dr13_$(echo "$arguments" | tr -d '+' | tr ' =' '_-').log
  run "$bench" "$log" $arguments +cases=tests/cases/dr13 +dr13_timing
  window=$(sed -n 's/^DR13 window: \([0-9]*\) of.*/\1/p' "$log")
  if [ $verdict = pass ] && [ "${window:-0}" -eq 0 ]; then
    verdict="fail, no round in the window"
  fi
  notes="$notes, $arguments: $verdict"
  if [ "$verdict" != pass ]; then
    result=fail
    notes="$notes ($log)"
  else
    notes="$notes, window in ${window} of 8 rounds"
  fi
done
echo "DR-13 merge behind a waiting walk: $result (${notes#, })"
[ $result = pass ] || status=1

# DR-14: rising rows, one die at a time
log=$work/dr14_workload.log
run "$bench" "$log" +test=workload +seed=1 +cases=tests/cases/dr14
figure=$(sed -n 's/^FIGURE chunk_cycles //p' "$log")
if [ $verdict = pass ] && [ -n "$figure" ]; then
  echo "DR-14 rising rows: pass, chunk_cycles $figure"
else
  echo "DR-14 rising rows: ${verdict/pass/fail, no figure}, see $log"
  status=1
fi

# Exponent compares decided by bit 1: prompt handshakes, then random stalls
# with two seeds. Each run must also lower E of a z row in every lane.
notes=""
result=pass
for arguments in "+test=workload +seed=1 +die_id=0" "+test=random +seed=1 +die_id=2" "+test=random +seed=2 +die_id=3"; do
  log=$work/exponent_$(echo "$arguments" | tr -d '+' | tr ' =' '_-').log
  run "$bench" "$log" $arguments +cases=tests/extra/cases/exponent +exponent_report
  missed=$(unreached_lanes "$log")
  if [ $verdict = pass ] && [ -n "$missed" ]; then
    verdict="fail, lanes $missed lower no z-row E"
  fi
  notes="$notes, $arguments: $verdict"
  if [ "$verdict" != pass ]; then
    result=fail
    notes="$notes ($log)"
  else
    notes="$notes, z rows per lane$(z_summary "$log")"
  fi
done
echo "exponent compares decided by bit 1: $result (${notes#, })"
[ $result = pass ] || status=1

# link resets, from a random start
notes=""
result=pass
for arguments in "die0 1" "die2 2"; do
  read -r case_name seed <<< "$arguments"
  log=$work/link_${case_name}_seed$seed.log
  run "$link" "$log" +case=tests/cases/link_reset/$case_name +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
  notes="$notes, $case_name seed $seed: $verdict"
  if [ $verdict != pass ]; then
    result=fail
    notes="$notes ($log)"
  fi
done
echo "link resets, quiet and under local traffic: $result (${notes#, })"
[ $result = pass ] || status=1

echo "$verdict_line: $([ $status -eq 0 ] && echo pass || echo fail)"
exit $status
