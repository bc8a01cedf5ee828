#!/bin/bash
# Receive alignment testbench on faulty copies of the RTL
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${ETH_OUT:-build/unit-eth}/align-variants
mkdir -p "$out"
passed=0
failed=0

# Name variants to run only those
only=" $* "

# Build a copy of both files with one edit, run grade 8 and require the named check to fail
variant() {
  local name=$1 file=$2 pattern=$3 replacement=$4 expected=$5
  shift 5
  [ "$only" = "  " ] || [[ "$only" == *" $name "* ]] || return 0
  local copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/eth/rgmii_rx_io.sv rtl/eth/rgmii_rx_align.sv "$copy/"
  sed -i "s/$pattern/$replacement/" "$copy/$file"
  echo "align-variants: $name"
  if [ "$(diff "rtl/eth/$file" "$copy/$file" | grep -c '^>')" -ne 1 ]; then
    echo "align-variants: $name FAILED, the edit did not change exactly one line of $file"
    failed=$((failed + 1))
    return
  fi
  if ! verilator --binary --timing -O1 -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module tb_rx_align -Mdir "$copy/obj" -o tb_rx_align sim/prims/IDDRX1F.sv sim/prims/DELAYF.sv \
       rtl/eth/eth_pkg.sv "$copy/rgmii_rx_io.sv" "$copy/rgmii_rx_align.sv" tb/align_pkg.sv tb/unit/eth/tb_rx_align.sv \
       > "$copy/build.log" 2>&1; then
    echo "align-variants: $name FAILED, the copy did not build"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$copy/obj/tb_rx_align" +speed_grade=8 "$@" > "$copy/run.log" 2>&1
  grep -h "^rx_align: check\|passed, [0-9]* failed" "$copy/run.log"
  local caught=1 check
  IFS=, read -ra checks <<< "$expected"
  for check in "${checks[@]}"; do
    grep -q "^rx_align: check '$check' failed" "$copy/run.log" || caught=0
  done
  if grep -q "^[0-9]* passed, [1-9][0-9]* failed$" "$copy/run.log" && [ "$caught" = 1 ]; then
    echo "align-variants: $name failed '$expected' as required"
    passed=$((passed + 1))
  else
    echo "align-variants: $name FAILED, '$expected' did not fail"
    failed=$((failed + 1))
  fi
}

variant run_start rgmii_rx_align.sv "setting  <= best_start + best_half;" "setting  <= best_start;" \
  "lower middle"
variant no_cross_cycle rgmii_rx_io.sv "end else if (cross_cycle) begin" "end else if (1'b0) begin" \
  "one run,map of the budget"
variant rescan_after_seven rgmii_rx_align.sv "bad_count == 3'(BAD_FRAMES - 1)" "bad_count == 3'(BAD_FRAMES - 2)" \
  "seven bad frames keep"
variant eight_byte_preamble rgmii_rx_align.sv "preamble_count == 3'd6" "preamble_count == 3'd7" \
  "eight bad frames rescan"
variant reset_reloads_delay rgmii_rx_io.sv ".LOADN(delay_loadn)," ".LOADN(delay_loadn \&\& !rst)," \
  "eth_rx reset keeps"
variant no_rescan_without_good rgmii_rx_align.sv "^            state <= START;$" \
  "            training <= 1'b0; state <= APPLY;" "no good setting rescans"
variant aligned_while_moving rgmii_rx_align.sv "training <= 1'b0;" "training <= 1'b0; aligned <= 1'b1;" \
  "no violation"
variant cross_cycle_from_tap_0 rgmii_rx_align.sv "taps_left   <= 7'd7;" "taps_left   <= '0;" "tap of setting"
variant seven_taps_per_step rgmii_rx_align.sv "TAPS_PER_STEP = 8;" "TAPS_PER_STEP = 7;" "tap of setting"
variant short_move_pulse rgmii_rx_align.sv "pulse_phase == 2'd1 || pulse_phase == 2'd2;" "pulse_phase == 2'd1;" \
  "move protocol"
variant skip_setting_15 rgmii_rx_align.sv "end else if (setting == 5'd15) begin" \
  "end else if (setting == 5'd14) begin" "settings in order"
variant run_length_short rgmii_rx_align.sv "run_length <= best_length;" "run_length <= best_length - 6'd1;" \
  "RX_ALIGN fields"
variant no_scan rgmii_rx_align.sv "if (taps_left == '0) state <= SETTLE;" "if (taps_left == '0) state <= LOAD;" \
  "aligns"

# A bad expected frame must fail the comparison on the RTL as it is
if [ "$only" != "  " ] && [[ "$only" != *" corrupt_expected "* ]]; then
  :
elif [ -x build/unit-eth/obj_rx_align/tb_rx_align ]; then
  echo "align-variants: corrupt_expected"
  build/unit-eth/obj_rx_align/tb_rx_align +speed_grade=8 +sweep_only +corrupt_expected \
    > "$out/corrupt_expected.log" 2>&1
  grep -h "^rx_align: check\|passed, [0-9]* failed" "$out/corrupt_expected.log"
  if grep -q "^rx_align: check 'bit for bit' failed" "$out/corrupt_expected.log"; then
    echo "align-variants: corrupt_expected failed 'bit for bit' as required"
    passed=$((passed + 1))
  else
    echo "align-variants: corrupt_expected FAILED, 'bit for bit' did not fail"
    failed=$((failed + 1))
  fi
else
  echo "align-variants: corrupt_expected FAILED, run tb/unit/eth/run.sh first"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
