#!/bin/bash
# ============================================================================
# signoff_all.sh  Both levels to GDS, sign-off and the project's checks
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/signoff_all
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
status=0

# --from STEP resumes a run that stopped: earlier steps are listed as
# skipped, and their logs from the earlier run stay in place
from=""
if [ $# -ge 2 ] && [ "$1" = "--from" ]; then
  from=$2
elif [ $# -ne 0 ]; then
  echo "usage: $0 [--from STEP]" >&2
  exit 2
fi
steps="tile-gds tile-signoff top-gds top-signoff flat skew vt-share floorplan scan-sim xcheck"
if [ -n "$from" ] && ! [[ " $steps " == *" $from "* ]]; then
  echo "signoff_all: no step $from (steps: $steps)" >&2
  exit 2
fi
if [ -z "$from" ]; then
  : > "$summary"
else
  echo "resumed from $from at commit $(git rev-parse --short HEAD)" >> "$summary"
fi
skipping=${from:+1}

# Each step runs even when an earlier check failed, so that every result is
# written. A step whose build fails leaves the later steps of its level to
# fail in turn on missing files.
step() {
  local name=$1
  shift
  if [ "$name" = "$from" ]; then
    skipping=""
  fi
  if [ -n "$skipping" ]; then
    printf "%-24s %-5s\n" "$name" "SKIP" | tee -a "$summary"
    return
  fi
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  printf "%-24s %-5s %6d s\n" "$name" "$result" $((SECONDS - start)) | tee -a "$summary"
}

verdict() {
  local report=$1
  grep -h -o "SIGNOFF [A-Z]*" "$report" | tail -n 1
}

# ============================================================================
# Tile
# ============================================================================

step tile-gds        make --no-print-directory tile-final tile-abstract
step tile-signoff    make --no-print-directory signoff-tile

# ============================================================================
# Top
# ============================================================================

step top-gds         make --no-print-directory top-final
step top-signoff     make --no-print-directory signoff-top

# ============================================================================
# Project checks
# ============================================================================

step flat            make --no-print-directory flat
step skew            make --no-print-directory skew
step vt-share        make --no-print-directory vt-share
step floorplan       make --no-print-directory floorplan-check-routed
step scan-sim        make --no-print-directory scan-sim
step xcheck          make --no-print-directory xcheck

echo "tile: $(verdict "$log_dir/tile-signoff.log")" | tee -a "$summary"
echo "top:  $(verdict "$log_dir/top-signoff.log")" | tee -a "$summary"
exit $status
