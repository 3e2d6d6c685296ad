#!/bin/bash
# The testbench, with its probes and +inside, fails on each fault that a patch
# here puts into a copy of the RTL. Arguments: design description, work folder. Runs from the
# project's root, in Verilator.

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

# patch, bench entry, message that the failing run must print
faults=(
  "old_merge_rule|+test=merge_race +seed=8|ERROR merge race: die 1 drew chunk 2"
  "old_merge_rule|+test=workload +seed=1 +die_id=0 +cases=tests/cases/dr13|differs from the model"
  "shadow_write_held|+test=merge_race +seed=8|ERROR shadow 0 (die 1) row"
  "d2d_clock_or|+test=clock_stop +seed=7 +verilator+rand+reset+2 +verilator+seed+7|ERROR scan hold: d2d port moved"
  "prefer_draw_held|+test=workload +seed=1|ERROR ingress SRAM: draw read granted while both streams waited, after a draw read"
  "read_turn_held|+test=workload +seed=1|ERROR ingress SRAM: read granted while a write and a read waited, after a read"
)

# The merge fence and the shared walk read are built above two lanes only.
if [[ " $defines " =~ WDRR_LANES=([0-9]+) ]] && ((BASH_REMATCH[1] > 2)); then
  faults+=("fence_one_cycle_early|+test=workload +seed=1|ERROR die 1 chunk 17: delta 0 for row 100")
  faults+=("shared_read_missed|+test=workload +seed=1|ERROR shared read: engine 2 asks for row")
fi

# Lane 3 is built at four lanes only.
if [[ " $defines " =~ WDRR_LANES=([0-9]+) ]] && ((BASH_REMATCH[1] > 3)); then
  faults+=("lane3_exponent_compare|+test=workload +seed=1 +cases=tests/extra/cases/exponent|ERROR die 3 flit 0 differs from the model")
fi

# A patch's bench is built once and serves each of its entries. The runs are
# short, so the C++ is compiled at -O0, which builds several times faster.
declare -A built
status=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name plusargs expected <<< "$fault"
  copy=$work/$name
  entry=$((${entry:-0} + 1))
  log=$copy/run$entry.log
  if [ -z "${built[$name]:-}" ]; then
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! (cd "$copy" && patch -p1 -s < "$root/tests/bench/$name.patch"); then
      echo "FAIL: $name.patch does not apply"
      status=1
      continue
    fi

    sources=()
    for file in $rtl_files; do
      sources+=("$copy/$file")
    done
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY $define_flags --x-initial unique --x-assign unique -j "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$copy/obj" --top-module wdrr_tb -o bench tb/models/*.sv "${sources[@]}" tb/wdrr_tb.sv tests/inside/wdrr_tb_probes.sv \
        > "$copy/build.log" 2>&1; then
      echo "FAIL: $name does not build, see $copy/build.log"
      status=1
      continue
    fi
    built[$name]=1
  fi

  timeout 120 "$copy/obj/bench" $plusargs +inside > "$log" 2>&1
  if grep -q '^BENCH FAIL' "$log" && grep -qF "$expected" "$log"; then
    echo "$name, $plusargs: the bench fails as it should"
    grep -m1 -F "$expected" "$log"
  else
    echo "FAIL: $name, $plusargs: no BENCH FAIL with '$expected', see $log"
    status=1
  fi
done
exit $status
