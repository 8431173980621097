#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

threads="${THREADS:-}"
if ! [[ "$threads" =~ ^[1-9][0-9]?$ ]]; then
  echo "ci: THREADS of flow/settings.mk is not set, run this through make ci"
  echo "0 passed, 1 failed"
  exit 1
fi

# ask make for a configuration's settings
settings() {
  make --no-print-directory -s CONFIG="$1" \
    --eval 'ci-settings: ; @echo $(SIGNOFF_CONFIG) $(LANES) $(PLACE)/$(TOP)_scan.def' ci-settings
}
if ! read -r config lane_count layout < <(settings dru) ||
   ! read -r config_4k120 lane_count_4k120 layout_4k120 < <(settings dru_4k120); then
  echo "ci: make gives no settings for dru or dru_4k120"
  echo "0 passed, 1 failed"
  exit 1
fi

# Plan the cores. The early runs and the dru function run are the longest steps. An early run times the
# twelve pairs of mode and corner and then audits the four modes, two at a time below eight jobs, so at four
# jobs it takes only one more round of timing runs (about 100 s) than at eight. Each early run gets four cores
# when its placement ends and the scan tests get one, and the dru function run takes what the placements and
# these leave. When it ends, its cores pass to the flow checks and the other benches.
cores="${CI_CORES:-14}"
early_jobs=4
scan_threads=1
flow_jobs=4
function_jobs=$((cores - 2 * early_jobs - scan_threads))

# Below 11 cores the plan no longer fits, and the steps wait in turn for their cores.
[ "$function_jobs" -lt 2 ] && function_jobs=2
bench_jobs=$((function_jobs + scan_threads - flow_jobs))
[ "$bench_jobs" -lt 1 ] && bench_jobs=1
for count in "$threads" "$early_jobs" "$flow_jobs" "$function_jobs"; do
  if [ "$count" -gt "$cores" ]; then
    echo "ci: a step of $count cores does not fit in $cores cores"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
echo "ci: $cores cores, function -j $function_jobs, other benches -j $bench_jobs, early -j $early_jobs each," \
  "places of $threads threads, scan tests of $scan_threads thread, flow -j $flow_jobs of one thread"

# Hand out the cores as tokens in a pipe, one a core. A step takes its tokens before it starts and gives
# them back when it ends, so the steps running at any one time hold the budget at most. Tokens are taken
# under a lock, so that no two steps each hold part of what they need, and steps get them in the order asked.
mkfifo "$out/cores"
exec 3<> "$out/cores"
rm "$out/cores"

# give cores back to the pool
give() {
  local count
  for ((count = 0; count < $1; count++)); do
    printf x
  done >&3
}

# take cores from the pool, waiting until they are free
take() {
  local lock token taken=0
  exec {lock}> "$out/cores.lock"
  flock "$lock"
  while [ "$taken" -lt "$1" ]; do
    read -r -N 1 -u 3 token && taken=$((taken + 1))
  done
  exec {lock}>&-
}

give "$cores"

# run one step, log it, keep its result
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "   $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$out/$name.status"
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" > "$out/$name.status"
    echo "   $name FAILED in $((SECONDS - start)) s"
  fi
}

# run one step on cores from the pool
on() {
  local count="$1"
  shift
  take "$count"
  step "$@" 3>&-
  give "$count"
}

# fail a step whose input step failed
skip() {
  echo "not run, because $2 failed" > "$out/$1.log"
  echo "failed 0" > "$out/$1.status"
  echo "   $1 FAILED, not run because $2 failed"
}

passed() {
  [ "$(cut -d ' ' -f 1 "$out/$1.status" 2>/dev/null)" = passed ]
}

# wait until steps of other lanes have ended
after() {
  local name
  for name in "$@"; do
    until [ -f "$out/$name.status" ]; do
      sleep 2
    done
  done
}

# accept a sign-off verdict of PASS, OPEN or PARTIAL only, on the given configuration
signoff_step() {
  local log="$1" config="$2"
  shift 2
  signoff run "$config" "$@" > "$log.verdict" 2>&1
  local status=$?
  cat "$log.verdict"
  grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL) $(basename "$config" .toml) " "$log.verdict" || return 1
  return $status
}

