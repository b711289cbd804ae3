#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one named step, keep its log, count it.
step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# signoff --only exits 0 on PARTIAL; a check that fails and is not pending
# makes it exit 1.
signoff_only() {
  local config="$1" only="$2" out="$3"
  signoff run "$config" --only "$only" --out "$out"
}

# A step that runs beside the others, on CPUs of its own, and is counted
# when it is waited for.
declare -A background
background_step() {
  local name="$1"
  shift
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
  background[$name]="$!:$SECONDS"
  echo "START $name  (beside the others)"
}

wait_step() {
  local name="$1"
  local pid="${background[$name]%%:*}" started="${background[$name]#*:}"
  wait "$pid"
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -25 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

# ----------------------------------------------------------------------------
# 64QAM revision
# ----------------------------------------------------------------------------
# Its benches and mutants run on CPUs 11 to 14 from the start. Its ECO layout
# starts from the base's floorplan databases, so it runs on CPUs 8 to 10 once
# the base's layouts stand.
QAM64_CPUS=11-14
QAM64_LAYOUT_CPUS=8-10

qam64_function() {
  local status=0
  taskset -c $QAM64_CPUS signoff run signoff/icic_carrier_qam64.toml --only design,bench,mutants -j 4 \
    --out build/ci/so-carrier64-function || status=1
  taskset -c $QAM64_CPUS signoff run signoff/icic_top_qam64.toml --only design,bench,mutants -j 4 \
    --out build/ci/so-top64-function || status=1
  make c1-src || return 1
  taskset -c $QAM64_CPUS signoff run signoff/icic_carrier_c1.toml --only design,bench,mutants -j 4 \
    --out build/ci/so-carrier-c1-function || status=1
  taskset -c $QAM64_CPUS signoff run signoff/icic_top_c1.toml --only design,bench,mutants -j 4 \
    --out build/ci/so-top-c1-function || status=1
  return $status
}

qam64_layout() {
  make qam64-synth SYNTH_CPUS=$QAM64_LAYOUT_CPUS &&
  make qam64-layout CARRIER_CPUS=$QAM64_LAYOUT_CPUS TOP_CPUS=$QAM64_LAYOUT_CPUS &&
  python3 scripts/check_flow.py --level carrier64 \
    --slack build/qam64/carrier/reports/8_route.slack --drc build/qam64/carrier/reports/8_route.drc \
    --def build/qam64/carrier/8_route.def &&
  python3 scripts/check_flow.py --level top64 \
    --slack build/qam64/top/reports/8_eco.slack --drc build/qam64/top/reports/8_eco.drc &&
  make c1-synth SYNTH_CPUS=$QAM64_LAYOUT_CPUS &&
  make c1-layout CARRIER_CPUS=$QAM64_LAYOUT_CPUS TOP_CPUS=$QAM64_LAYOUT_CPUS &&
  python3 scripts/check_flow.py --level carrier-c1 \
    --slack build/c1/carrier/reports/10_metal_eco.slack --drc build/c1/carrier/reports/10_metal_eco.drc &&
  python3 scripts/check_flow.py --level top-c1 \
    --slack build/c1/top/reports/10_metal_eco.slack --drc build/c1/top/reports/10_metal_eco.drc &&
  make c1-diff c1-diff-selftest
}

# ----------------------------------------------------------------------------
# Function: lock, design files, benches, coverage and mutants on RTL
# ----------------------------------------------------------------------------
step qam64-copy       make qam64-src
background_step qam64-function qam64_function
step carrier-function signoff_only signoff/icic_carrier.toml lock,design,bench,coverage,mutants build/ci/so-carrier-function
step top-function     signoff_only signoff/icic_top.toml     lock,design,bench,coverage,mutants build/ci/so-top-function
step realign-sweep    make realign-sweep realign-sweep-selftest

# ----------------------------------------------------------------------------
# Synthesis and layout at full size
# ----------------------------------------------------------------------------
step synthesis        make synth
step carrier-layout   make carrier-route
step top-layout       make top-route
background_step qam64-layout qam64_layout

# ----------------------------------------------------------------------------
# Flow slack and router violations against the pending list
# ----------------------------------------------------------------------------
step carrier-flow     python3 scripts/check_flow.py --level carrier \
                        --slack build/carrier/reports/8_route.slack --drc build/carrier/reports/8_route.drc \
                        --def build/carrier/8_route.def
step top-flow         python3 scripts/check_flow.py --level top \
                        --slack build/top/reports/8_eco.slack --drc build/top/reports/8_eco.drc

# The check must fail on a negative slack, on router violations, on a
# report with a missing line and on a partition wire in the top's M6 strips.
flow_check_selftest() {
  local cases=tests/cases/flow_check
  ! python3 scripts/check_flow.py --level selftest --slack $cases/negative.slack &&
  ! python3 scripts/check_flow.py --level selftest --slack build/carrier/reports/8_route.slack --drc $cases/two.drc &&
  ! python3 scripts/check_flow.py --level selftest --slack $cases/no_hold.slack &&
  ! python3 scripts/check_flow.py --level selftest --slack build/carrier/reports/8_route.slack --def $cases/strip.def
}
step flow-selftest    flow_check_selftest

# ----------------------------------------------------------------------------
# Equivalence of the last netlists
# ----------------------------------------------------------------------------
step carrier-equivalence make equiv-carrier
step top-equivalence     make equiv-top

# ----------------------------------------------------------------------------
# Constraints and floorplan targets on the placed databases
# ----------------------------------------------------------------------------
step carrier-early    make carrier-early
step top-early        make top-early
step carrier-floorplan make carrier-check
step top-floorplan    make top-check

# Routed partition utilization against 66% and the base revision's near 61%,
# and the check's own failures on bad inputs.
step utilization      make target-utilization target-utilization-selftest

# ----------------------------------------------------------------------------
# Own checks: scan shift through every chain, four-state reset, timing views
# ----------------------------------------------------------------------------
step scan-shift       make check-scan
step reset-xprop      make check-xprop
step carrier-views    make check-views-carrier
step checks-selftest  make checks-selftest
step lms-select-proof make -C tests/cases/lms_select prove selftest
step west-stage11-proof make -C tests/cases/west_stage11 prove selftest
step frozen-selftest  make check-frozen-selftest
step qam64-proofs     make qam64-proofs

# The revision's layouts against the base's macros and grid, once laid out.
wait_step qam64-function
wait_step qam64-layout
step qam64-frozen     make check-frozen FROZEN_CARRIER_BASE=build/carrier/8_route.def \
                        FROZEN_TOP_BASE=build/top/8_eco.def
step c1-equivalence   make c1-equiv-carrier c1-equiv-top

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
