#!/bin/bash
# ============================================================================
# position_load_mutant.sh  The loaded-start bench against sign-off's survivor
# ============================================================================

# Sign-off's mutants check runs the benches of designs/trg_top_eco.json,
# whose count never leaves bits 47:32 at zero, and its survivor 3 holds the
# read enable of the high half's copy at 1 outside the response state
# ('engine == WAIT && wait_done' stuck at 1). The loaded-start bench reads
# the low word, lets the count carry into bit 32 and reads the high word.
# This script puts that mutant into a copy of the patched RTL and passes
# only if the loaded-start bench then fails on the high word's read.

set -uo pipefail

src=${1:-build/trg_top_eco/src}
out=${MUTANT_OUT:-build/trg_top_eco/position_load_mutant}
line='assign position_read = engine == WAIT && wait_done && status_ok && position_low_hit;'

fail() {
  echo "FAIL  position load mutant: $1"
  exit 1
}

[ -f "$src/rtl/trg_cfg.sv" ] || fail "no patched RTL in $src (make eco-src)"
[ "$(grep -cF "$line" "$src/rtl/trg_cfg.sv")" = 1 ] || fail "the mutated line is not in $src/rtl/trg_cfg.sv once"

rm -rf "$out"
mkdir -p "$out"
cp -r "$src" "$out/src"
sed -i "s/engine == WAIT \&\& wait_done \&\& status_ok \&\& position_low_hit/1'b1 \&\& status_ok \&\& position_low_hit/" \
  "$out/src/rtl/trg_cfg.sv"
grep -qF "assign position_read = 1'b1 && status_ok && position_low_hit;" "$out/src/rtl/trg_cfg.sv" ||
  fail "the mutant was not applied"

# The design file names the copy that make eco-src writes
python3 - "$out/src" "$out/design.json" <<'PY' || fail "cannot write the mutant's design file"
import json, sys
copy, target = sys.argv[1:]
d = json.load(open('designs/trg_top_eco.json'))
swap = lambda path: path.replace('build/trg_top_eco/src/', copy + '/')
d['files'] = [swap(f) for f in d['files']]
d['bench']['files'] = [swap(f) for f in d['bench']['files']]
if not all(f.startswith(copy) for f in d['files']):
    sys.exit('a design file lies outside build/trg_top_eco/src')
json.dump(d, open(target, 'w'))
PY

POSITION_LOAD_OUT=$out/bench bash "$out/src/tb/position_load.sh" "$out/design.json" > "$out/bench.log" 2>&1
status=$?
[ $status -ne 0 ] || { cat "$out/bench.log"; fail "the loaded-start bench passed with the mutant"; }
grep -q 'BENCH FAIL position_load: read of 0005 gave 00000001, expected 00000000' "$out/bench/run.log" ||
  { cat "$out/bench.log"; fail "the bench failed, but not on the high word's read (see $out/bench/run.log)"; }
echo "PASS  position load mutant: the loaded-start bench fails with survivor 3"
