#!/bin/bash
# Place and route, pack or time the whole design
#   flow/pnr.sh JSON OUTDIR SEED [speed] [--pack-only]
set -uo pipefail
json=$1
out=$2
seed=${3:-1}
speed=${4:-8}
mode=${5:-}
mkdir -p "$out"

args=(--85k --package CABGA381 --speed "$speed" --json "$json" --lpf constraints/ivus.lpf
      --seed "$seed" --placer static --report "$out/report.json" --log "$out/nextpnr.log")

if [ "$mode" = "--pack-only" ]; then
  echo "pack: $json"
  nextpnr-ecp5 "${args[@]}" --pack-only -q
  exit $?
fi

# Stop a seed whose placer has not converged after 90 minutes. A normal run takes
# 35 to 60 minutes, and some seeds never leave the static placer's spreading loop.
echo "pnr: $json seed $seed grade $speed into $out"
start=$(date +%s)
rm -f "$out/netlist_before.json"
HOLD_FIX_LOG="$out/hold_fix.log" HOLD_FIX_NETLIST="$out/netlist_before.json" timeout 5400 nextpnr-ecp5 "${args[@]}" \
  --pre-place flow/floorplan.py --post-route flow/hold_fix.py \
  --textcfg "$out/ivus_top.config" --write "$out/placed.json" --sdf "$out/ivus_top.sdf" -q 2>&1 | tee "$out/nextpnr.out"
status=${PIPESTATUS[0]}
grep "^floorplan:" "$out/nextpnr.out" > "$out/floorplan.log"
if [ $status -eq 124 ]; then
  echo "pnr: seed $seed stopped after 5400 s" | tee -a "$out/nextpnr.log"
fi
echo "$status" > "$out/exit_code"
echo $(( $(date +%s) - start )) > "$out/seconds"
echo "pnr: nextpnr exit code $status after $(cat "$out/seconds") s"

# Check hold on the routed delays, after the detours of flow/hold_fix.py
if [ -f "$out/ivus_top.sdf" ]; then
  python3 flow/hold_check.py "$out/ivus_top.sdf" --placement "$out/placed.json" --paths 3 > "$out/hold.log"
  echo $? > "$out/hold_exit"
  grep -E "direct arcs|not rerouted" "$out/hold_fix.log"
  grep -E "^hold: (clock source|  |[A-Za-z_$].* ns$|below margin)|PASS|FAIL" "$out/hold.log" | head -20

  # Compare the connectivity that nextpnr writes after the repair with the snapshot
  # that the repair takes before its first change
  python3 flow/netlist_compare.py "$out/netlist_before.json" "$out/placed.json" > "$out/netlist.log"
  echo $? > "$out/netlist_exit"
  grep -E "^netlist: (PASS|FAIL|ERROR)" "$out/netlist.log"

  # Check setup on the same delays, because nextpnr reports its Fmax before the detours
  python3 flow/setup_check.py "$out/ivus_top.sdf" --placement "$out/placed.json" --lpf constraints/ivus.lpf \
    --paths 3 > "$out/setup.log"
  echo $? > "$out/setup_exit"
  grep -E "^setup: (clock  |.* MHz  (PASS|FAIL)$|(PASS|FAIL|ERROR) )" "$out/setup.log"
fi

# Pack the bitstream and draw the placement when routing finished
if [ -f "$out/ivus_top.config" ]; then
  ecppack --compress "$out/ivus_top.config" "$out/ivus_top.bit" && echo "pnr: bitstream packed"
fi
if [ -f "$out/placed.json" ]; then
  python3 flow/placement_png.py "$out/placed.json" "$out/placement.png"
  python3 flow/floorplan_report.py "$out/placed.json" > "$out/floorplan.txt"
  echo $? > "$out/floorplan_exit"
  grep -E "^(multipliers|FAIL|PASS)" "$out/floorplan.txt"
fi
exit $status
