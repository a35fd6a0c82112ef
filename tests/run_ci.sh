#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
export TMPDIR=/tmp

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# verdict line of a signoff run must be PARTIAL or PASS
signoff_step() {
  local log
  log=$(mktemp)
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL)' || status=1
  rm -f "$log"
  return $status
}

# FUNCTION
step model python3 -m pytest -q -p no:cacheprovider tests/model
step station_function signoff_step signoff/msa_station.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/so_station_function
step top_function signoff_step signoff/navsari_msa.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/so_top_function

# LAYOUT
step station_flow make ci-flow
step fourstate make check-fourstate
step station_scan make check-scan-station
step station_early signoff_step signoff/msa_station.toml --early build/msa_station/4_place.odb -j 8 --out build/ci/so_station_early
step top_synth make top-views top-synth STATION_STAGE=place
step top_early signoff_step signoff/navsari_msa.toml --early build/navsari_msa/1_synth.v -j 8 --out build/ci/so_top_early

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
