#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/ddrs/base
source scripts/steps.sh

step tables python3 model/gen_tables.py --check
step vectors python3 model/gen_cases.py --check
step model python3 -m pytest -q model/test_model.py
step signoff-rtl signoff run signoff/ddrs.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl -j 8
step xcheck make xcheck
flow_step synth make synth
flow_step floorplan make floorplan
flow_step place make place
after_flow signoff-early signoff run signoff/ddrs.toml --early "$results/3_place.odb"
after_flow check-floorplan make check-floorplan
after_flow scan-shift make scan-shift

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
