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
    --eval 'ci-settings: ; @echo $(SIGNOFF_CONFIG) $(PLACE)/$(TOP)_scan.def $(LANES) $(words $(MODES))' ci-settings
}
if ! read -r config layout lane_count mode_count < <(settings dru) ||
   ! read -r config_4k120 layout_4k120 lane_count_4k120 mode_count_4k120 < <(settings dru_4k120); then
  echo "ci: make gives no settings for dru or dru_4k120"
  echo "0 passed, 1 failed"
  exit 1
fi

# Split the cores between the steps that run side by side, so that the thread counts of the steps
# running at any one time add up to the budget at most. An early run gets one core for each of its
# timing runs (every mode at three corners) up to eight, since it audits the modes only after all of
# them, and below 8 cores it audits them one or two at a time. The dru function run shares the cores with the
# two places and then with the dru early run and the scan capture tests, and the dru_4k120 one with
# the dru_4k120 early run once the scan capture tests have ended.
cores="${CI_CORES:-14}"
scan_threads=1
# With four modes an early run would take twelve cores and starve the bench, so it gets eight at most.
early_most=8
early_jobs=$((mode_count * 3 < early_most ? mode_count * 3 : early_most))
early_4k120_jobs=$((mode_count_4k120 * 3 < early_most ? mode_count_4k120 * 3 : early_most))
function_jobs=$((cores - early_jobs - scan_threads))
function_4k120_jobs=$((cores - early_4k120_jobs))
flow_jobs=$((cores / threads))
if [ "$function_jobs" -lt 1 ] || [ "$function_4k120_jobs" -lt 1 ] || [ "$function_4k120_jobs" -gt $((function_jobs + scan_threads)) ] ||
   [ $((function_jobs + 2 * threads + 1)) -gt "$cores" ]; then
  echo "ci: two places of $threads threads, early runs of $early_jobs and $early_4k120_jobs jobs and scan tests of" \
    "$scan_threads thread do not fit in $cores cores"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "ci: $cores cores, function -j $function_jobs and -j $function_4k120_jobs," \
  "early -j $early_jobs and -j $early_4k120_jobs, scan tests of $scan_threads thread," \
  "flow $flow_jobs stages of $threads threads"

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

# fail a step whose input step failed
skip() {
  echo "not run, because $2 failed" > "$out/$1.log"
  echo "failed 0" > "$out/$1.status"
  echo "   $1 FAILED, not run because $2 failed"
}

passed() {
  [ "$(cut -d ' ' -f 1 "$out/$1.status" 2>/dev/null)" = passed ]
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

# synthesis through global placement and scan chains of both configurations, beside the cases
step place make ci-place &
place_lane=$!
lanes+=("$place_lane")
step place-4k120 make CONFIG=dru_4k120 ci-place &
place_4k120_lane=$!
lanes+=("$place_4k120_lane")

# regenerate the cases before anything reads them
step cases bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# bench, coverage and mutants of dru, the longest step
step function function_step "$out/function.log" "$config" "$lane_count" --only lock,design,bench,coverage,mutants \
  -j "$function_jobs" --out build/signoff/ci-function &
function_lane=$!
lanes+=("$function_lane")

# check the model against the cases
step model python3 tests/test_model.py

# the leakage check of the decoupling cells on its bad inputs, which need no layout
step decap-leakage make test-decap-leakage

# constraints and taps of the dru layout, beside the function run
wait "$place_lane" "$place_4k120_lane"
early_lane=
if passed place; then
  step early signoff_step "$out/early.log" "$config" --early "$layout" -j "$early_jobs" --out build/signoff/ci-early &
  early_lane=$!
  lanes+=("$early_lane")
else
  skip early place
fi

# Test scan capture on the stitched netlist of each configuration, one after the other, beside the bench.
scan_lane=
if passed place && passed place-4k120; then
  {
    step scan-test make THREADS="$scan_threads" ci-scan-test
    step scan-test-4k120 make THREADS="$scan_threads" CONFIG=dru_4k120 ci-scan-test
  } &
  scan_lane=$!
  lanes+=("$scan_lane")
else
  skip scan-test "place or place-4k120"
  skip scan-test-4k120 "place or place-4k120"
fi

# bench of dru_4k120 in the cores of the dru function run
wait "$function_lane" $scan_lane
step function-4k120 function_step "$out/function-4k120.log" "$config_4k120" "$lane_count_4k120" --only lock,design,bench \
  -j "$function_4k120_jobs" --out build/signoff/ci-function-4k120 &
function_4k120_lane=$!
lanes+=("$function_4k120_lane")

# constraints and taps of the dru_4k120 layout, once both dru runs end
[ -n "$early_lane" ] && wait "$early_lane"
early_4k120_lane=
if passed place-4k120; then
  step early-4k120 signoff_step "$out/early-4k120.log" "$config_4k120" --early "$layout_4k120" -j "$early_4k120_jobs" \
    --out build/signoff/ci-early-4k120 &
  early_4k120_lane=$!
  lanes+=("$early_4k120_lane")
else
  skip early-4k120 place-4k120
fi

# Run the flow checks, floorplan checks and equivalence of each configuration with all cores, one
# configuration after the other. The floorplan check on the other configuration's layout makes its
# ci-place again, and two makes at once in one build folder could both rewrite a stamp.
wait "$function_4k120_lane" $early_4k120_lane
if passed place && passed place-4k120; then
  {
    step flow make -k -j "$flow_jobs" -O ci-flow
    step flow-4k120 make -k -j "$flow_jobs" -O CONFIG=dru_4k120 ci-flow
  } &
  lanes+=("$!")
else
  reason=place
  passed place && reason=place-4k120
  passed place || passed place-4k120 || reason="place and place-4k120"
  skip flow "$reason"
  skip flow-4k120 "$reason"
fi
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
