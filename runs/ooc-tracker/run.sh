#!/bin/bash
# Out-of-context timing of the tracker, the envelope CORDIC and the compounder
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/ooc-tracker}
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
files="$cells rtl/gen/ivus_const_pkg.sv rtl/pkg/ivus_pkg.sv rtl/eth/eth_pkg.sv rtl/common/dp_ram.sv \
       rtl/compress/mult_dsp.sv rtl/track/env_cordic.sv rtl/track/low_line_buffer.sv rtl/track/cubic_interp.sv \
       rtl/track/tracker.sv rtl/track/compounder.sv"

for top in ${TOPS:-tracker env_cordic compounder}; do
  echo "ooc: synthesising $top"
  yosys -q -l "$out/$top.synth.log" -p "read_slang $files --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/$top.stat.txt stat"
  grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|TRELLIS_DPR16X4)$" "$out/$top.stat.txt"
  echo "ooc: placing and routing $top at 133 MHz on grade ${SPEED:-8}, seed ${SEED:-1}"

  # Hold the multipliers of the tracker and the compounder in their regions of the whole design
  floorplan=()
  if [ "$top" = tracker ] || [ "$top" = compounder ]; then
    floorplan=(--pre-place flow/floorplan.py)
  fi
  FLOORPLAN_TOP=$top nextpnr-ecp5 "${floorplan[@]}" --85k --package CABGA381 --speed "${SPEED:-8}" --out-of-context --json "$out/$top.json" \
    --freq 133 --placer static --seed "${SEED:-1}" --log "$out/$top.pnr.log" --report "$out/$top.report.json" \
    > "$out/$top.pnr.out" 2>&1 || echo "ooc: nextpnr failed for $top"
  grep "^floorplan:" "$out/$top.pnr.out" || true
  grep -E "Max frequency for clock" "$out/$top.pnr.log"
done
