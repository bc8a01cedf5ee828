#!/bin/bash
# Out-of-context timing of the Ethernet logic
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/ooc-eth}
seed=${2:-1}
speed=${3:-8}
mkdir -p "$out"
sources="flow/dp16kd.v rtl/common/*.sv rtl/eth/eth_pkg.sv rtl/eth/line_ring.sv"
sources="$sources rtl/eth/eth_tx_mac.sv rtl/eth/line_streamer.sv rtl/eth/reply_buffer.sv"
sources="$sources rtl/eth/request_ring.sv rtl/eth/eth_rx_mac.sv rtl/eth/eth_settings_sync.sv"
sources="$sources rtl/eth/time_sync.sv rtl/eth/rgmii_rx_align.sv rtl/eth/eth_core.sv"

# Take the block RAM setting of the image unless one is given
image_setting=$(grep -c "RAM_OUTPUT_REGISTER(1'b1)" rtl/eth/eth_top.sv || true)
output_register=${4:-$image_setting}

echo "ooc-eth: synthesis, RAM_OUTPUT_REGISTER=$output_register"
yosys -q -l "$out/yosys.log" -p "
  read_slang $sources --top eth_core -G RAM_OUTPUT_REGISTER=$output_register
  synth_ecp5 -nowidelut -top eth_core -json $out/eth_core.json
  tee -q -o $out/stat.txt stat
"

echo "ooc-eth: place and route, seed $seed, grade $speed"
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
  --json "$out/eth_core.json" --pre-pack runs/ooc-eth/clocks.py \
  --placer static --seed "$seed" --log "$out/nextpnr-s$seed.log" --sdf "$out/eth_core-s$seed.sdf" \
  > /dev/null 2>&1 || true

grep -E "Max frequency for clock|ERROR" "$out/nextpnr-s$seed.log" | tail -8
