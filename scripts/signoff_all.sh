#!/usr/bin/env bash
# Whole sign-off of both levels
set -uo pipefail

cd "$(dirname "$0")/.."

# Run each make of its own, whatever make called this script with
unset MAKEFLAGS MFLAGS MAKELEVEL

LOGS=${SIGNOFF_ALL_LOGS:-build/signoff_all}
DRY=${SIGNOFF_ALL_DRY:-0}
RECORD=${SIGNOFF_ALL_RECORD:-0}
RELEASE=${SIGNOFF_ALL_RELEASE:-0}
MAKE_CMD=${MAKE:-make}
SIGNOFF_CMD=${SIGNOFF:-signoff}
LAYOUT_THREADS=${SIGNOFF_ALL_LAYOUT_THREADS:-8}
CHECK_THREADS=${SIGNOFF_ALL_CHECK_THREADS:-4}
BUMPS_FILE=signoff/rfe_top.bumps.toml
BUMPS_BUILT=build/rfe_top/orfs/results/asap7/rfe_top/base/bumps/power_sources.toml

# Time limits of the steps in minutes
# A step that runs past its limit is stopped and fails. The limits are about
# twice the times seen. SIGNOFF_ALL_LIMIT_NAME overrides the limit of step NAME.
declare -A LIMIT=(
  [checkout]=1 [tile_build]=60 [tile_views]=20 [top_build]=180 [tile_signoff]=120
  [tile_floorplan]=15 [bumps]=1 [top_signoff]=240 [top_floorplan]=20 [scan_sim]=60
  [xsim]=30 [flat_timing]=45 [power_sim]=60 [power_check]=30 [ir_check]=30
)

declare -A PIDS=()

# Options of the sign-off runs
# SIGNOFF_ALL_RELEASE=1 makes both sign-off steps release runs, which apply the
# release bars. SIGNOFF_ALL_RECORD=1 writes their figures to runs/signoff.csv,
# which then differs from the commit and is committed after the run. A release
# run compares its figures with that record and cannot write one, so the two
# options are refused together.
if [ "$RELEASE" = 1 ] && [ "$RECORD" = 1 ]; then
  echo "signoff-all: a release run compares with the record and cannot write it; record in a run of its own first."
  echo "SIGNOFF-ALL FAIL: SIGNOFF_ALL_RELEASE and SIGNOFF_ALL_RECORD together"
  exit 1
fi
SIGNOFF_OPTS=()
[ "$RELEASE" = 1 ] && SIGNOFF_OPTS+=(--release)
[ "$RECORD" = 1 ] && SIGNOFF_OPTS+=(--record)

say() {
  echo "signoff-all $(date +%H:%M:%S) $*"
}

# Run one step, its output in its own log
# Arguments: name, then the command. The verdict goes to NAME.status: PASS,
# or FAIL with the exit code. A sign-off step (--signoff first) passes only on
# SIGNOFF PASS, because OPEN and PARTIAL exit 0 but leave work open.
run_step() {
  local verdict_line=0
  if [ "$1" = --signoff ]; then
    verdict_line=1
    shift
  fi
  local name=$1
  shift
  local log=$LOGS/$name.log
  local start=$SECONDS
  say "start $name: $*"
  if [ "$DRY" = 1 ]; then
    echo "$*" > "$log"
    echo "LISTED, not run" > "$LOGS/$name.status"
    echo 0 > "$LOGS/$name.seconds"
    return 0
  fi
  local override=SIGNOFF_ALL_LIMIT_$name
  local minutes=${!override:-${LIMIT[$name]}}
  timeout -k 60 "$(awk -v m="$minutes" 'BEGIN { printf "%d", m * 60 }')" "$@" < /dev/null > "$log" 2>&1 &
  local pid=$!
  echo $pid > "$LOGS/$name.pid"
  wait $pid
  local code=$?
  rm -f "$LOGS/$name.pid"
  echo $((SECONDS - start)) > "$LOGS/$name.seconds"
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1)
  if [ $code -eq 124 ] || [ $code -eq 137 ]; then
    echo "FAIL time-out after $minutes min" > "$LOGS/$name.status"
  elif [ $code -ne 0 ]; then
    echo "FAIL exit $code${verdict:+, $verdict}" > "$LOGS/$name.status"
  elif [ $verdict_line = 1 ] && [[ "$verdict" != "SIGNOFF PASS"* ]]; then
    echo "FAIL ${verdict:-no verdict}" > "$LOGS/$name.status"
  else
    echo PASS > "$LOGS/$name.status"
  fi
  say "end $name: $(cat "$LOGS/$name.status") after $((SECONDS - start)) s, log $log"
  passed "$name"
}

