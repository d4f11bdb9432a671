#!/bin/bash
# the project's sign-off scripts on the final design, then on damaged copies, each of which must fail for its fault
set -uo pipefail
cd "$(dirname "$0")/.."

ODB=${ODB:-build/flow/6_final.odb}
NETLIST=${NETLIST:-build/flow/views/murre_tfp.v}
SYNTH=${SYNTH:-build/flow/1_synth.v}
GDS=${GDS:-build/flow/6_final.gds}
PARASITICS=${PARASITICS:---spef slow=build/flow/views/murre_tfp_slow.spef --spef fast=build/flow/views/murre_tfp_fast.spef}
OUT=build/checks/tests
mkdir -p $OUT
right=0
wrong=0

verdict() {
  local name=$1 good=$2
  if [ "$good" = 1 ]; then
    right=$((right + 1))
    echo "ok    $name"
  else
    wrong=$((wrong + 1))
    echo "WRONG $name (log $OUT/$name.log)"
    tail -n 20 $OUT/$name.log
  fi
}

passes() {
  local name=$1
  shift
  "$@" > $OUT/$name.log 2>&1
  verdict $name $([ $? -eq 0 ] && echo 1 || echo 0)
}

# a damaged input must fail, and for the planted fault
fails() {
  local name=$1 reason=$2
  shift 2
  "$@" > $OUT/$name.log 2>&1
  local status=$?
  verdict $name $([ $status -ne 0 ] && grep -q -- "$reason" $OUT/$name.log && echo 1 || echo 0)
}

# damaged copies
python3 tests/damage_checks.py scan_cut $NETLIST $OUT/scan_cut.v
python3 tests/damage_checks.py scan_enable $NETLIST $OUT/scan_enable.v
python3 tests/damage_checks.py reset_less $NETLIST $OUT/reset_less.v
python3 tests/damage_checks.py withdrawn_netlist $NETLIST $OUT/withdrawn.v
$PYTHON_EXE tests/damage_checks.py withdrawn_gds $GDS $OUT/withdrawn.gds
openroad -python -no_splash tests/damage_checks.py sram_clock $ODB $OUT/sram_clock.odb 2>&1 | grep -v '^\[WARNING ORD-0039\]'
head -c 4096 /dev/urandom > $OUT/unreadable.gds

# scan shift
passes scan_flush python3 scripts/scan_flush.py $NETLIST --out $OUT/scan_flush
fails scan_flush_cut "reaches no scan input" python3 scripts/scan_flush.py $OUT/scan_cut.v --out $OUT/scan_flush_cut
fails scan_flush_enable "chains lose or corrupt" python3 scripts/scan_flush.py $OUT/scan_enable.v --out $OUT/scan_flush_enable
fails scan_flush_missing "cannot read" python3 scripts/scan_flush.py $OUT/missing.v --out $OUT/scan_flush_missing

# four-state reset
passes reset_x python3 scripts/reset_x.py $NETLIST --out $OUT/reset_x
fails reset_x_reset_less "^hit_ready .* FAIL" python3 scripts/reset_x.py $OUT/reset_less.v --out $OUT/reset_x_reset_less

# withdrawn memory
passes withdrawn_sram $PYTHON_EXE scripts/withdrawn_sram.py --netlist $NETLIST --netlist $SYNTH --gds $GDS
fails withdrawn_sram_netlist "FAIL  $OUT/withdrawn.v  names RM_IHPSG13_1P_512x64" \
  $PYTHON_EXE scripts/withdrawn_sram.py --netlist $OUT/withdrawn.v --gds $GDS
fails withdrawn_sram_case "FAIL  tests/cases/withdrawn_sram.v  names RM_IHPSG13_1P_512x64" \
  $PYTHON_EXE scripts/withdrawn_sram.py --netlist tests/cases/withdrawn_sram.v --gds $GDS
fails withdrawn_sram_gds "holds the cell RM_IHPSG13_1P_512x64" \
  $PYTHON_EXE scripts/withdrawn_sram.py --netlist $NETLIST --gds $OUT/withdrawn.gds
fails withdrawn_sram_unreadable "unreadable.gds  cannot be read" \
  $PYTHON_EXE scripts/withdrawn_sram.py --netlist $NETLIST --gds $OUT/unreadable.gds
fails withdrawn_sram_missing "missing.v  cannot be read" \
  $PYTHON_EXE scripts/withdrawn_sram.py --netlist $OUT/missing.v --gds $GDS

# outline and clock targets
passes targets python3 scripts/targets.py $ODB $SYNTH $PARASITICS --out $OUT/targets
fails targets_sram_clock "clock ahead, slow .* FAIL" \
  python3 scripts/targets.py $OUT/sram_clock.odb $SYNTH $PARASITICS --out $OUT/targets_sram_clock
fails targets_missing "no $OUT/missing.v" python3 scripts/targets.py $ODB $OUT/missing.v $PARASITICS --out $OUT/targets_missing

echo "$right right, $wrong wrong"
[ $wrong -eq 0 ]
