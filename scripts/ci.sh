#!/usr/bin/env bash
# continuous integration steps; every step runs, the summary counts them
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# An own check's failing item is open, not failed, while signoff/pending lists it under
# KEY_CATEGORY, CATEGORY being the word before the colon of its FAIL line. A check that
# fails without such a line has failed.
listed() {
  local key=$1
  shift
  local log=build/ci.$key.log
  "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL)|failures" "$log"
  if [ $status -eq 0 ]; then
    return 0
  fi
  if ! grep -q "^FAIL [a-z -]*:" "$log"; then
    tail -20 "$log"
    return 1
  fi
  local category
  for category in $(grep "^FAIL [a-z -]*:" "$log" | sed -E 's/^FAIL ([a-z -]+):.*/\1/' | tr ' ' '_' | sort -u); do
    if ! grep -qE "^${key}_${category}[[:space:]]" signoff/pending; then
      echo "not listed in signoff/pending: ${key}_${category}"
      return 1
    fi
    echo "open, listed in signoff/pending: ${key}_${category}"
  done
  return 0
}

mkdir -p build

# function checks of both levels, run beside the layout steps and collected at the end
# The slice is tested inside the top's testbench, with its own mutant draw and coverage.
function_checks=(npf npf_slice)
function_pids=()
for level in "${function_checks[@]}"; do
  signoff run signoff/$level.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/$level.ci \
    > build/ci.function.$level.log 2>&1 &
  function_pids+=($!)
done

collect() {
  local pid=$1
  local log=$2
  wait "$pid"
  local status=$?
  cat "$log"
  return $status
}

# the committed bump feed points follow the grid and the outline
step "bump sources up to date" bash -c 'make -s bumps > /dev/null && git diff --exit-code signoff/npf_bumps.toml'

# synthesis and the own netlist checks
step "synthesis" make synth
step "netlist shares npf_slice" python3 scripts/netlist_shares.py build/npf_slice/synth.v --top npf_slice
step "netlist shares npf" python3 scripts/netlist_shares.py build/npf/synth.v --top npf
step "outputs known after reset" make xcheck

# layout at full size through detailed routing, slice first, since the top reads its views
for level in npf_slice npf; do
  if [ $level = npf ]; then
    step "slice views" make views-npf_slice
  fi
  step "placement $level" make place-$level
  step "early $level" signoff run signoff/$level.toml --early build/$level/placed.def --out build/signoff/$level.early
  step "routing $level" make route-$level
  step "floorplan check $level" listed ${level}_floorplan make check-floorplan-$level
  step "route check $level" listed ${level}_route make route-check-$level
  step "final netlist shares $level" python3 scripts/netlist_shares.py build/$level/final.v --top $level
  step "equivalence $level" make equivalence-$level
  step "scan shift $level" make scan-shift-$level
done
step "hand-off views and constraints" make handoff-views
step "flat timing" listed flat_timing make flat-timing
step "power ratios and SRAM enables" make power-checks

for index in "${!function_checks[@]}"; do
  level=${function_checks[$index]}
  step "signoff $level lock,design,bench,coverage,mutants" \
    collect "${function_pids[$index]}" build/ci.function.$level.log
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
