#!/usr/bin/env bash
# the project's test command: every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff
mkdir -p build/test
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/test/$name.log
  local started=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - started )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - started )) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/  /'
  fi
}

step lock signoff lock
step function-top signoff run signoff/dmap_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out $out/ci-dmap_top
step eco-source make eco-source
step function-eco signoff run signoff/dmap_top_eco.toml --only lock,design,bench,coverage,mutants -j "$threads" --out $out/ci-dmap_top_eco
step function-channel signoff run signoff/dmap_channel.toml --only lock,design -j "$threads" --out $out/ci-dmap_channel
step model make model-check
step router-faults make check-router-faults
step antenna-gds-faults make check-antenna-gds-faults
step clock-model-faults make check-clock-model-faults
step reset-x make check-x XCHECK_NETLISTS=rtl
step reset-crossings make check-rdc
step reset-crossings-faults make check-rdc-faults
step reset-crossings-eco make check-rdc CHECKS_DIR=build/checks-eco \
  RDC_RTL_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("designs/dmap_top_eco.json"))["files"]))')"
step flow-channel make ci-flow THREADS="$threads"
step early-channel signoff run signoff/dmap_channel.toml --early build/dmap_channel/gplace.odb -j "$threads" --out $out/ci-early-dmap_channel
step synth-top make synth LEVEL=dmap_top THREADS="$threads"
step early-top signoff run signoff/dmap_top.toml --early build/dmap_top/synth.v -j "$threads" --out $out/ci-early-dmap_top
step synth-eco make eco-synth THREADS="$threads"
step early-eco signoff run signoff/dmap_top_eco.toml --early build/dmap_top_eco/synth.v -j "$threads" --out $out/ci-early-dmap_top_eco

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
