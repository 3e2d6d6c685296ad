#!/usr/bin/env bash
# Continuous integration steps of every grade, run by `make ci`

set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS
grades=(wimberley_drr wimberley_drr_lanes3 wimberley_drr_lanes4)

# disk space
# A whole run writes about 13.2 GB into build/, most of it late. With less
# free space the last steps can fail with messages that don't name the disk,
# so CI stops here instead.
need_mb=${CI_DISK_MB:-15000}
free_mb() {
  df -Pm "$logs" | awk 'NR == 2 && $4 ~ /^[0-9]+$/ {print $4}'
}
space=$(free_mb)
if [[ -z $space ]]; then
  echo "CI can't read the free space of $logs"
  exit 1
fi
echo "build/ has $space MB free, of the $need_mb MB that CI needs"
if ((space < need_mb)); then
  echo "too little free space for CI"
  exit 1
fi

# A step passes only when its command exits 0. Its log, and its exit status,
# time, start, threads and command, stay in build/ci.
run() {
  local name=$1 threads=$2
  shift 2
  local start=$SECONDS
  THREADS=$threads "$@" > "$logs/$name.log" 2>&1
  local status=$?
  printf '%s %s %s %s\n%s\n' $status $((SECONDS - start)) $((start - begin)) "$threads" "$*" > "$logs/$name.status"
  if ((status == 0)); then
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "   $name FAILED in $((SECONDS - start)) s"
  fi
}

# thread budget
# Each step has a fixed thread count, and starts only when that many of the
# CI_THREADS cores are free, so the steps that run side by side never ask for
# more. Steps start in the order below, so the long ones go first. The layout
# takes eight threads, so CI_THREADS must be at least 8.
free=${CI_THREADS:-15}
declare -A threads_of

reap() {
  local pid=
  wait -n -p pid
  if [[ -z $pid ]]; then
    echo "no step is running to free threads"
    exit 1
  fi
  free=$((free + threads_of[$pid]))
  unset "threads_of[$pid]"
}

start() {
  while (($2 > free)); do
    reap
  done
  free=$((free - $2))
  echo "== $1 from $((SECONDS - begin)) s on $2 threads: ${*:3}"
  run "$@" &
  threads_of[$!]=$2
}

after() {
  until [[ -f $logs/$1.status ]]; do
    reap
  done
  [[ $(head -c 2 "$logs/$1.status") == "0 " ]]
}

# A step that can't run because the one before it failed fails too.
skip() {
  echo "not run, since $2 failed" > "$logs/$1.log"
  printf '1 0 %s 0\nnot run\n' $((SECONDS - begin)) > "$logs/$1.status"
  echo "   $1 FAILED: not run, since $2 failed"
}

grade_make() {
  echo make --no-print-directory GRADE="$1"
}

# The checks of the placed design take the global placement, but the
# four-lane grade's global placement spreads a few cells up to 11 um into the
# keep-out, beyond the floorplan check's 2 um allowance for unlegalized
# cells. Its checks take the detailed placement, which holds every cell to
# the keep-out's edge.
place_stage() {
  if [[ $1 == wimberley_drr_lanes4 ]]; then
    echo detail
  else
    echo global
  fi
}

# The bench is compiled without optimization here, since one generated C++
# file of the Verilator model takes three minutes at Verilator's default -Os
# and half a minute at -O0, while its runs take seconds either way. The fault
# runs leave out the probe runs, which are a step of their own.
bench_build=OPT_FAST=-O0

# Steps start in this order, which puts the flow and the long steps first.
start tools 1 make --no-print-directory tools
start lock 1 signoff lock
start model-cover 1 python3 model/check_cover.py
start frozen-sources 1 make --no-print-directory check-frozen
start eco-source 1 make --no-print-directory eco-source
for grade in "${grades[@]}"; do
  start "$grade.synthesis" 4 $(grade_make "$grade") synth
done

# The flow stops at global placement, with the scan chains stitched, and the
# placed design is written out as DEF and netlist.
for grade in "${grades[@]}"; do
  if after "$grade.synthesis"; then
    start "$grade.placement" 8 $(grade_make "$grade") PLACE_STAGE=$(place_stage "$grade") placed
  else
    skip "$grade.placement" "$grade.synthesis"
  fi
done

# The fault run takes the frozen sources' list of inputs as made above.
after frozen-sources
start frozen-source-faults 1 make --no-print-directory -o build/frozen/inputs.txt check-frozen-faults

