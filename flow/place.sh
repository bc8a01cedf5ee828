#!/bin/bash
# Placement only, for a seed whose routing was stopped
#   flow/place.sh JSON OUTDIR SEED [speed]
# The placement of a seed is repeatable, so this gives the placement that the stopped
# run of flow/pnr.sh routed; flow/handoff_tables.py compares the placer's last
# figures in both logs before it takes the placement.
set -uo pipefail
json=$1
out=$2
seed=${3:-1}
speed=${4:-8}
mkdir -p "$out"

echo "place: $json seed $seed grade $speed into $out"
start=$(date +%s)
rm -f "$out/placed.json" "$out/floorplan.txt"
timeout 5400 nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --json "$json" --lpf constraints/ivus.lpf \
  --seed "$seed" --placer static --log "$out/nextpnr.log" --pre-place flow/floorplan.py --no-route \
  --write "$out/placed.json" -q > "$out/nextpnr.out" 2>&1
status=$?
echo "$status" > "$out/exit_code"
echo $(( $(date +%s) - start )) > "$out/seconds"
echo "place: nextpnr exit code $status after $(cat "$out/seconds") s"
if [ "$status" -eq 0 ] && [ -f "$out/placed.json" ]; then
  python3 flow/floorplan_report.py "$out/placed.json" > "$out/floorplan.txt"
  echo $? > "$out/floorplan_exit"
  grep -E "^(multipliers|FAIL|PASS)" "$out/floorplan.txt"
fi
exit "$status"
