#!/bin/bash
# Out-of-context timing of the link receiver units
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/ooc-link}
seed=${SEED:-1}
mkdir -p "$out"
failed=0

for top in ${TOPS:-lane_rx link_window link_rx rec_match}; do
  echo "ooc: synthesising $top"
  yosys -q -l "$out/$top.synth.log" -p "read_slang rtl/pkg/ivus_pkg.sv rtl/common/*.sv rtl/link/*.sv --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json"
  # The static placer keeps spreading link_rx with a rising penalty and does not
  # leave on seed 1 of either grade (runs/ooc-link), so link_rx takes the analytic
  # placer that nextpnr uses by default. Stop a seed after 30 minutes.
  placer=static
  if [ "$top" = link_rx ]; then placer=heap; fi
  echo "ooc: placing and routing $top at 133 MHz, grade ${SPEED:-8}, seed $seed, $placer placer"
  status=0
  timeout "${OOC_LIMIT:-1800}" nextpnr-ecp5 --85k --package CABGA381 --speed "${SPEED:-8}" --out-of-context --json "$out/$top.json" \
    --freq 133 --placer "$placer" --seed "$seed" --log "$out/$top.pnr.log" --report "$out/$top.report.json" \
    > /dev/null 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "ooc: nextpnr stopped after ${OOC_LIMIT:-1800} s for $top, no routed result"
    failed=1
    continue
  fi
  if [ "$status" -ne 0 ]; then
    echo "ooc: nextpnr failed for $top"
    failed=1
  fi
  grep -E "Total LUT4s|^Info:[[:space:]]+(TRELLIS_FF|DP16KD|TRELLIS_RAMW):" "$out/$top.pnr.log" | tail -4

  # Print the routed figures, which follow the placer's estimate in the log
  awk '/Max frequency for clock/ { if (NR != last + 1) block = ""; block = block $0 "\n"; last = NR }
       END { printf "%s", block }' "$out/$top.pnr.log"
done
exit $failed
