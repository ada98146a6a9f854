#!/usr/bin/env bash
# Four-state reset check in Icarus: must pass on the RTL and fail with the resets left out.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/fourstate
mkdir -p "$build"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Icarus warns that it cannot narrow the sensitivity of always_comb blocks with constant selects; that is harmless.
iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb tests/fourstate/models.v "${rtl[@]}" \
  tests/fourstate/fourstate_tb.sv 2> "$build/compile.log" || { cat "$build/compile.log"; exit 1; }

vvp -n "$build/fourstate.vvp" | tee "$build/run.log"
grep -q "^FOURSTATE PASS" "$build/run.log"

# The resets left high from time zero must leave outputs unknown, or the check proves nothing.
vvp -n "$build/fourstate.vvp" +skip_reset > "$build/run_skip_reset.log"
if grep -q "^FOURSTATE FAIL" "$build/run_skip_reset.log"; then
  echo "fourstate: the run without resets fails, as it must"
else
  echo "fourstate: the run without resets did not fail" >&2
  exit 1
fi