# check the bench's lane count too
function_step() {
  local log="$1" config="$2" lane_count="$3"
  shift 3
  signoff_step "$log" "$config" "$@" || return 1
  grep -Eq "^figures:.* bench_lanes=$lane_count( |$)" "$log.verdict" || {
    echo "ci: the bench did not report $lane_count lanes"
    return 1
  }
}

# stop the steps still running when CI is stopped, all processes of a lane at once
descendants() {
  local child
  for child in $(ps -o pid= --ppid "$1" 2>/dev/null); do
    echo "$child"
    descendants "$child"
  done
}
lanes=()
stop_all() {
  trap - INT TERM
  local lane pids=()
  for lane in "${lanes[@]}"; do
    pids+=("$lane" $(descendants "$lane"))
  done
  kill "${pids[@]}" 2>/dev/null
  echo "ci: stopped"
  exit 1
}
trap stop_all INT TERM

# synthesis through global placement and scan chains, then constraints and taps of the stitched layout
{
  on "$threads" place make ci-place
  if passed place; then
    on "$early_jobs" early signoff_step "$out/early.log" "$config" --early "$layout" -j "$early_jobs" \
      --out build/signoff/ci-early
  else
    skip early place
  fi
} &
lanes+=("$!")
{
  on "$threads" place-4k120 make CONFIG=dru_4k120 ci-place
  if passed place-4k120; then
    on "$early_jobs" early-4k120 signoff_step "$out/early-4k120.log" "$config_4k120" --early "$layout_4k120" \
      -j "$early_jobs" --out build/signoff/ci-early-4k120
  else
    skip early-4k120 place-4k120
  fi
} &
lanes+=("$!")

# regenerate the cases before anything reads them
on 1 cases bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# bench, coverage and mutants of dru, then the bench of dru_4k120
{
  on "$function_jobs" function function_step "$out/function.log" "$config" "$lane_count" \
    --only lock,design,bench,coverage,mutants -j "$function_jobs" --out build/signoff/ci-function
  on "$bench_jobs" function-4k120 function_step "$out/function-4k120.log" "$config_4k120" "$lane_count_4k120" \
    --only lock,design,bench -j "$bench_jobs" --out build/signoff/ci-function-4k120
} &
lanes+=("$!")

# Check the model, the bad inputs of the leakage check, and then, after both placements, test scan capture on
# the stitched netlists and run the flow checks, floorplan checks and equivalence, one configuration after the
# other. The floorplan check on the other configuration's layout makes its ci-place again, and two makes at once
# in one build folder could both rewrite a stamp.
{
  on 1 model python3 tests/test_model.py
  on 1 decap-leakage make test-decap-leakage

  after place place-4k120
  if passed place && passed place-4k120; then
    on "$scan_threads" scan-test make THREADS="$scan_threads" ci-scan-test
    on "$scan_threads" scan-test-4k120 make THREADS="$scan_threads" CONFIG=dru_4k120 ci-scan-test

    # Run four recipes of one thread each, because most of these tools use one thread whatever they are given.
    on "$flow_jobs" flow make -k -j "$flow_jobs" -O THREADS=1 ci-flow
    on "$flow_jobs" flow-4k120 make -k -j "$flow_jobs" -O THREADS=1 CONFIG=dru_4k120 ci-flow
  else
    reason=place
    passed place && reason=place-4k120
    passed place || passed place-4k120 || reason="place and place-4k120"
    for name in scan-test scan-test-4k120 flow flow-4k120; do
      skip "$name" "$reason"
    done
  fi
} &
lanes+=("$!")
wait

# report every step in a fixed order
passed=0
failed=0
failures=()
for name in model decap-leakage cases function function-4k120 scan-test scan-test-4k120 place place-4k120 flow flow-4k120 early early-4k120; do
  result=failed
  time=0
  [ -f "$out/$name.status" ] && read -r result time < "$out/$name.status"
  echo "== $name"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
    echo "   passed in $time s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$out/$name.log"
    echo "   FAILED in $time s, see $out/$name.log"
  fi
done

echo "ci: ${failures[*]:-no step} failed, $((SECONDS - started)) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
