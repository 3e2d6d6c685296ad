#!/bin/bash
# Early-launch checks for one design description, in Verilator.
# Usage: tests/early/run.sh DESIGN WORK [faults]. Runs from the project's root.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:?design description}
work=${2:?work folder}
mode=${3:-checks}
mkdir -p "$work"
work=$(cd "$work" && pwd)
threads=${THREADS:-4}
cd "$root"
begin=$SECONDS

rtl_files=$(python3 scripts/design_field.py "$design" files) || exit 1
defines=$(python3 scripts/design_field.py "$design" defines) || exit 1
define_flags=$(for define in $defines; do echo "-D$define"; done)
lanes=$(echo "$defines" | tr ' ' '\n' | sed -n 's/^WDRR_LANES=//p')
if [ -z "$lanes" ]; then
  echo "FAIL: $design gives no WDRR_LANES"
  exit 1
fi

# Each bench is built once per design and kept while its sources and
# defines stay the same. The runs are short, so the C++ is compiled at -O0.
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

verdict_line="early bench"
[ "$mode" = faults ] && verdict_line="early bench faults"
if ! build wdrr_tb "$work/bench" tb/models/*.sv $rtl_files tb/wdrr_tb.sv tests/early/wdrr_early_probe.sv ||
    ! build wdrr_early_link_tb "$work/link" tb/models/*.sv $rtl_files tests/early/wdrr_early_probe.sv \
      tests/early/wdrr_early_link_tb.sv; then
  echo "$verdict_line: fail"
  exit 1
fi
echo "lanes $lanes, benches built after $((SECONDS - begin)) s"

bench=$work/bench/obj/wdrr_tb
link=$work/link/obj/wdrr_early_link_tb
cases=tests/early/cases

# One run. Sets verdict (pass, fail or time-out) from the bench's last line,
# and scenario and control to the probe's "N of M" counts, empty when the
# probe printed none. The probe prints after the bench's last line.
run() {
  local binary=$1 log=$2
  shift 2
  timeout 120 "$binary" "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 124 ]; then
    verdict=time-out
  elif [ "$(grep -v '^- \|^EARLY ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=fail
  fi
  scenario=$(sed -n 's/^EARLY scenario: \([0-9]* of [0-9]*\) rounds$/\1/p' "$log")
  control=$(sed -n 's/^EARLY control: \([0-9]* of [0-9]*\) rounds$/\1/p' "$log")
}

# The probe's judgement of a run: every round's control orderings must hold,
# and where the early launch is built (above two lanes) the scenario must
# have occurred in at least one round when required is 1.
judge() {
  local required=$1
  if [ -z "$control" ] || [ -z "$scenario" ]; then
    judgement="no scenario report"
    return 1
  fi
  read -r held _ total <<< "$control"
  if [ "$total" -eq 0 ] || [ "$held" -ne "$total" ]; then
    judgement="control orderings held in $control rounds"
    return 1
  fi
  read -r held _ total <<< "$scenario"
  if [ "$required" -eq 1 ] && [ "$lanes" -gt 2 ] && [ "$held" -eq 0 ]; then
    judgement="scenario in 0 of $total rounds at $lanes lanes"
    return 1
  fi
  judgement="scenario in $scenario rounds"
  return 0
}

status=0

if [ "$mode" = faults ]; then
  faults=$work/faults
  rm -rf "$faults"
  python3 model/make_early_cases.py --faults "$faults" || { echo "$verdict_line: fail"; exit 1; }

  # fault, runner, arguments, line that the failing run must print
  fault_list=(
    "fence_clean_late|$bench|+test=workload +seed=1 +die_id=0 +cases=$faults/fence_clean_late|ERROR die [02] flit [0-9]* differs from the model"
    "no_state_short|$bench|+test=workload +seed=1 +die_id=0 +cases=$faults/no_state_short|ERROR die 3 flit [0-9]* differs from the model"
    "two_flits_twice|$bench|+test=workload +seed=1 +die_id=0 +cases=$faults/two_flits_twice|ERROR die 2 flit [0-9]* differs from the model"
    "fence_ahead_stop|$bench|+test=workload +seed=1 +die_id=0 +cases=$faults/fence_ahead_stop|ERROR die [02] flit [0-9]* differs from the model"
    "merge_behind_early|$bench|+test=workload +seed=1 +die_id=0 +cases=$faults/merge_behind_early|ERROR die [0-3] flit [0-9]* differs from the model"
    "link_no_drop|$link|+case=$faults/link_no_drop/die0 +early_scenario=$faults/link_no_drop/die0/scenario.txt +seed=1|ERROR die [0-3] flit [0-9]* differs from the model"
    "link_shadow_kept|$link|+case=$faults/link_shadow_kept/die0 +early_scenario=$faults/link_shadow_kept/die0/scenario.txt +seed=1|ERROR die 2 flit [0-9]* differs from the model"
    "same_die_flip|$bench|+test=workload +seed=1 +die_id=0 +cases=$faults/same_die_flip|ERROR die 2 flit 101 differs from the model"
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

  # Every ordering of the fence_clean scenario reversed, which no router can
  # give, so the probe's judgement must fail at every lane count.
  log=$faults/fence_clean_reversed.log
  run "$bench" "$log" +test=workload +seed=1 +die_id=0 +cases=$cases/fence_clean \
    +early_scenario=$faults/fence_clean_reversed/scenario.txt
  if [ $verdict = pass ] && ! judge 1 && [ "${scenario%% *}" = 0 ]; then
    echo "fence_clean_reversed: the probe's judgement fails as it should: $judgement, scenario in $scenario rounds"
  else
    echo "FAIL: fence_clean_reversed: bench $verdict, probe judgement '$judgement', see $log"
    status=1
  fi
  echo "$verdict_line: $([ $status -eq 0 ] && echo pass || echo fail) in $((SECONDS - begin)) s"
  exit $status
fi

# Cases 1 to 5: prompt handshakes, then random stalls with two seeds, three
# die_ids. The scenario is required of the prompt run only.
for name in fence_clean no_state two_flits fence_ahead merge_behind; do
  notes=""
  result=pass
  for arguments in "+test=workload +seed=1 +die_id=0" "+test=random +seed=1 +die_id=2" \
      "+test=random +seed=2 +die_id=3"; do
    log=$work/${name}_$(echo "$arguments" | tr -d '+' | tr ' =' '_-').log
    run "$bench" "$log" $arguments +cases=$cases/$name +early_scenario=$cases/$name/scenario.txt
    required=0
    [[ $arguments == *workload* ]] && required=1
    if [ $verdict = pass ] && ! judge $required; then
      verdict="fail, $judgement"
    fi
    test_name=${arguments%% *}
    if [ "$verdict" = pass ]; then
      notes="$notes; ${test_name#+test=} ${arguments#* }: pass, $judgement"
    else
      result=fail
      notes="$notes; ${test_name#+test=} ${arguments#* }: $verdict ($log)"
    fi
  done
  echo "$name: $result (${notes#; })"
  [ $result = pass ] || status=1
done

# 6: link drop during the fenced walk, from a random start
notes=""
result=pass
for arguments in "die0 1" "die2 2"; do
  read -r case_name seed <<< "$arguments"
  log=$work/link_drop_${case_name}_seed$seed.log
  run "$link" "$log" +case=$cases/link_drop/$case_name +early_scenario=$cases/link_drop/$case_name/scenario.txt \
    +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed
  if [ $verdict = pass ] && ! judge 1; then
    verdict="fail, $judgement"
  fi
  if [ "$verdict" = pass ]; then
    notes="$notes; $case_name seed $seed: pass, $judgement"
  else
    result=fail
    notes="$notes; $case_name seed $seed: $verdict ($log)"
  fi
done
echo "link_drop: $result (${notes#; })"
[ $result = pass ] || status=1

# 7: same-die stream, die 2 local and remote
notes=""
result=pass
for die_id in 2 0; do
  log=$work/same_die_die_id$die_id.log
  run "$bench" "$log" +test=workload +seed=1 +die_id=$die_id +cases=$cases/same_die
  figure=$(sed -n 's/^FIGURE chunk_cycles //p' "$log")
  if [ $verdict = pass ] && [ -n "$figure" ]; then
    notes="$notes; die_id $die_id: pass, chunk_cycles $figure"
  else
    result=fail
    notes="$notes; die_id $die_id: ${verdict/pass/fail, no figure} ($log)"
  fi
done
echo "same_die: $result (${notes#; })"
[ $result = pass ] || status=1

echo "$verdict_line: $([ $status -eq 0 ] && echo pass || echo fail) in $((SECONDS - begin)) s"
exit $status
