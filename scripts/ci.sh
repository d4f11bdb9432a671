#!/bin/bash
# the project's test command: function checks, model tests, flow through legal placement and its checks
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ci
mkdir -p $OUT
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > $OUT/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log $OUT/$name.log)"
  fi
  tail -n 15 $OUT/$name.log
}

# the floorplan check must fail on a database with planted faults, naming each of them
damaged_fails() {
  openroad -python -no_splash scripts/check_floorplan.py build/flow/2_1_floorplan.odb $OUT/damaged.odb > $OUT/damaged.txt 2>&1
  local status=$?
  cat $OUT/damaged.txt
  [ $status -eq 1 ] &&
    grep -q "FAIL  outline of the placed design" $OUT/damaged.txt &&
    grep -q "FAIL  bank 2.1 orientation" $OUT/damaged.txt &&
    grep -q "FAIL  station 2 to 3 channel" $OUT/damaged.txt &&
    grep -q "FAIL  pins on the top edge" $OUT/damaged.txt &&
    grep -q "FAIL  port buffers" $OUT/damaged.txt &&
    grep -q "FAIL  scan chain ends" $OUT/damaged.txt &&
    grep -q "FAIL  scan chain lengths" $OUT/damaged.txt
}

# and on a copy whose notch corner moved by one site, for the outline alone, which the notch shares and
# the bounding box both let pass
corner_moved_fails() {
  openroad -python -no_splash scripts/check_floorplan.py build/flow/2_1_floorplan.odb $OUT/corner_moved.odb \
    > $OUT/corner_moved.txt 2>&1
  local status=$?
  cat $OUT/corner_moved.txt
  [ $status -eq 1 ] &&
    grep -q "FAIL  outline of the placed design" $OUT/corner_moved.txt &&
    grep -q "^1 failed" $OUT/corner_moved.txt
}

step lock_design_bench_mutants_coverage_faults signoff run signoff/murre_tfp.toml --only lock,design,bench,mutants,coverage,faults \
  --out $OUT/function
step reset_bench env OUT=$OUT/reset_bench tests/test_reset_bench.sh
step model /usr/bin/python3 -m pytest -q model
step read_latency env OUT=$OUT/read_latency tests/test_read_latency.sh
step spef_compare tests/test_spef_compare.sh
step flow_to_placement make place THREADS=$THREADS
step early signoff run signoff/murre_tfp.toml --early build/flow/3_place.odb --out $OUT/early
step floorplan_check openroad -python -no_splash scripts/check_floorplan.py build/flow/2_1_floorplan.odb build/flow/3_place.odb
step damage_floorplan openroad -python -no_splash tests/damage_floorplan.py build/flow/3_place.odb $OUT/damaged.odb
step damaged_floorplan_fails damaged_fails
step damage_corner openroad -python -no_splash tests/damage_floorplan.py build/flow/3_place.odb $OUT/corner_moved.odb corner_moved
step corner_moved_fails corner_moved_fails

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