# Start a chain of steps in the background, under a name of its own
start_chain() {
  local chain=$1
  shift
  "$@" &
  PIDS[$chain]=$!
}

wait_chain() {
  wait "${PIDS[$1]}"
}

# Mark a step that could not start because an earlier one failed
skip_step() {
  local name=$1
  local cause=$2
  echo "FAIL not run, $cause" > "$LOGS/$name.status"
  echo 0 > "$LOGS/$name.seconds"
  say "skip $name: $cause"
}

passed() {
  local status
  status=$(cat "$LOGS/$1.status" 2>/dev/null)
  [ "$status" = PASS ] || { [ "$DRY" = 1 ] && [ "$status" = "LISTED, not run" ]; }
}

# Stop every running step when the run is stopped
# Each step runs in a process group of its own under timeout, which the
# terminal's interrupt does not reach.
stop_steps() {
  local pidfile
  for pidfile in "$LOGS"/*.pid; do
    [ -e "$pidfile" ] && kill -TERM -- "-$(cat "$pidfile")" 2>/dev/null
  done
  echo "SIGNOFF-ALL FAIL: stopped"
  exit 1
}

# Start from a clean checkout and an empty build folder
# Every file in the build folder is made from the checkout, so the run empties
# it first: results of earlier runs, CI's among them, must not stand in for
# this run's. The folder may be a link; its target is emptied, not removed.
# A dry run lists the steps and leaves the folder as it is.
mkdir -p build
if [ "$DRY" != 1 ]; then
  leftovers=$(find build/ -mindepth 1 -maxdepth 1 | wc -l)
  if [ "$leftovers" -gt 0 ]; then
    say "emptying the build folder ($leftovers entries, such as $(find build/ -mindepth 1 -maxdepth 1 | head -1))"
    find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
  fi
  if [ -n "$(find build/ -mindepth 1 -maxdepth 1 | head -1)" ]; then
    echo "signoff-all: the build folder could not be emptied."
    echo "SIGNOFF-ALL FAIL: build folder not empty"
    exit 1
  fi
fi
rm -rf "$LOGS"
mkdir -p "$LOGS"
say "logs in $LOGS$([ "$DRY" = 1 ] && echo ', dry run: commands are listed, not run')"
say "sign-off options: ${SIGNOFF_OPTS[*]:-none}"
trap stop_steps INT TERM
begin=$SECONDS

# Record the commit
# Uncommitted changes to tracked files make the run no sign-off of a commit.
run_step checkout bash -c 'git rev-parse HEAD && git status --short --untracked-files=no && git diff --quiet HEAD'

# Build the tile and its views
if run_step tile_build "$MAKE_CMD" tile-final TILE_THREADS="$LAYOUT_THREADS"; then
  run_step tile_views "$MAKE_CMD" -j3 tile-abstract
else
  skip_step tile_views "tile_build failed"
fi

# Build the top while the tile is signed off and checked
tile_chain() {
  run_step --signoff tile_signoff "$SIGNOFF_CMD" run signoff/rfe_tile.toml "${SIGNOFF_OPTS[@]}"
  run_step tile_floorplan "$MAKE_CMD" check-floorplan-tile-final
}

if passed tile_views; then
  start_chain tile tile_chain
  run_step top_build "$MAKE_CMD" top-final TOP_THREADS="$LAYOUT_THREADS"
  wait_chain tile
else
  skip_step tile_signoff "tile_views failed"
  skip_step tile_floorplan "tile_views failed"
  skip_step top_build "tile_views failed"
fi

# Sign off the top while its floorplan, scan chains and reset are checked
# The checks run one at a time beside sign-off, which takes most of the memory.
top_checks() {
  run_step top_floorplan "$MAKE_CMD" check-floorplan-top-final
  run_step scan_sim "$MAKE_CMD" scan-sim-top GATE_TILE_STAGE=6_final GATE_TOP_STAGE=6_final GATE_THREADS="$CHECK_THREADS"
  run_step xsim "$MAKE_CMD" xsim-top GATE_TILE_STAGE=6_final GATE_TOP_STAGE=6_final GATE_THREADS="$CHECK_THREADS"
}

if passed top_build; then
  run_step bumps cmp "$BUMPS_BUILT" "$BUMPS_FILE"
  start_chain top_checks top_checks
  run_step --signoff top_signoff "$SIGNOFF_CMD" run signoff/rfe_top.toml "${SIGNOFF_OPTS[@]}"
  wait_chain top_checks
else
  for name in bumps top_signoff top_floorplan scan_sim xsim; do
    skip_step $name "top_build failed"
  done
fi

# Time both levels flat and measure power from sign-off's netlists and parasitics
# The three gate-level runs go side by side, each on its own threads.
power_chain() {
  if run_step power_sim "$MAKE_CMD" -j3 power-sim PWR_THREADS="$CHECK_THREADS"; then
    run_step power_check "$MAKE_CMD" -j3 power-check PWR_THREADS="$CHECK_THREADS"
    run_step ir_check "$MAKE_CMD" -j2 ir-check PWR_THREADS="$CHECK_THREADS"
  else
    skip_step power_check "power_sim failed"
    skip_step ir_check "power_sim failed"
  fi
}

if [ -s "$LOGS/top_signoff.status" ] && { ! grep -q "not run" "$LOGS/top_signoff.status" || [ "$DRY" = 1 ]; }; then
  start_chain power power_chain
  run_step flat_timing "$MAKE_CMD" flat-timing FLAT_THREADS=3
  wait_chain power
else
  for name in flat_timing power_sim power_check ir_check; do
    skip_step $name "top_signoff did not run"
  done
fi

# Summarize
failures=()
echo
printf '%-16s %-44s %9s  %s\n' Step Result Minutes Log
for name in checkout tile_build tile_views tile_signoff tile_floorplan top_build bumps top_signoff \
  top_floorplan scan_sim xsim flat_timing power_sim power_check ir_check; do
  status=$(cat "$LOGS/$name.status" 2>/dev/null || echo "FAIL no status")
  seconds=$(cat "$LOGS/$name.seconds" 2>/dev/null || echo 0)
  printf '%-16s %-44s %9s  %s\n' "$name" "${status:0:44}" "$(awk -v s="$seconds" 'BEGIN { printf "%.1f", s / 60 }')" \
    "$LOGS/$name.log"
  [ "$status" = PASS ] || failures+=("$name")
done
printf '%-16s %-44s %9s\n' total "" "$(awk -v s=$((SECONDS - begin)) 'BEGIN { printf "%.1f", s / 60 }')"
echo
if [ "$DRY" = 1 ]; then
  echo "SIGNOFF-ALL DRY RUN: commands listed in $LOGS, nothing run or judged"
  exit 0
fi
if [ ${#failures[@]} -eq 0 ]; then
  echo "SIGNOFF-ALL PASS"
  exit 0
fi
echo "SIGNOFF-ALL FAIL: ${failures[*]}"
exit 1
