#!/usr/bin/env bash
# Place and route of the full image with one seed
set -euo pipefail

flow_dir=$1
seed=$2
run_dir=$flow_dir/seed-$seed

# The floorplan regions are given unless the third argument is "none", because the static placer does not
# legalise them once the image fills more than about three quarters of the device
floorplan=(--pre-place flow/floorplan.py)
if [ "${3:-floorplan}" = none ]; then
  floorplan=()
fi
mkdir -p "$run_dir"

echo "pnr: seed $seed started $(date -u +%H:%M:%S), log in $run_dir/nextpnr.log"
status=0
RUN_DIR="$run_dir" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --lpf constraints/readout.lpf \
  --json "$flow_dir/readout_top.json" \
  "${floorplan[@]}" \
  --post-route flow/post_route.py \
  --placer static --seed "$seed" \
  --report "$run_dir/report.json" \
  --detailed-timing-report \
  --placed-svg "$run_dir/placed.svg" \
  --textcfg "$run_dir/readout_top.config" \
  --log "$run_dir/nextpnr.log" > "$run_dir/nextpnr.out" 2>&1 || status=$?

grep "^floorplan:" "$run_dir/nextpnr.out" || echo "pnr: seed $seed ran without floorplan regions"

echo "pnr: seed $seed ended $(date -u +%H:%M:%S) with status $status"
exit $status
