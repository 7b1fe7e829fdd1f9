#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/bench}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(python3 -c 'import json; print(" ".join(p.lstrip("+").replace(" +", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# BUILD
mkdir -p $build
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 --build-jobs 3 \
    --top-module bcr_tb -Mdir $build/obj -DFUNCTIONAL -DUNIT_DELAY= \
    -v $kit/primitives.v -v $kit/sky130_fd_sc_hd.v \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv $rtl $bench > $build/build.log 2>&1; then
  grep -m 20 '%Error' $build/build.log
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total_ms=0
for run in $runs; do
  log=$build/run.${run//\//_}.log
  start=$(date +%s%N)
  $build/obj/Vbcr_tb +${run//,/ +} +period_ns=$period > $log 2>&1
  code=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' $log | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && [ $code -eq 0 ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $log; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict="FAIL ($(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'MISMATCH' $log || echo "$last"))"
  fi
  printf '%-24s %6.1f s  %s\n' "$run" "$(echo "$ms" | awk '{ print $1 / 1000 }')" "$verdict"
  grep '^FIGURE ' $log
done
printf 'all runs: %.1f s\n' "$(echo "$total_ms" | awk '{ print $1 / 1000 }')"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
