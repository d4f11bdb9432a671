#!/bin/bash
# spef_compare.py on small cases: it must pass on a fast SPEF scaled once from the slow one (0.88 / 1.12,
# net names in another order) and fail on one whose clock net was scaled twice, naming that net.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases
ratio=0.785714
status=0
if python3 scripts/spef_compare.py $cases/spef_slow.spef $cases/spef_fast.spef --net clknet_leaf_0_clk --ratio $ratio; then
  echo "PASS scaled once"
else
  echo "FAIL scaled once: spef_compare.py failed"; status=1
fi
out=$(python3 scripts/spef_compare.py $cases/spef_slow.spef $cases/spef_fast_twice.spef --ratio $ratio)
rc=$?
echo "$out"
if [ $rc -eq 1 ] && grep -q "(clknet_leaf_0_clk)" <<< "$out"; then
  echo "PASS scaled twice fails"
else
  echo "FAIL scaled twice: exit $rc, the net not named"; status=1
fi
exit $status
