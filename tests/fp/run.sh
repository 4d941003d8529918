#!/usr/bin/env bash
# ============================================================================
# run.sh
# Generate vectors, build and run the FP32 bench
# ============================================================================
set -euo pipefail

ROOT="$(cd "$(dirname "$0")/../.." && pwd)"
BUILD="${FP_BUILD:-$ROOT/build/fp}"
COUNT="${FP_COUNT:-100000}"
SEED="${FP_SEED:-1}"
VECTORS="${FP_VECTORS:-$BUILD/vectors.hex}"
mkdir -p "$BUILD"

# Vectors
if [ -z "${FP_VECTORS:-}" ]; then
  python3 "$ROOT/tests/fp/gen_vectors.py" "$VECTORS" --count "$COUNT" --seed "$SEED" > /dev/null
fi
LINES=$(wc -l < "$VECTORS")

# Build
verilator --binary --timing -j 4 -Wall -Wno-UNUSEDPARAM \
  --top-module fp32_tb -Mdir "$BUILD/obj" -o fp32_tb \
  "$ROOT/rtl/pkg/spmv_pkg.sv" "$ROOT"/rtl/fp/*.sv "$ROOT/tests/fp/fp32_tb.sv" > "$BUILD/build.log" 2>&1 \
  || { cat "$BUILD/build.log"; echo "FAIL: build"; exit 1; }

# Run
LOG="$BUILD/run.log"
if ! timeout 120 "$BUILD/obj/fp32_tb" +vectors="$VECTORS" +count="$LINES" > "$LOG" 2>&1; then
  cat "$LOG"
  echo "FAIL: bench"
  exit 1
fi
cat "$LOG"
grep -q '^PASS$' "$LOG" || { echo "FAIL: no pass line"; exit 1; }
