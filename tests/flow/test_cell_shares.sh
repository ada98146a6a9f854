#!/usr/bin/env bash
# scripts/cell_shares.tcl must pass on the placed database and fail once two cells in five are SLVT.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/flow/3_place.odb}
scratch=build/flow/tests
mkdir -p "$scratch"

IN="$good" openroad -no_init -exit scripts/cell_shares.tcl > "$scratch/shares_good.log" 2>&1
IN="$good" OUT="$scratch/bad_shares.odb" openroad -no_init -exit tests/flow/make_bad_shares.tcl > "$scratch/make_bad.log" 2>&1
if IN="$scratch/bad_shares.odb" openroad -no_init -exit scripts/cell_shares.tcl > "$scratch/shares_bad.log" 2>&1; then
  echo "test_cell_shares: the SLVT-heavy database passed" >&2
  exit 1
fi
grep -q "FAIL: SLVT share over its limit" "$scratch/shares_bad.log"
echo "test_cell_shares: passes on $good, fails on the SLVT-heavy copy"
