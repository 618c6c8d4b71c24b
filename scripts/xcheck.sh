#!/bin/bash
# ============================================================================
# xcheck.sh  Four-state Icarus check of the top after reset
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
design=${XCHECK_DESIGN:-design.json}
bench=${XCHECK_BENCH:-tb}
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

iverilog -g2012 -o "$out/xcheck.vvp" -s trg_xcheck_tb \
  $files $bench/fakeram7_256x32_plain.sv $bench/trg_xcheck_tb.sv \
  -l "$cells" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1 || true
grep -E "^XCHECK" "$out/run.log" | tail -n 5
if grep -q "XCHECK FAIL" "$out/run.log" || ! grep -q "^XCHECK PASS" "$out/run.log"; then
  exit 1
fi
