#!/bin/bash
# Control unit and primitive model tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${CTRL_OUT:-build/unit-ctrl}
mkdir -p "$out"
passed=0
failed=0

# Record one step's result
step() {
  local name=$1
  shift
  echo "ctrl: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ctrl: $name passed"
  else
    failed=$((failed + 1))
    echo "ctrl: $name FAILED"
  fi
}

# Pass only when a log ends with no failed check
clean_log() {
  grep -q "^[0-9]* passed, 0 failed$" "$1"
}

rtl="rtl/gen/ivus_const_pkg.sv rtl/pkg/ivus_pkg.sv rtl/eth/eth_pkg.sv rtl/link/link_pkg.sv
     rtl/common/*.sv rtl/ctrl/*.sv rtl/link/lane_ctrl.sv rtl/link/lane_cdc.sv"
verilator_flags="--binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb/unit/ctrl"

lint() {
  verilator --lint-only -Wall $rtl --top-module ctrl_unit
}

prims_icarus() {
  iverilog -g2012 -o "$out/tb_prims.vvp" tb/unit/ctrl/tb_prims.sv sim/prims/*.sv &&
  vvp -n "$out/tb_prims.vvp" | tee "$out/prims_icarus.log" && clean_log "$out/prims_icarus.log"
}

prims_verilator() {
  verilator $verilator_flags --top-module tb_prims -Mdir "$out/obj_prims" \
    tb/unit/ctrl/tb_prims.sv sim/prims/*.sv > "$out/prims_build.log" 2>&1 &&
  "$out/obj_prims/Vtb_prims" | tee "$out/prims_verilator.log" && clean_log "$out/prims_verilator.log"
}

# Probe 1 ps inside and outside the window on both sides of both edges
iddr_window() {
  local grade=$1
  local log="$out/iddr_window_g$grade.log"
  iverilog -g2012 -o "$out/tb_iddr_window.vvp" sim/prims/IDDRX1F.sv tb/unit/ctrl/tb_iddr_window.sv &&
  vvp -n "$out/tb_iddr_window.vvp" +speed_grade="$grade" +iddr_report_limit=100 > "$log" 2>&1 || return 1
  grep -E "^IDDRX1F window|passed, " "$log"
  local count
  count=$(grep -c "IDDRX1F \(setup\|hold\) violation .*sample random" "$log")
  echo "ctrl: $count violations reported, 38 expected"
  clean_log "$log" && [ "$count" -eq 38 ]
}

# Require a clean run in Verilator, a stop at the first violation once violations are
# fatal, and a refusal of an unknown grade
iddr_stops() {
  verilator $verilator_flags --top-module tb_iddr_window -Mdir "$out/obj_iddr" \
    sim/prims/IDDRX1F.sv tb/unit/ctrl/tb_iddr_window.sv > "$out/iddr_build.log" 2>&1 || return 1
  "$out/obj_iddr/Vtb_iddr_window" +speed_grade=8 > "$out/iddr_count.log" 2>&1 || return 1
  grep -E "^IDDRX1F window: [0-9]+ violations|passed, " "$out/iddr_count.log"
  clean_log "$out/iddr_count.log" || return 1
  if "$out/obj_iddr/Vtb_iddr_window" +speed_grade=8 +iddr_fatal > "$out/iddr_stop.log" 2>&1; then
    echo "ctrl: the Verilator run went on after a fatal violation"
    return 1
  fi
  grep -m 1 "%Error.*IDDRX1F setup violation" "$out/iddr_stop.log" || return 1
  if vvp -n "$out/tb_iddr_window.vvp" +speed_grade=6 > "$out/iddr_grade6.log" 2>&1; then
    echo "ctrl: grade 6 was accepted"
    return 1
  fi
  grep -m 1 "no setup and hold figures" "$out/iddr_grade6.log"
}

command_link() {
  iverilog -g2012 -o "$out/tb_cmd_link.vvp" tb/unit/ctrl/tb_cmd_link.sv rtl/ctrl/cmd_link.sv \
    rtl/ctrl/line_code.sv 2> "$out/cmd_link_build.log" &&
  vvp -n "$out/tb_cmd_link.vvp" +bits="$out/cmd_bits.txt" +expect="$out/cmd_expect.txt" &&
  python3 tb/unit/ctrl/check_commands.py "$out/cmd_bits.txt" "$out/cmd_expect.txt"
}

control_unit() {
  echo "ctrl: building the control unit testbench"
  verilator $verilator_flags --top-module tb_ctrl -Mdir "$out/obj_ctrl" $rtl \
    tb/unit/ctrl/tb_ctrl.sv > "$out/ctrl_build.log" 2>&1 || { tail -20 "$out/ctrl_build.log"; return 1; }
  "$out/obj_ctrl/Vtb_ctrl" +bits="$out/ctrl_bits.txt" +expect="$out/ctrl_expect.txt" |
    tee "$out/ctrl.log" && clean_log "$out/ctrl.log" &&
  python3 tb/unit/ctrl/check_commands.py "$out/ctrl_bits.txt" "$out/ctrl_expect.txt"
}

# Count 100 taps as a whole high-band code in a copy of the registers, as before the
# code grew, and require the refusal of a 100-tap load to fail
short_code_rules() {
  local copy="$out/ctrl_regs_100.sv"
  sed 's/bank_rules #(.CODES(8), .TAPS(HC_TAPS)) u_hcode_rules/bank_rules #(.CODES(8), .TAPS(100)) u_hcode_rules/' \
    rtl/ctrl/ctrl_regs.sv > "$copy"
  if [ "$(diff rtl/ctrl/ctrl_regs.sv "$copy" | grep -c '^>')" -ne 1 ]; then
    echo "ctrl: the high-band bank rules of rtl/ctrl/ctrl_regs.sv were not found"
    return 1
  fi
  local files
  files="$(echo $rtl | tr ' ' '\n' | grep -v '^rtl/ctrl/ctrl_regs.sv$') $copy"
  verilator $verilator_flags --top-module tb_ctrl -Mdir "$out/obj_ctrl_100" $files \
    tb/unit/ctrl/tb_ctrl.sv > "$out/ctrl_100_build.log" 2>&1 || { tail -20 "$out/ctrl_100_build.log"; return 1; }
  "$out/obj_ctrl_100/Vtb_ctrl" +bits="$out/ctrl_100_bits.txt" +expect="$out/ctrl_100_expect.txt" \
    > "$out/ctrl_100.log" 2>&1
  grep -m 3 "FAIL 100-tap load refused" "$out/ctrl_100.log"
  grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/ctrl_100.log"
  grep -q "FAIL 100-tap load refused: commit of bank 1 refused" "$out/ctrl_100.log"
}

# Default copy into both banks of the three memories, and a copy into bank 0 only that
# must fail
defaults_files="rtl/gen/ivus_const_pkg.sv rtl/pkg/ivus_pkg.sv rtl/eth/eth_pkg.sv rtl/common/dp_ram.sv
                rtl/compress/adder_tree.sv rtl/compress/stream_fifo.sv rtl/compress/credit_queue.sv
                rtl/compress/mult_dsp.sv sim/prims/MULT18X18D.sv rtl/compress/hc_array.sv
                rtl/compress/lc_array.sv rtl/track/compounder.sv"

default_copy() {
  echo "ctrl: building the default copy testbench"
  verilator $verilator_flags --top-module tb_defaults -Mdir "$out/obj_defaults" $defaults_files \
    rtl/ctrl/default_loader.sv tb/unit/ctrl/tb_defaults.sv > "$out/defaults_build.log" 2>&1 ||
    { tail -20 "$out/defaults_build.log"; return 1; }
  "$out/obj_defaults/Vtb_defaults" | tee "$out/defaults.log" && clean_log "$out/defaults.log"
}

default_copy_one_bank() {
  local copy="$out/default_loader_one_bank.sv"
  sed 's/assign code_wr_both  = copy;/assign code_wr_both  = 1'"'"'b0;/' rtl/ctrl/default_loader.sv > "$copy"
  if [ "$(diff rtl/ctrl/default_loader.sv "$copy" | grep -c '^>')" -ne 1 ]; then
    echo "ctrl: the both-bank enable of rtl/ctrl/default_loader.sv was not found"
    return 1
  fi
  verilator $verilator_flags --top-module tb_defaults -Mdir "$out/obj_defaults_one_bank" $defaults_files \
    "$copy" tb/unit/ctrl/tb_defaults.sv > "$out/defaults_one_bank_build.log" 2>&1 ||
    { tail -20 "$out/defaults_one_bank_build.log"; return 1; }
  "$out/obj_defaults_one_bank/Vtb_defaults" > "$out/defaults_one_bank.log" 2>&1
  grep -m 2 "FAIL defaults in both banks" "$out/defaults_one_bank.log"
  grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/defaults_one_bank.log"
  grep -q "FAIL defaults in both banks after a 25 us power-on reset" "$out/defaults_one_bank.log"
}

mdio() {
  echo "ctrl: building the PHY management testbench"
  verilator $verilator_flags --top-module tb_mdio -Mdir "$out/obj_mdio" $rtl \
    tb/unit/ctrl/mdio_phy.sv tb/unit/ctrl/tb_mdio.sv > "$out/mdio_build.log" 2>&1 ||
    { tail -20 "$out/mdio_build.log"; return 1; }
  "$out/obj_mdio/Vtb_mdio" | tee "$out/mdio.log" && clean_log "$out/mdio.log"
}

mdio_fault() {
  "$out/obj_mdio/Vtb_mdio" +phy_flip_bit=5 > "$out/mdio_fault.log" 2>&1
  grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/mdio_fault.log"
  grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$" "$out/mdio_fault.log" &&
    grep -q "FAIL .*status data" "$out/mdio_fault.log"
}

step "lint of the control unit" lint
step "primitive models in Icarus" prims_icarus
step "primitive models in Verilator" prims_verilator
step "IDDRX1F window of grade 8" iddr_window 8
step "IDDRX1F window of grade 7" iddr_window 7
step "IDDRX1F violations counted in Verilator, fatal on request, grade 6 refused" iddr_stops
step "command link against the model decoder" command_link
step "control unit" control_unit
step "control unit fails with 100 taps counted as a whole code" short_code_rules
step "default copy after PLL lock and RESET_N" default_copy
step "default copy fails when it writes bank 0 only" default_copy_one_bank
step "PHY management" mdio
step "PHY management fails on a PHY that inverts data bit 5" mdio_fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
