#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the top unit benches
# ============================================================================
set -euo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
BUILD="${TOP_UNITS_BUILD:-$ROOT/build/top_units}"
ICG_MODEL="${ICG_MODEL:-$ROOT/tests/models/ICGx1_ASAP7_75t_R.sv}"
TESTS=("$@")
if [ ${#TESTS[@]} -eq 0 ]; then
  TESTS=(adder_tree_test chain_adder_test ring_node_test config_sync_test)
fi
mkdir -p "$BUILD"

# The kit's clock-gate cell needs a simulation model of its own.
[ -f "$ICG_MODEL" ] || { echo "FAIL: no clock-gate cell model at $ICG_MODEL"; exit 1; }

# Expected sums
python3 "$ROOT/tests/top_units/expected_values.py" "$BUILD/expected_values.svh"

SOURCES=(
  "$ROOT/rtl/pkg/spmv_pkg.sv"
  "$ROOT/rtl/lib/bit_sync.sv"
  "$ROOT/rtl/lib/clock_gate.sv"
  "$ROOT/rtl/fp/fp32_add.sv"
  "$ROOT/rtl/fp/fp32_lzc.sv"
  "$ROOT/rtl/top/adder_tree.sv"
  "$ROOT/rtl/top/chain_adder.sv"
  "$ROOT/rtl/top/ring_node.sv"
  "$ROOT/rtl/top/config_sync.sv"
  "$ICG_MODEL"
)

FAILED=0
for TEST in "${TESTS[@]}"; do
  OBJ="$BUILD/$TEST"
  LOG="$OBJ/run.log"
  mkdir -p "$OBJ"

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$TEST" -Mdir "$OBJ/obj" -o "$TEST" -I"$BUILD" \
      "${SOURCES[@]}" "$ROOT/tests/top_units/$TEST.sv" > "$OBJ/build.log" 2>&1; then
    tail -20 "$OBJ/build.log"
    echo "FAIL $TEST: build"
    FAILED=1
    continue
  fi

  if ! timeout 10 "$OBJ/obj/$TEST" > "$LOG" 2>&1; then
    tail -20 "$LOG"
    echo "FAIL $TEST: run"
    FAILED=1
    continue
  fi
  grep -v '^- ' "$LOG"
  if grep -q '^PASS$' "$LOG"; then
    echo "PASS $TEST"
  else
    echo "FAIL $TEST"
    FAILED=1
  fi
done
exit $FAILED
