#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=${WORK:-build/flow}
THREADS=${THREADS:-8}
results=$WORK/results/asap7/ddrs/base
final=$WORK/results/asap7/ddrs/eco
source scripts/steps.sh

# layout to GDS
flow_step gds make gds WORK="$WORK" THREADS="$THREADS"
flow_step abstract make abstract WORK="$WORK" THREADS="$THREADS"
flow_step views make views WORK="$WORK" THREADS="$THREADS"

# the project's own checks on the final database, netlist and abstract
after_flow targets make check-targets WORK="$WORK" THREADS="$THREADS"
after_flow clock-report make clock-report WORK="$WORK" THREADS="$THREADS" CLOCK_STAGE=6_final CLOCK_SPEF=6_final.spef
after_flow vt-mix openroad -python -no_init -exit scripts/vt_mix.py "$final/6_final.odb"
after_flow scan-shift-final python3 scripts/scan_shift_check.py --netlist "$final/6_final.v" --chains "$results/scan_chains_cts.json"
step xcheck make xcheck

# every check of the sign-off tool
after_flow signoff signoff run signoff/ddrs.toml -D work="$WORK" -j "$THREADS" --record

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
