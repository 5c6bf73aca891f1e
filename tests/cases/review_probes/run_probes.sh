#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
all_runs="smoke workload slot_thrash desc_thrash free_ring drain_stall flush axi_error core_reset mem_reset resets csr"

# CHECK
# Every run must pass and print the counts of all four probe modules.
check() {
  local out=$1
  shift
  local failed=0
  for run in ${*:-$all_runs}; do
    local log=$out/logs/$run.log
    if [ ! -f "$log" ] || ! grep -q '^BENCH PASS' "$log"; then
      echo "FAIL $run: no BENCH PASS"
      failed=1
      continue
    fi
    for row in row1 row6 row7 row8; do
      if ! grep -q "^PROBE $row " "$log"; then
        echo "FAIL $run: no PROBE $row line"
        failed=1
      fi
    done
  done
  return $failed
}

if [ "$1" = "--check" ]; then
  out=$2
  shift 2
  check "$out" "$@"
  exit
fi

out=$(mkdir -p "$1" && cd "$1" && pwd)
models=$2
shift 2
runs=${*:-$all_runs}

# BUILD
cd "$out"
cp "$models" models.sv
files=$(python3 -c "import json; d = json.load(open('$root/design.json')); print(' '.join('$root/' + f for f in d['files'] + d['bench']['files']))")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir obj --cc --main --exe --prefix Vbench --top-module quire_rlm_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I"$root"/tb -I"$root"/model -I"$root"/rtl models.sv $files "$root"/tests/cases/review_probes/probe_*.sv \
  > build.log 2>&1
make -s -C obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> build.log 2>&1

# RUNS
mkdir -p logs
for run in $runs; do
  ./obj/bench +verilator+seed+1 +test="$run" +period_ns=1.111 > logs/"$run".log 2>&1 || true
done
for run in $runs; do
  sed -n "s/^PROBE /$run /p" logs/"$run".log
done > counts.txt
check "$out" $runs
echo "counts in $out/counts.txt"
