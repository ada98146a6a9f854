#!/usr/bin/env bash
# Zone walk and zone alone (test=zone_walk and test=zone_alone, tests/zone_walk/zone_walk.svh) on the RTL in
# Verilator, for the land latency of sectors with and without a zone change in each. The tests are not the sign-off
# bench's: this script puts them into a copy of the bench in the build folder, with an ingest driver that can follow
# a pattern of beats. It fails unless every run ends with BENCH PASS.
# Usage: tests/zone_walk/run.sh [RUN ...]
# A run is SEED (the zone walk at one beat a cycle), mixed:SEED (the zone walk with each sector's ingest pattern
# drawn at random) or alone (the zone alone run, which prints the land latency of each offset).
# With no run given it runs seeds 1, 2 and 3 and the three of seeds 1 to 80 whose worst land latency is highest at
# one beat a cycle (47 cycles, at 36, 70 and 80), mixed seed 1 and the three of mixed seeds 1 to 280 whose worst is
# highest (48 cycles, at 9, 177 and 219), and alone. At most JOBS runs (12 unless set) go at a time.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/zone_walk
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(1 2 3 36 70 80 mixed:1 mixed:9 mixed:177 mixed:219 alone)
for run in "${runs[@]}"; do
  case "$run" in
    alone|mixed:[0-9]*) ;;
    *[!0-9]*|"") echo "zone_walk: unknown run '$run' (SEED, mixed:SEED or alone)" >&2; exit 2 ;;
  esac
  case "$run" in mixed:*[!0-9]*) echo "zone_walk: unknown run '$run' (SEED, mixed:SEED or alone)" >&2; exit 2 ;; esac
done
mkdir -p "$build"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# the bench with the tests added before its RUN section and in its dispatch and watchdog, and an ingest driver
# that, for a sector with an entry in walk_period, drives walk_high beats in every walk_period cycles
python3 - "$build/rsb_tb.sv" <<'PY'
import sys
bench = open("tb/rsb_tb.sv").read()
test = open("tests/zone_walk/zone_walk.svh").read()
edits = [("  // RUN\n", test + "  // RUN\n"),
         ('      "long": test_long();\n',
          '      "long": test_long();\n      "zone_walk": test_zone_walk();\n      "zone_alone": test_zone_alone();\n'),
         ('      "long": limit_us = 12 * long_sectors + 500;\n',
          '      "long": limit_us = 12 * long_sectors + 500;\n      "zone_walk": limit_us = 2000;\n'
          '      "zone_alone": limit_us = 2000;\n'),
         ("  always @(posedge core_clk) begin : ingest_driver\n",
          "  int walk_high [int];                      // zone walk: beats in every walk_period cycles of a sector\n"
          "  int walk_period [int];\n"
          "  int walk_phase = 0;\n\n"
          "  always @(posedge core_clk) begin : ingest_driver\n"),
         ("    drive = drv_active && (drv_beat == 0 || drv_gap == 0 || random_range(0, 99) >= drv_gap);\n",
          "    drive = drv_active && (drv_beat == 0 || drv_gap == 0 || random_range(0, 99) >= drv_gap);\n"
          "    if (drv_active && walk_period.exists(drv_sector)) begin\n"
          "      if (drv_beat == 0) walk_phase = 0;\n"
          "      drive = walk_phase < walk_high[drv_sector];\n"
          "      walk_phase = (walk_phase + 1) % walk_period[drv_sector];\n"
          "    end\n")]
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

# at most JOBS runs at a time; each run's exit status goes to a file beside its log
jobs_max=${JOBS:-12}
logs=()
for run in "${runs[@]}"; do
  case "$run" in
    alone) args=(+test=zone_alone +seed=1) ;;
    mixed:*) args=(+test=zone_walk +walk_ingest=mixed +seed="${run#mixed:}") ;;
    *) args=(+test=zone_walk +seed="$run") ;;
  esac
  log=$build/run_${run/:/_}.log
  rm -f "$log" "$log.rc"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do wait -n || true; done
  ( status=0; "$build/obj/bench" "${args[@]}" +period_ns=1 > "$log" 2>&1 || status=$?; echo "$status" > "$log.rc" ) &
  logs+=("$log")
done
wait
failed=0
worst_all=-1
summary=()
for i in "${!runs[@]}"; do
  run=${runs[$i]}
  log=${logs[$i]}
  status=$(cat "$log.rc" 2>/dev/null || echo "none")
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  worst=$(grep -E "^zone (walk|alone): [0-9]+ sectors" "$log" | tail -n 1 || true)
  echo "zone_walk: run $run: ${worst:-no figure}; exit $status, ${verdict:-no verdict}"
  if [ "$run" = alone ]; then
    # the land latency of each offset, from the model's landing lines
    table=$(sed -n -E 's/^core cycle [0-9]+: alone_d(-?[0-9]+) landed in pair [01], ([0-9]+) cycles after its last beat$/d = \1: \2/p' "$log")
    if [ -n "$table" ]; then
      echo "$table" | sed 's/^/zone_walk: alone: /'
    else
      echo "zone_walk: run alone printed no landing of an alone_d sector" >&2
      failed=1
    fi
  fi
  if [ -n "$worst" ]; then
    summary+=("${worst##* }")
    [ "${worst##* }" -le "$worst_all" ] || worst_all=${worst##* }
  fi
  if [ "$status" != 0 ] || [ "$verdict" != "BENCH PASS" ] || [ -z "$worst" ] || grep -q "^BENCH FAIL" "$log"; then
    grep -E "MISMATCH|FAIL|fail|watchdog" "$log" | head -n 10 || true
    failed=1
  fi
done
echo "zone_walk: runs by worst align_cycles: $(printf '%s\n' "${summary[@]}" | sort -n | uniq -c | awk '{printf "%s%s at %s", (NR > 1 ? ", " : ""), $1, $2}')"
[ "$failed" -eq 0 ] || { echo "zone_walk: failed, see $build/run_*.log" >&2; exit 1; }
echo "zone_walk: BENCH PASS for ${#runs[@]} runs; worst align_cycles $worst_all"
