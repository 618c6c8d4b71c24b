#!/bin/bash
# ============================================================================
# ci_checks.sh  Checks run at every landing
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
status=0

# ============================================================================
# RTL bench from a random start
# ============================================================================

design_key() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}

# Signoff's bench starts every register at zero. Here the same bench is
# built from design.json and each of its runs is repeated with every
# register, latch and memory started from random values under a fixed seed.
# The ICG takes its model from the kit, as in the four-state check. A run
# passes only with exit status 0, a BENCH PASS line and no BENCH FAIL or
# %Error line.
random_start() {
  local work=$1
  local seed=5
  local cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  local top sources period plusargs name log
  local runs=()
  local failed=0

  if [ ! -f "$cells" ]; then
    echo "cell models not found: $cells"
    return 1
  fi
  rm -rf "$work"
  mkdir -p "$work"

  top=$(design_key "d['bench']['top']") || return 1
  sources=$(design_key "' '.join(d['files'] + d['bench']['files'])") || return 1
  period=$(design_key "d['clocks'][0]['period_ns']") || return 1
  mapfile -t runs < <(design_key "'\\n'.join(d['bench']['plusargs'])")
  if [ ${#runs[@]} -eq 0 ] || [ -z "${runs[0]}" ]; then
    echo "no bench runs read from design.json"
    return 1
  fi

  # build
  timeout 900 verilator --binary -j 3 --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$work/obj" -o bench \
    -v "$cells" $sources > "$work/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    echo "bench build failed, see $work/build.log"
    grep -m 10 '^%Error' "$work/build.log" || tail -n 20 "$work/build.log"
    return 1
  fi

  # one run per plusargs entry
  for plusargs in "${runs[@]}"; do
    name=${plusargs//+/}
    name=${name// /,}
    log=$work/$name.log
    timeout 120 "$work/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 \
      $plusargs +period_ns=$period > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|^%Error' "$log"; then
      echo "PASS  $name"
    else
      echo "FAIL  $name, see $log"
      grep -m 5 'BENCH FAIL\|^%Error' "$log"
      failed=1
    fi
  done

  return $failed
}

make --no-print-directory model-test || status=1
make --no-print-directory xcheck || status=1

started=$SECONDS
if random_start build/ci/random_start > build/ci/random_start.log 2>&1; then
  echo "PASS  random start, $((SECONDS - started)) s"
else
  echo "FAIL  random start, $((SECONDS - started)) s"
  tail -n 30 build/ci/random_start.log
  status=1
fi

# The testbench with its mutants runs beside the flow, for release 1.0 and
# for the patched sources of release 1.1. The top's synthesis
# reads the tile's early views, so the top follows the tile.
make --no-print-directory bench > build/ci/bench.log 2>&1 &
bench=$!
make --no-print-directory bench-eco eco-xcheck > build/ci/bench_eco.log 2>&1 &
bench_eco=$!
( make --no-print-directory early-tile floorplan-check tile-abstract-early > build/ci/tile.log 2>&1 &&
  make --no-print-directory early-top TOP_TILE_DIR=build/trg_tile/abstract_early > build/ci/top.log 2>&1 ) &
flow=$!

for job in bench:$bench bench-eco:$bench_eco flow:$flow; do
  name=${job%%:*}
  if wait "${job##*:}"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name"
    for log in build/ci/*.log; do
      echo "---- $log"
      tail -n 30 "$log"
    done
    status=1
  fi
done

exit $status
