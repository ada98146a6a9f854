#!/usr/bin/env bash
# Long sector streams (test=long) on the RTL in Verilator. It fails unless the run ends with BENCH PASS.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/long
sectors=${SECTORS:-500}
mkdir -p "$build"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# BUILD
# The C++ is compiled without optimization. The test procedures of the testbench become one function of some
# 200,000 lines, which takes about ten minutes to compile at -O1, while the whole test takes about five unoptimized.
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --x-initial unique --x-assign unique --top-module rsb_tb -o bench -Mdir "$build/obj" -j 2 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
  tests/long/cells.sv tb/rsb_sram_models.sv "${rtl[@]}" tb/rsb_tb.sv > "$build/build.log" 2>&1 \
  || { tail -n 40 "$build/build.log"; exit 1; }
echo "long: bench built in $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
status=0
"$build/obj/bench" +test=long +sectors="$sectors" +period_ns=1 > "$build/run.log" 2>&1 || status=$?
echo "long: $sectors sectors run in $(( $(date +%s) - start )) s"
grep -E "^long streams|MISMATCH|watchdog" "$build/run.log" | head -n 25 || true

verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$build/run.log"; then
  echo "long: failed (exit $status, ${verdict:-no verdict}), see $build/run.log" >&2
  exit 1
fi
echo "long: BENCH PASS"
