#!/usr/bin/env bash
# Zone walk (test=zone_walk, tests/zone_walk/zone_walk.svh) on the RTL in Verilator, for the worst land latency of a
# zone change in every sector. The test is not one of the sign-off bench's: this script puts it into a copy of the
# bench in the build folder. It fails unless every seed's run ends with BENCH PASS.
# Usage: tests/zone_walk/run.sh [SEED ...]
# With no seed given it runs seeds 1, 2 and 3 and the three of seeds 1 to 80 whose worst land latency is highest
# (47 cycles on the RTL of commit 6ad7700).
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/zone_walk
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || seeds=(1 2 3 36 70 80)
mkdir -p "$build"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# the bench with the test added before its RUN section and in its dispatch and watchdog
python3 - "$build/rsb_tb.sv" <<'PY'
import sys
bench = open("tb/rsb_tb.sv").read()
test = open("tests/zone_walk/zone_walk.svh").read()
edits = [("  // RUN\n", test + "  // RUN\n"),
         ('      "long": test_long();\n', '      "long": test_long();\n      "zone_walk": test_zone_walk();\n'),
         ('      "long": limit_us = 12 * long_sectors + 500;\n',
          '      "long": limit_us = 12 * long_sectors + 500;\n      "zone_walk": limit_us = 2000;\n')]
for old, new in edits:
    if bench.count(old) != 1:
        sys.exit(f"zone_walk: the bench has {bench.count(old)} copies of the anchor {old.strip()!r}, not one")
    bench = bench.replace(old, new)
open(sys.argv[1], "w").write(bench)
PY

start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --x-initial unique --x-assign unique --top-module rsb_tb -o bench -Mdir "$build/obj" -j 2 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
  tests/long/cells.sv tb/rsb_sram_models.sv "${rtl[@]}" "$build/rsb_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -n 40 "$build/build.log"; exit 1; }
echo "zone_walk: bench built in $(( $(date +%s) - start )) s"

pids=()
for seed in "${seeds[@]}"; do
  "$build/obj/bench" +test=zone_walk +seed="$seed" +period_ns=1 > "$build/seed_$seed.log" 2>&1 &
  pids+=($!)
done
failed=0
worst_all=-1
for i in "${!seeds[@]}"; do
  seed=${seeds[$i]}
  status=0
  wait "${pids[$i]}" || status=$?
  log=$build/seed_$seed.log
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  worst=$(grep -E "^zone walk: [0-9]+ sectors" "$log" | tail -n 1 || true)
  echo "zone_walk: seed $seed: ${worst:-no figure}; exit $status, ${verdict:-no verdict}"
  if [ -n "$worst" ] && [ "${worst##* }" -gt "$worst_all" ]; then worst_all=${worst##* }; fi
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$worst" ] || grep -q "^BENCH FAIL" "$log"; then
    grep -E "MISMATCH|FAIL|fail|watchdog" "$log" | head -n 10 || true
    failed=1
  fi
done
[ "$failed" -eq 0 ] || { echo "zone_walk: failed, see $build/seed_*.log" >&2; exit 1; }
echo "zone_walk: BENCH PASS for seeds ${seeds[*]}; worst align_cycles $worst_all"
