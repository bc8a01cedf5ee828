#!/bin/bash
# Out-of-context timing of the compression units and the processing chain
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/ooc-compress}
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources="rtl/gen/ivus_const_pkg.sv rtl/pkg/ivus_pkg.sv rtl/common/dp_ram.sv"
sources="$sources rtl/compress/adder_tree.sv rtl/compress/stream_fifo.sv rtl/compress/credit_queue.sv"
sources="$sources rtl/compress/mult_dsp.sv rtl/common/stream_slice.sv"
track="rtl/eth/eth_pkg.sv rtl/track/env_cordic.sv rtl/track/low_line_buffer.sv rtl/track/cubic_interp.sv"
track="$track rtl/track/tracker.sv rtl/track/compounder.sv"
status=0

for run in ${RUNS:-hc_array lc_array hfe lfe proc_chain}; do
  top=${run%_fabric}
  options=""
  files="$cells $sources rtl/compress/$top.sv"
  if [ "$run" = hc_array_fabric ]; then
    options="-G DSP_REGS=0 -G PRIMITIVE=0 -G MULT_IN_REGS=2 -G MULT_OUT_REGS=3"
  fi

  # Hold the multipliers of each unit, and every region of the chain, as in the
  # whole design. The fabric array has no multiplier cell to hold.
  floorplan=(--pre-place flow/floorplan.py)
  if [ "$run" = hc_array_fabric ]; then
    floorplan=()
  fi
  if [ "$run" = proc_chain ]; then
    files="$cells $sources rtl/compress/hfe.sv rtl/compress/hc_array.sv rtl/compress/lfe.sv"
    files="$files rtl/compress/lc_array.sv $track rtl/top/proc_chain.sv"
  fi

  echo "ooc: synthesising $run"
  yosys -q -l "$out/$run.synth.log" -p "read_slang $files --top $top $options; synth_ecp5 -nowidelut -top $top -json $out/$run.json" || { status=1; continue; }
  grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$" "$out/$run.synth.log" | tail -6

  echo "ooc: placing and routing $run at 133 MHz, seed ${SEED:-1}, grade ${SPEED:-8}"
  # Stop a placer that has not converged, as the link units do
  FLOORPLAN_TOP=$top timeout "${OOC_LIMIT:-1800}" nextpnr-ecp5 "${floorplan[@]}" --85k --package CABGA381 \
    --speed "${SPEED:-8}" --out-of-context --json "$out/$run.json" \
    --freq 133 --placer static --seed "${SEED:-1}" --log "$out/$run.pnr.log" --report "$out/$run.report.json" \
    > "$out/$run.pnr.out" 2>&1
  result=$?
  if [ $result -eq 124 ]; then
    echo "ooc: nextpnr stopped after ${OOC_LIMIT:-1800} s for $run, no routed result"
    status=1
  elif [ $result -ne 0 ]; then
    echo "ooc: nextpnr failed for $run"
    status=1
  fi
  grep "^floorplan:" "$out/$run.pnr.out"
  grep -E "Max frequency for clock|TRELLIS_FF:|TRELLIS_COMB:|TRELLIS_RAMW:|DP16KD:|MULT18X18D:" "$out/$run.pnr.log" | head -8
done
exit $status
