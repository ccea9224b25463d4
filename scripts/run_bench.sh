#!/usr/bin/env bash
# Build the testbench once with Verilator and run every test
set -u
cd "$(dirname "$0")/.."

tests="workload same_line interleave locks directed full core_reset ahb_reset registers ring scan"
seed=${SEED:-1}
files=${BENCH_FILES:-tb/amo_slice_tb.f}
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

# Build
echo "bench: building into $out"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module amo_slice_tb -Mdir "$out/obj" \
    -f "$files" -o amo_slice_tb > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "bench: build failed, see $out/build.log"
  exit 1
fi

# Run each test and keep its log
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  "$out/obj/amo_slice_tb" +test=$test +seed=$seed +period_ns=1.25 > "$out/$test.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep "^BENCH" "$out/$test.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi
  printf 'bench: %-11s %s  %5.1f s\n' "$test" "$verdict" "$seconds"
  grep '^FIGURE' "$out/$test.log" | sed 's/^/bench:   /'
done

echo "bench: $(($(echo $tests | wc -w) - failed)) passed, $failed failed"
[ $failed -eq 0 ]
