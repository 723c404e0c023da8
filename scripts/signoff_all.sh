#!/usr/bin/env bash
# Both levels from the sources to sign-off, with the own checks

set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
BUILD_DIR="${BUILD_DIR:-build}"
CHANNEL_VIEW_DIR="$BUILD_DIR/lpa_channel/views_final"
STEP_DIR="$BUILD_DIR/signoff/steps"
rm -rf "$STEP_DIR"
mkdir -p "$STEP_DIR"

# Run one named step, logging it and noting its result
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "signoff: $name: running"
  if "$@" >"$STEP_DIR/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" >"$STEP_DIR/$name.result"
    echo "signoff: $name: passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" >"$STEP_DIR/$name.result"
    echo "signoff: $name: FAILED in $((SECONDS - start)) s, see $STEP_DIR/$name.log"
    tail -n 20 "$STEP_DIR/$name.log" | sed 's/^/    /'
  fi
}

# Run steps one after another, stopping at the first that fails
chain() {
  local name
  for name in "$@"; do
    step "$name" ${commands[$name]}
    grep -q '^passed' "$STEP_DIR/$name.result" || return 1
  done
}

# Sign off one level, passing only on SIGNOFF PASS
# An open verdict exits 0 as well, with its items on the pending list.
level() {
  local name="$1"
  shift
  signoff run "signoff/$name.toml" --out "$BUILD_DIR/signoff/$name" "$@" || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "$BUILD_DIR/signoff/$name/report.json"
}

# Run steps one after another, each whatever the last gave
each() {
  local name
  for name in "$@"; do
    step "$name" ${commands[$name]}
  done
}

declare -A commands=(
  [partition]="make channel-final channel-gds channel-views handoff-channel CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR THREADS=$THREADS"
  [top]="make top-final CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR THREADS=$THREADS"
  [handoff]="make handoff CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR THREADS=$THREADS"
  [phy-views]="make phy-views"
  [fourstate]="make fourstate"
  [merge-bench]="make merge-bench"
  [lpa_channel]="level lpa_channel -j 4"
  [lpa_top]="level lpa_top -j $THREADS"
  [check-floorplan]="make check-floorplan CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR THREADS=4"
  [check-tm2]="make check-tm2 CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR"
  [check-phy-supply]="make check-phy-supply CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR"
  [scan-sim]="make scan-sim CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR"
  [flat-timing]="make flat-timing CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR THREADS=4"
  [check-skew]="make check-skew CHANNEL_VIEW_DIR=$CHANNEL_VIEW_DIR THREADS=4"
  [check-phy-keepout]="make check-phy-keepout"
  [check-phy-keepout-faults]="make check-phy-keepout-faults"
)
steps=(partition top handoff phy-views fourstate merge-bench lpa_channel lpa_top
  check-floorplan check-tm2 check-phy-supply scan-sim flat-timing check-skew
  check-phy-keepout check-phy-keepout-faults)

# Build the partition, then the top on its views beside the partition's
# sign-off and the checks that need no layout
# The top's sign-off reads the partition's views from the hand-off folder,
# which make handoff writes once the top is final.
if chain partition; then
  chain lpa_channel &
  each phy-views fourstate merge-bench &
  if chain top; then
    chain handoff lpa_top &
    each check-floorplan check-tm2 check-phy-supply flat-timing check-skew &
    each scan-sim check-phy-keepout check-phy-keepout-faults &
  fi
fi
wait

# Sum up every step, a step that never ran counting as failed
failed=()
for name in "${steps[@]}"; do
  if [ ! -f "$STEP_DIR/$name.result" ]; then
    echo "signoff: $name: not run"
    failed+=("$name")
  elif ! grep -q '^passed' "$STEP_DIR/$name.result"; then
    failed+=("$name")
  fi
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every level and check passed"
