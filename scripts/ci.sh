#!/usr/bin/env bash
# Continuous integration steps, run by `make ci`

set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0
failures=()

# A step passes only when its command exits 0. Its log stays in build/ci.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

step tools make --no-print-directory tools
step lock signoff lock
step functional-sign-off make --no-print-directory signoff-quick
step model-cover python3 model/check_cover.py
step bench-probes make --no-print-directory bench-faults
step synthesis make --no-print-directory synth
step placement make --no-print-directory place
step placed-checks make --no-print-directory check-placed
step vt-share make --no-print-directory check-vt
step floorplan-checks make --no-print-directory check-floorplan
step floorplan-check-faults make --no-print-directory check-floorplan-faults
step scan-shift make --no-print-directory scan-shift
step four-state make --no-print-directory xcheck
step power-sources make --no-print-directory check-power-sources
step equivalence make --no-print-directory equivalence
step early-sign-off make --no-print-directory early
step crossings make --no-print-directory crossings

echo
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
