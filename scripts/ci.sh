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
step "floorplan check npf_slice" make check-floorplan-npf_slice
step "layout npf" make place-npf
step "early npf" signoff run signoff/npf.toml --early build/npf/placed.def --out build/signoff/npf.early
step "floorplan check npf" make check-floorplan-npf

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