# The ECO's function checks run on the patched copy, each part a step of
# its own, and stand in for the same checks of the frozen design. They may,
# since frozen-sources holds the frozen design's RTL, constraints, layout
# files, testbench and tests to eco/frozen.sha256, the files that release
# 1.2 signed off, and the copy is those files with the patches applied. Each
# part's own make call reads the copy and never makes it again.
eco_part() {
  local grade=$1 name=$2 threads=$3 part=$4
  shift 4
  if after eco-source; then
    start "$grade.$name" "$threads" $(grade_make "$grade") "$@" eco-function-part ECO_PART="$part"
  else
    skip "$grade.$name" eco-source
  fi
}

for grade in "${grades[@]}"; do
  eco_part "$grade" eco-functional-sign-off 4 function-sign-off
done
for grade in "${grades[@]}"; do
  start "$grade.bench-faults" 2 $(grade_make "$grade") $bench_build -o bench-inside bench-faults
done
for grade in "${grades[@]}"; do
  eco_part "$grade" eco-bench-probes 2 bench-inside $bench_build
done

# A check of the placed design waits for its grade's placement. Its make
# call gets the files that the flow made as -o, so that no two checks side
# by side stamp or make them again while another reads them.
declare -A made

check() {
  local grade=$1 name=$2 threads=$3 target=$4
  if [[ ! -v made[$grade] ]]; then
    made[$grade]=
    if after "$grade.placement"; then
      for file in $($(grade_make "$grade") PLACE_STAGE=$(place_stage "$grade") -s ci-made); do
        made[$grade]+=" -o $file"
      done
    else
      made[$grade]=failed
    fi
  fi
  if [[ ${made[$grade]} == failed ]]; then
    skip "$grade.$name" "$grade.placement"
  else
    start "$grade.$name" "$threads" $(grade_make "$grade") PLACE_STAGE=$(place_stage "$grade") ${made[$grade]} "$target"
  fi
}

for entry in "early-sign-off 4 early" "crossings 2 crossings" "floorplan-check-faults 1 check-floorplan-faults" \
    "scan-shift 2 scan-shift" "equivalence 4 equivalence" "placed-checks 2 check-placed" \
    "floorplan-checks 1 check-floorplan" "vt-share 1 check-vt" "power-sources 1 check-power-sources"; do
  for grade in "${grades[@]}"; do
    check "$grade" $entry
  done
done

# The patched copy's netlist is synthesized inside the copy and proved equal
# to its RTL. The planted faults of the cull and credit cases, which build
# the bench again for each RTL fault, run outside CI (make eco-function-part
# ECO_PART=cull-faults or credit-faults).
for grade in "${grades[@]}"; do
  eco_part "$grade" eco-four-state 1 xcheck
  eco_part "$grade" eco-bench-extra 2 bench-extra
  eco_part "$grade" eco-bench-early 2 bench-early
  eco_part "$grade" eco-cull-case 2 cull-case
  eco_part "$grade" eco-credit-case 2 credit-case
  eco_part "$grade" eco-equivalence 4 equivalence-synth
done
wait

# report, in the order of the design's checks
steps=(tools lock model-cover frozen-sources frozen-source-faults eco-source)
for grade in "${grades[@]}"; do
  for name in eco-functional-sign-off eco-bench-probes bench-faults eco-four-state eco-bench-extra eco-bench-early \
      eco-cull-case eco-credit-case eco-equivalence synthesis placement placed-checks vt-share floorplan-checks floorplan-check-faults \
      scan-shift power-sources equivalence early-sign-off crossings; do
    steps+=("$grade.$name")
  done
done

passed=0
failed=()
echo
for name in "${steps[@]}"; do
  if [[ ! -f $logs/$name.status ]]; then
    printf '1 0 0 0\nnever started\n' > "$logs/$name.status"
  fi
  read -r status seconds start threads < "$logs/$name.status"
  echo "== $name: $(sed -n 2p "$logs/$name.status")"
  if ((status == 0)); then
    passed=$((passed + 1))
    echo "   passed in $seconds s, from $start s on $threads threads"
  else
    failed+=("$name")
    echo "   FAILED in $seconds s, from $start s on $threads threads, last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log" | sed 's/^/   | /'
  fi
done

echo
if ((${#failed[@]})); then
  echo "failed: ${failed[*]}"
fi
echo "$passed passed, ${#failed[@]} failed in $((SECONDS - begin)) s, $(free_mb) MB left free"
((${#failed[@]} == 0))
