#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/ddrs/base
passed=0
failed=0
flow_broken=0

step() {
  local name=$1
  shift
  echo "::: $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "::: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "::: $name FAILED in $((SECONDS - start)) s"
    return 1
  fi
}

# a step after a failed flow stage counts as failed without running
after_flow() {
  if [ "$flow_broken" -eq 1 ]; then
    failed=$((failed + 1))
    echo "::: $1 FAILED, not run after an earlier flow failure"
    return 1
  fi
  step "$@"
}

flow_step() {
  after_flow "$@" || flow_broken=1
}

step tables python3 model/gen_tables.py --check
step vectors python3 model/gen_cases.py --check
step model python3 -m pytest -q model/test_model.py
step signoff-rtl signoff run signoff/ddrs.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl -j 8
flow_step synth make synth
flow_step floorplan make floorplan
flow_step place make place
after_flow signoff-early signoff run signoff/ddrs.toml --early "$results/3_place.odb"
after_flow check-floorplan make check-floorplan
after_flow scan-shift make scan-shift

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
