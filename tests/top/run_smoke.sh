#!/usr/bin/env bash
# ============================================================================
# run_smoke.sh
# Build and run the top smoke test with Verilator
# ============================================================================
# Usage: tests/top/run_smoke.sh [model]   (model: behavioural lane instead of rtl/lane)

set -euo pipefail
cd "$(dirname "$0")/../.."

lanes=(rtl/lane/*.sv)
name=smoke
if [[ "${1:-}" == "model" ]]; then
  lanes=(tests/top/lane_model.sv)
  name=smoke_model
fi

out=build/top_rtl/$name
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SHORTREAL \
  --top-module top_smoke_tb --Mdir "$out" \
  rtl/pkg/spmv_pkg.sv rtl/lib/*.sv macros/*.v rtl/fp/*.sv "${lanes[@]}" rtl/top/*.sv \
  tests/models/ICGx1_ASAP7_75t_R.sv tests/top/top_smoke_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/Vtop_smoke_tb" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
