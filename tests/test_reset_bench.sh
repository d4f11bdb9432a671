#!/bin/bash
# the reset assertion bench (the [[extra_bench]] of signoff/murre_tfp.toml), built and run as the
# sign-off bench check builds and runs a bench: every run must end with BENCH PASS
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/reset_bench}
THREADS=${THREADS:-4}
KIT=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
mkdir -p $OUT

# RTL files and the clock period from design.json; the bench, its top and its runs from the configuration
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
PERIOD=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
python3 - > $OUT/bench.txt <<'PY' || exit 1
import tomllib
benches = [b for b in tomllib.load(open("signoff/murre_tfp.toml", "rb"))["extra_bench"]
           if b["top"] == "murre_tfp_reset_tb"]
assert len(benches) == 1, "no [[extra_bench]] murre_tfp_reset_tb in signoff/murre_tfp.toml"
print(" ".join(benches[0]["files"]))
print("\n".join(benches[0]["plusargs"]))
PY
FILES=$(head -n 1 $OUT/bench.txt)
tail -n +2 $OUT/bench.txt > $OUT/runs.txt

MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
for f in $MODELS $RTL $FILES; do
  [ -f $f ] || { echo "FAIL  missing file $f"; exit 1; }
done

rm -rf $OUT/obj
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL --top-module murre_tfp_reset_tb --Mdir $OUT/obj -o bench -j $THREADS \
    $MODELS $RTL $FILES > $OUT/build.log 2>&1; then
  echo "FAIL  the reset bench does not build (log $OUT/build.log)"
  tail -n 20 $OUT/build.log
  exit 1
fi

passed=0
failed=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$OUT/$name.log
  timeout 60 $OUT/obj/bench $args +period_ns=$PERIOD > $log 2>&1
  status=$?
  last=$(sed '/: Verilog \$finish/,$d' $log | grep -v -e '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "^%Error" -e "^%Fatal" $log; then
    passed=$((passed + 1))
    echo "PASS  $name: $(grep -m 1 '^RESET ASSERTIONS' $log)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, log $log)"
    grep -m 5 "BENCH FAIL" $log
  fi
done < $OUT/runs.txt
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
