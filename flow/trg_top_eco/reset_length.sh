#!/bin/bash
# ============================================================================
# reset_length.sh  Reset test at a short and at the shortest rst_n
# ============================================================================

# The patched bench is built once and its reset test runs twice. With
# +reset_cycles=2 it must fail on cfg_req_ready after the release, and with
# the default six cycles it must pass. Run from the repository's root.

set -uo pipefail

src=${1:-build/trg_top_eco/src}
out=${RESET_LENGTH_OUT:-build/trg_top_eco/reset_length}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
expected='^BENCH FAIL reset: [0-9]+ edges after a release of rst_n held low for 2 edges: cfg_req_ready 1'

fail() {
  echo "FAIL  reset length: $1"
  exit 1
}

[ -f designs/trg_top_eco.json ] || fail "designs/trg_top_eco.json not found, run from the repository's root"
[ -f "$src/tb/trg_top_tb.sv" ] || fail "no patched bench in $src (make eco-src)"
[ -f "$cells" ] || fail "cell models not found: $cells"

# The design file names the copy that make eco-src writes
sources=$(python3 - "$src" <<'PY'
import json, sys
copy = sys.argv[1]
d = json.load(open('designs/trg_top_eco.json'))
files = d['files'] + d['bench']['files']
if not all(f.startswith('build/trg_top_eco/src/') for f in files):
    sys.exit('a design file lies outside build/trg_top_eco/src')
print(' '.join(copy + f[len('build/trg_top_eco/src'):] for f in files))
PY
) || fail "cannot read designs/trg_top_eco.json"
for file in $sources; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$out"
mkdir -p "$out"

# build
timeout 900 verilator --binary -j 4 --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module trg_top_tb --Mdir "$out/obj" -o bench \
  -v "$cells" $sources > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  grep -m 10 '^%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  fail "build failed, see $out/build.log"
fi

# Sign-off's seed, so that the phases of rst_n repeat those of its reset run
run() {
  timeout 300 "$out/obj/bench" +verilator+seed+1 +period_ns=1 +test=reset "$@"
}

# two cycles
run +reset_cycles=2 > "$out/short.log" 2>&1
status=$?
grep -E '^(bench|BENCH)' "$out/short.log" | head -n 8
[ $status -eq 0 ] || fail "two cycles: exit status $status, see $out/short.log"
grep -q '^BENCH PASS' "$out/short.log" && fail "two cycles: the reset test passed"
grep -Eq "$expected" "$out/short.log" ||
  fail "two cycles: no failure on cfg_req_ready after the release, see $out/short.log"

# six cycles
run > "$out/minimum.log" 2>&1
status=$?
grep -E '^(bench|BENCH)' "$out/minimum.log"
[ $status -eq 0 ] || fail "six cycles: exit status $status, see $out/minimum.log"
if grep -q 'BENCH FAIL\|^%Error' "$out/minimum.log" ||
   [ "$(grep -v '^- ' "$out/minimum.log" | tail -n 1)" != "BENCH PASS" ]; then
  fail "six cycles: no pass line, see $out/minimum.log"
fi
echo "PASS  reset length: two cycles fail after the release, six cycles pass"
