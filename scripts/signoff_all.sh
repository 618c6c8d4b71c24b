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

# --from STEP resumes a run that stopped, and --to STEP stops after a step.
# Steps outside the range are listed as skipped, and their logs from an
# earlier run stay in place.
steps="tile-gds tile-signoff top-gds top-signoff flat skew vt-share floorplan scan-sim xcheck"
steps="$steps eco-gds eco-signoff eco-flat eco-skew eco-vt-share eco-floorplan eco-scan-sim eco-xcheck"
steps="$steps eco-release"
from=""
to=""
while [ $# -ge 2 ]; do
  case $1 in
    --from) from=$2 ;;
    --to)   to=$2 ;;
    *)      break ;;
  esac
  shift 2
done
if [ $# -ne 0 ]; then
  echo "usage: $0 [--from STEP] [--to STEP]" >&2
  exit 2
fi
for name in $from $to; do
  if ! [[ " $steps " == *" $name "* ]]; then
    echo "signoff_all: no step $name (steps: $steps)" >&2
    exit 2
  fi
done
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -z "$from" ] || [ "$from" = tile-gds ]; then
  echo "run at commit $commit" > "$summary"
else
  echo "resumed from $from at commit $commit" >> "$summary"
fi
skipping=${from:+1}
stopped=""

# Each step runs even when an earlier check failed, so that every result is
# written. A step whose build fails leaves the later steps of its level to
# fail in turn on missing files.
step() {
  local name=$1
  shift
  if [ "$name" = "$from" ]; then
    skipping=""
  fi
  if [ -n "$skipping" ] || [ -n "$stopped" ]; then
    printf "%-24s %-5s\n" "$name" "SKIP" | tee -a "$summary"
    return
  fi
  if [ "$name" = "$to" ]; then
    stopped=1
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

# ============================================================================
# Top
# ============================================================================

# The tile's sign-off (four threads) runs beside the top's build (eight),
# which needs only the tile's views and GDS. The top's sign-off reads the
# tile's run, so it waits for both. A range that starts or stops between
# the two runs them one after the other.
# The bump list from the floorplan is compared with the committed one.
if [ -z "$skipping" ] && [ -z "$stopped" ] && [ "$to" != tile-signoff ]; then
  ( step tile-signoff make --no-print-directory signoff-tile; exit $status ) &
  tile_signoff=$!
  step top-gds       make --no-print-directory top-final build/trg_top/bumps.toml
  wait $tile_signoff || status=1
else
  step tile-signoff  make --no-print-directory signoff-tile
  step top-gds       make --no-print-directory top-final build/trg_top/bumps.toml
fi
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

# ============================================================================
# Release 1.1, the ECO on the routed top
# ============================================================================

step eco-gds         make --no-print-directory eco-final
step eco-signoff     make --no-print-directory signoff-eco
step eco-flat        make --no-print-directory eco-flat
step eco-skew        make --no-print-directory eco-skew
step eco-vt-share    make --no-print-directory eco-vt-share
step eco-floorplan   make --no-print-directory eco-floorplan
step eco-scan-sim    make --no-print-directory eco-scan-sim
step eco-xcheck      make --no-print-directory eco-xcheck

# The release run of 1.1, with the release bars, on the same database
step eco-release     make --no-print-directory release-eco

echo "tile: $(verdict "$log_dir/tile-signoff.log")" | tee -a "$summary"
echo "top:  $(verdict "$log_dir/top-signoff.log")" | tee -a "$summary"
echo "eco:  $(verdict "$log_dir/eco-signoff.log")" | tee -a "$summary"
echo "eco release: $(verdict "$log_dir/eco-release.log")" | tee -a "$summary"
exit $status
