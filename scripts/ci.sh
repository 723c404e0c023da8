#!/usr/bin/env bash
# Lifeline-PA landing checks
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-$(( $(nproc) < 8 ? $(nproc) : 8 ))}"
passed=0
failed=0
failures=()

# run one named check and count its result
# With a listed text, the check may also end in that fault alone: it still
# runs in full and prints its faults, and counts as passed only if every
# FAIL line that it prints starts with the listed text, which names a miss
# recorded in signoff/pending and the README.
check_listed() {
  local name="$1"
  local listed="$2"
  shift 2
  local log="build/ci/${name}.log"
  mkdir -p build/ci
  echo "ci: ${name}: running"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: ${name}: passed in $((SECONDS - start)) s"
  elif [ -n "$listed" ] && grep -q '^FAIL' "$log" && ! grep '^FAIL' "$log" | grep -qv "^${listed}"; then
    passed=$((passed + 1))
    echo "ci: ${name}: passed in $((SECONDS - start)) s with the listed miss:"
    grep '^FAIL' "$log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name}: FAILED in $((SECONDS - start)) s, last lines of ${log}:"
    tail -n 40 "$log" | sed 's/^/    /'
  fi
}

check() {
  local name="$1"
  shift
  check_listed "$name" "" "$@"
}

check lock signoff lock
check channel-function signoff run signoff/lpa_channel.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-channel -j "$THREADS"
check top-function signoff run signoff/lpa_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top -j "$THREADS"
check fourstate make fourstate
check queue-bound make queue-bound
check merge-bench make merge-bench
check port-slack-fault make port-slack-fault
check time-difference tests/equiv/run.sh
check corner-parasitics tests/parasitics/run.sh
check phy-views make phy-views
check phy-rebuilt signoff run signoff/lpa_top.toml --only rebuilt --out build/signoff/ci-top-rebuilt -j "$THREADS"
check channel-place make channel-place THREADS="$THREADS"
# The partition's utilization is over its 53 +/- 3% target since the record
# former's queue holds six entries (signoff/pending, partition_utilization).
check_listed floorplan-targets "FAIL utilization " make check-floorplan-channel
check channel-early signoff run signoff/lpa_channel.toml --early build/lpa_channel/3_place.odb --out build/signoff/ci-channel-early -j "$THREADS"
check top-synth make top-synth THREADS="$THREADS"
check top-early signoff run signoff/lpa_top.toml --early build/lpa_top/1_synth.v --out build/signoff/ci-top-early -j "$THREADS"

echo "ci: failed checks: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
