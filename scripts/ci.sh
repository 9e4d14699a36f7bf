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
# LEVEL_floorplan_CATEGORY, CATEGORY being the word before the colon of its FAIL line.
floorplan() {
  local level=$1
  local log=build/ci.floorplan.$level.log
  make check-floorplan-$level > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL)|failures" "$log"
  if [ $status -eq 0 ]; then
    return 0
  fi
  if ! grep -q "^FAIL" "$log"; then
    return 1
  fi
  local category
  for category in $(grep "^FAIL" "$log" | sed -E 's/^FAIL ([a-z -]+):.*/\1/' | tr ' ' '_' | sort -u); do
    if ! grep -qE "^${level}_floorplan_${category}[[:space:]]" signoff/pending; then
      echo "not listed in signoff/pending: ${level}_floorplan_${category}"
      return 1
    fi
    echo "open, listed in signoff/pending: ${level}_floorplan_${category}"
  done
  return 0
}

mkdir -p build

# function: testbench, mutants at both levels
step "signoff npf lock,design,bench,mutants" \
  signoff run signoff/npf.toml --only lock,design,bench,mutants --out build/signoff/npf.ci
step "signoff npf_slice lock,design" \
  signoff run signoff/npf_slice.toml --only lock,design --out build/signoff/npf_slice.ci

# synthesis and the own netlist checks
step "synthesis" make synth
step "netlist shares npf_slice" python3 scripts/netlist_shares.py build/npf_slice/synth.v --top npf_slice
step "netlist shares npf" python3 scripts/netlist_shares.py build/npf/synth.v --top npf

# layout at full size, as far as the flow goes
step "layout npf_slice" make place-npf_slice
step "early npf_slice" signoff run signoff/npf_slice.toml --early build/npf_slice/placed.def --out build/signoff/npf_slice.early
step "floorplan check npf_slice" floorplan npf_slice
step "layout npf" make place-npf
step "early npf" signoff run signoff/npf.toml --early build/npf/placed.def --out build/signoff/npf.early
step "floorplan check npf" floorplan npf

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
