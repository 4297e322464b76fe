#!/bin/bash
# every step runs; the summary line counts them
set -u
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-6}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_step() {
  local out="$1"
  shift
  signoff run "$@" -j "$jobs" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)" "$out.log"
}

mkdir -p build/signoff

# function checks on the sources
step "hbsr_port design, bench, coverage and mutants" \
  signoff_step build/signoff/hbsr_port.ci signoff/hbsr_port.toml --only lock,design,bench,coverage,mutants
step "hydrus_bsr design, bench, coverage and mutants" \
  signoff_step build/signoff/hydrus_bsr.ci signoff/hydrus_bsr.toml --only lock,design,bench,coverage,mutants

# the monitor's clock gate against an ungated copy, and the bad inputs it must fail
step "monitor clock gate against an ungated monitor" make excl-mon-gate
step "monitor gate check fails its bad inputs" make excl-mon-gate-selftest

# flow through placement, with its own gates on constraints, macros and supplies
step "hbsr_port synthesis" make synth-port
step "hbsr_port equivalence of the synthesized netlist" make eq-port
step "hbsr_port placement" make hbsr_port-place
step "hbsr_port floorplan and scan targets" make floorplan-check
step "floorplan check fails on a pin on the wrong edge" make floorplan-check-selftest
step "hbsr_port equivalence of the placed netlist" make eq-port-placed
step "hbsr_port timing views" make hbsr_port-views
step "hydrus_bsr synthesis" make synth-top
step "hydrus_bsr placement" make hydrus_bsr-place

# the project's own checks on the placed netlists, and the bad inputs they must fail
step "scan shift, four-state, Vt mix and partition checks" make checks
step "each own check fails its bad input" make checks-selftest

# constraints and taps of every level
step "hbsr_port early sign-off" \
  signoff_step build/signoff/hbsr_port.early signoff/hbsr_port.toml --early build/hbsr_port/placed.def
step "hydrus_bsr early sign-off" \
  signoff_step build/signoff/hydrus_bsr.early signoff/hydrus_bsr.toml -D partition=build/hbsr_port --early build/hydrus_bsr/placed.def

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
