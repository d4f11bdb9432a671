#!/bin/bash
# the views check on the hand-off views, then on damaged copies, each of which must fail for its fault
set -uo pipefail
cd "$(dirname "$0")/.."

VIEWS=${VIEWS:-build/flow/views}
REPORT=${REPORT:-build/signoff/full/report.json}
OUT=${OUT:-build/checks/views_tests}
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
    grep -E '^(FAIL|check_views)' $OUT/$name.log | head -n 20
  fi
}

check() {
  local name=$1 views=$2 report=$3
  python3 scripts/check_views.py $views --signoff $report --out $OUT/$name > $OUT/$name.log 2>&1
}

passes() {
  local name=$1
  check "$@"
  verdict $name $([ $? -eq 0 ] && echo 1 || echo 0)
}

# a damaged copy must fail, and for the planted fault
fails() {
  local name=$1 reason=$2
  shift 2
  check $name "$@"
  local status=$?
  verdict $name $([ $status -ne 0 ] && grep -q -E -- "$reason" $OUT/$name.log && echo 1 || echo 0)
}

# damaged copies
for fault in lef_pin lef_supply lef_antenna lef_antenna_area spef_truncated sdc_budget sdc_source liberty_pin netlist_fill; do
  python3 tests/damage_views.py $fault $VIEWS $OUT/views_$fault || wrong=$((wrong + 1))
done
python3 tests/damage_views.py sdc_port_delay $VIEWS $OUT/views_sdc_port_delay $REPORT || wrong=$((wrong + 1))
python3 tests/damage_views.py report_figure $REPORT $OUT/report_figure.json || wrong=$((wrong + 1))

passes good $VIEWS $REPORT
fails lef_pin "^FAIL  ports: netlist and lef: .*differ: trk_data\[5\]" $OUT/views_lef_pin $REPORT
fails lef_supply "^FAIL  lef supply VDD: .*Metal5" $OUT/views_lef_supply $REPORT
fails lef_antenna "^FAIL  lef antenna entries: 0 of" $OUT/views_lef_antenna $REPORT
fails lef_antenna_area "^FAIL  lef antenna areas: .*differ: hit_valid " $OUT/views_lef_antenna_area $REPORT
fails spef_truncated "^FAIL  spef (reads|annotates) slow" $OUT/views_spef_truncated $REPORT
fails sdc_budget "^FAIL  setup outputs slow" $OUT/views_sdc_budget $REPORT
fails sdc_port_delay "^FAIL  setup outputs slow" $OUT/views_sdc_port_delay $REPORT
fails sdc_source "^FAIL  sdc murre_tfp_slow.func.sdc self-contained: .*source" $OUT/views_sdc_source $REPORT
fails liberty_pin "^FAIL  ports: netlist and liberty fast: .*differ: busy" $OUT/views_liberty_pin $REPORT
fails netlist_fill "^FAIL  netlist murre_tfp.v fill: 1 fill" $OUT/views_netlist_fill $REPORT
fails report_missing "^FAIL  sign-off report: .* is missing" $VIEWS $OUT/missing.json
fails report_figure "^FAIL  sign-off report: .*no figure setup_slack_func_slow" $VIEWS $OUT/report_figure.json

echo "$right right, $wrong wrong"
[ $wrong -eq 0 ]
