#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

thread_limit=${CI_THREADS:-15}
step_limit=${CI_STEP_SECONDS:-1800}
log_dir=build/ci
make="make --no-print-directory"
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log

names=()
declare -A threads needs command state seconds pid_step

# Declare a step: name, threads, steps that must pass first, command
step() {
  names+=("$1")
  threads[$1]=$2
  needs[$1]=$3
  command[$1]=$4
  state[$1]=waiting
}

# Judge the top with its partitions' timing views only when every one exists.
# CI builds none of them, so there the partitions are black boxes.
top_options=""
missing_views=()
for block in amo_bank amo_order; do
  for view in slow typical fast; do
    [ -f "build/$block/abstract_$view.lib" ] || missing_views+=("build/$block/abstract_$view.lib")
  done
done
if [ ${#missing_views[@]} -gt 0 ]; then
  top_options="EARLY_OPTIONS_amo_slice='-D blocks=$log_dir/no_views'"
  echo "ci: early-amo_slice takes amo_bank and amo_order as black boxes without timing arcs," \
    "because ${#missing_views[@]} of their 6 timing views are not built: ${missing_views[*]}"
fi

# Steps in order of priority, the bank's chain first
# The function checks of the partitions get three cores each and the top's
# five, because its mutants are drawn over every module and take most of CI's
# time. More cores do not shorten the build of the testbench.
step synth-amo_bank 4 "" "$make synth-amo_bank"
step check-stage 4 "synth-amo_bank" "$make check-stage-amo_bank PNR_THREADS=4"
step bench-amo_bank 3 "" "$make signoff-bench-amo_bank SIGNOFF_CORES=3"
step bench-amo_order 3 "" "$make signoff-bench-amo_order SIGNOFF_CORES=3"
step bench-amo_slice 5 "" "$make signoff-bench-amo_slice SIGNOFF_CORES=5"
step bench-amo_slice_rev2 3 "" "$make signoff-bench-amo_slice_rev2 SIGNOFF_CORES=3"
step synth-amo_order 4 "" "$make synth-amo_order"
step synth-amo_slice 4 "" "$make synth-amo_slice"
step early-amo_bank 4 "check-stage" \
  "$make early-amo_bank EARLY_amo_bank=build/amo_bank/5_scan_stitch.def SIGNOFF_CORES=4"
step early-amo_order 4 "synth-amo_order" "$make early-amo_order SIGNOFF_CORES=4"
step early-amo_slice 4 "synth-amo_slice" "$make early-amo_slice SIGNOFF_CORES=4 $top_options"
step clock-gates 1 "synth-amo_bank synth-amo_order synth-amo_slice" \
  "$make synth-amo_slice_rev2 && $make clock-gates && $make clock-gates-cases"
step equiv-placed 4 "check-stage" "$make equiv-placed-amo_bank EQUIV_THREADS=4 EQUIV_WALL_S=600"
step check-stage-cases 4 "check-stage" "$make check-stage-cases PNR_THREADS=4"
step floorplan 4 "check-stage" "$make check-floorplan-amo_bank PNR_THREADS=4"
step floorplan-cases 1 "floorplan" "$make check-floorplan-cases"

# Stop every running step when CI is stopped
trap 'kill -- ${!pid_step[@]} 2> /dev/null; exit 1' INT TERM

# Start a step in the background with its own log
launch() {
  local name=$1
  echo "ci: start  $name on ${threads[$name]} threads"
  seconds[$name]=$SECONDS
  timeout --kill-after=30 "$step_limit" bash -c "${command[$name]}" < /dev/null > "$log_dir/$name.log" 2>&1 &
  pid_step[$!]=$name
  state[$name]=running
  free=$((free - threads[$name]))
  running=$((running + 1))
}

echo "ci: ${#names[@]} steps on at most $thread_limit threads, logs in $log_dir"
free=$thread_limit
running=0
while true; do
  # Start every step whose inputs passed and whose threads are free
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=1
    blocked=""
    for need in ${needs[$name]}; do
      case ${state[$need]} in
        passed) ;;
        failed|skipped) blocked=$need ;;
        *) ready=0 ;;
      esac
    done
    if [ -n "$blocked" ]; then
      state[$name]=skipped
      seconds[$name]=0
      echo "ci: FAIL   $name, not run because $blocked failed"
    elif [ $ready -eq 1 ] && [ "${threads[$name]}" -le $free ]; then
      launch "$name"
    fi
  done
  [ $running -gt 0 ] || break

  # Wait for the next step to end and show its log
  finished=""
  wait -n -p finished
  status=$?
  name=${pid_step[$finished]}
  unset "pid_step[$finished]"
  seconds[$name]=$((SECONDS - seconds[$name]))
  free=$((free + threads[$name]))
  running=$((running - 1))
  if [ $status -eq 0 ]; then
    state[$name]=passed
    echo "ci: pass   $name in ${seconds[$name]} s"
  else
    state[$name]=failed
    echo "ci: FAIL   $name in ${seconds[$name]} s (exit $status), log $log_dir/$name.log"
  fi
  sed 's/^/    /' "$log_dir/$name.log"
done

# Summarize
passed=0
failed=0
echo "ci: step                result   seconds"
for name in "${names[@]}"; do
  case ${state[$name]} in
    passed) passed=$((passed + 1)) ;;
    waiting) state[$name]=skipped; seconds[$name]=0; failed=$((failed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf 'ci: %-19s %-8s %7d\n' "$name" "${state[$name]}" "${seconds[$name]}"
done
echo "ci: total $SECONDS s"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
