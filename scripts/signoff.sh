#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=${WORK:-build/flow}
THREADS=${THREADS:-8}
results=$WORK/results/asap7/ddrs/base
logs=$WORK/checks
mkdir -p "$logs"
source scripts/steps.sh

# release 1.0: layout to GDS
flow_step gds make gds WORK="$WORK" THREADS="$THREADS"
after_flow eco-repair bash -c '[ ! -e "$1" ] || { cat "$1"; false; }' marker "$results/../eco/5_4_eco.failed"

# release 1.1: ECO 1 on the final database of release 1.0
flow_step eco1 make eco1 WORK="$WORK" THREADS="$THREADS"

# abstracts of both releases, and the timing views and constraints of release 1.1
flow_step abstract-1.0 make abstract WORK="$WORK" THREADS="$THREADS" VARIANT=eco
flow_step abstract make abstract WORK="$WORK" THREADS="$THREADS" VARIANT=eco1
flow_step views make views WORK="$WORK" THREADS="$THREADS" VARIANT=eco1
flow_step sdc make sdc WORK="$WORK" THREADS="$THREADS" VARIANT=eco1

# the project's own checks on both final databases, and the hand-off of release 1.1
for variant in eco eco1; do
  final=$WORK/results/asap7/ddrs/$variant
  after_flow "targets-$variant" make check-targets WORK="$WORK" THREADS="$THREADS" VARIANT="$variant"
  after_flow "vt-mix-$variant" openroad -python -no_init -exit scripts/vt_mix.py "$final/6_final.odb" --report "$final/ddrs_vt_mix.rpt"
done
after_flow handoff make handoff WORK="$WORK" THREADS="$THREADS" VARIANT=eco1

# the slower checks run beside the sign-off run, each with a log of its own
pids=()
names=()
beside() {
  local name=$1
  shift
  ( passed=0; failed=0; "$@"; exit "$failed" ) >"$logs/$name.log" 2>&1 &
  pids+=("$!")
  names+=("$name")
}
for variant in eco eco1; do
  beside "clock-report-$variant" after_flow "clock-report-$variant" make clock-report WORK="$WORK" THREADS=2 VARIANT="$variant" CLOCK_STAGE=6_final CLOCK_SPEF=6_final.spef
  beside "scan-shift-$variant" after_flow "scan-shift-$variant" python3 scripts/scan_shift_check.py --netlist "$WORK/results/asap7/ddrs/$variant/6_final.v" --chains "$results/scan_chains_cts.json" --work "build/scan_shift_$variant"
done
beside xcheck step xcheck make xcheck
beside xcheck-eco1 after_flow xcheck-eco1 make xcheck DESIGN=build/eco/design.json XCHECK_OUT=build/xcheck_eco1

# every check of the sign-off tool, on release 1.0 and on ECO 1
after_flow signoff signoff run signoff/ddrs.toml -D work="$WORK" -j "$THREADS" --record
after_flow signoff-eco1 signoff run signoff/ddrs_eco1.toml -D work="$WORK" -j "$THREADS" --record

for index in "${!pids[@]}"; do
  if wait "${pids[$index]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  cat "$logs/${names[$index]}.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
