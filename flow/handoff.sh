#!/bin/bash
# Hand-off tables of doc/generated from the place-and-route runs of both grades
#   flow/handoff.sh BUILD SEED_8 SEED_7 COMMIT [OUT]
# A seed whose routing was stopped (exit code 124 of flow/pnr.sh) is placed again
# with flow/place.sh, side by side, so that its multipliers are in the table.
set -uo pipefail
build=$1
seed8=$2
seed7=$3
commit=$4
out=${5:-doc/generated}

others=()
placed=()
for grade in 8 7; do
  committed=$seed8
  [ "$grade" = 7 ] && committed=$seed7
  for seed in 1 2 3 4; do
    run="$build/pnr-g$grade-s$seed"
    if [ ! -f "$run/exit_code" ]; then
      echo "handoff: FAIL $run has no exit code; run make pnr-both first"
      exit 1
    fi
    [ "$seed" = "$committed" ] || others+=("$run")
    if [ "$(cat "$run/exit_code")" = 124 ]; then
      placed+=("$run-place")
      python3 flow/stage.py --stamp "$run-place/stamp" \
        --inputs "$build/synth/ivus_top.json" constraints/ivus.lpf flow/place.sh flow/floorplan.py \
          flow/floorplan_report.py \
        --outputs "$run-place/placed.json" "$run-place/floorplan.txt" \
        --run "bash flow/place.sh $build/synth/ivus_top.json $run-place $seed $grade" &
    fi
  done
done
wait
python3 flow/handoff_tables.py --commit "$commit" --grade8 "$build/pnr-g8-s$seed8" \
  --grade7 "$build/pnr-g7-s$seed7" --other "${others[@]}" --placed "${placed[@]}" --out "$out"
