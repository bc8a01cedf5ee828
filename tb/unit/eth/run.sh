#!/bin/bash
# Ethernet unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${ETH_OUT:-build/unit-eth}
mkdir -p "$out"

sources="rtl/common/*.sv sim/prims/DELAYF.sv sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv rtl/eth/eth_pkg.sv"
sources="$sources $(ls rtl/eth/*.sv | grep -v eth_pkg.sv | tr '\n' ' ') tb/unit/eth/tb_eth.sv"

echo "eth: building testbench"
if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb/unit/eth \
     --top-module tb_eth -Mdir "$out/obj" -o tb_eth $sources > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "eth: build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for case in $(python3 tb/unit/eth/eth_cases.py list); do
  dir="$out/$case"
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "eth: $case"
  if python3 tb/unit/eth/eth_cases.py script "$case" "$dir" &&
     timeout 600 "$out/obj/tb_eth" +script="$dir/script.txt" +out="$dir" > "$dir/sim.log" 2>&1 &&
     grep -q "script done" "$dir/sim.log" &&
     python3 tb/unit/eth/eth_cases.py check "$case" "$dir"; then
    echo "eth: $case passed"
    passed=$((passed + 1))
  else
    tail -3 "$dir/sim.log"
    echo "eth: $case FAILED"
    failed=$((failed + 1))
  fi
done

# Look for unknown outputs after reset in four-state simulation
echo "eth: four_state"
rm -f "$out/tb_eth_x.vvp" "$out/four_state.log"
if iverilog -g2012 -o "$out/tb_eth_x.vvp" -s tb_eth_x rtl/common/*.sv sim/prims/DELAYF.sv sim/prims/IDDRX1F.sv \
     sim/prims/ODDRX1F.sv rtl/eth/eth_pkg.sv $(ls rtl/eth/*.sv | grep -v eth_pkg.sv) \
     tb/unit/eth/tb_eth_x.sv > "$out/four_state_build.log" 2>&1 &&
   vvp -n "$out/tb_eth_x.vvp" | tee "$out/four_state.log" | grep "samples" &&
   grep -q "four_state: passed" "$out/four_state.log"; then
  echo "eth: four_state passed"
  passed=$((passed + 1))
else
  grep -v "^.*sorry" "$out/four_state_build.log" | tail -5
  echo "eth: four_state FAILED"
  failed=$((failed + 1))
fi

# Send register requests across ctrl resets, through the control unit
echo "eth: request_reset"
if verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb/unit/eth \
     --top-module tb_request_reset -Mdir "$out/obj_request" -o tb_request_reset \
     rtl/gen/ivus_const_pkg.sv rtl/pkg/ivus_pkg.sv rtl/eth/eth_pkg.sv rtl/common/*.sv rtl/ctrl/*.sv \
     sim/prims/DELAYF.sv sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv $(ls rtl/eth/*.sv | grep -v eth_pkg.sv) \
     tb/unit/eth/tb_request_reset.sv > "$out/request_reset_build.log" 2>&1 &&
   timeout 600 "$out/obj_request/tb_request_reset" > "$out/request_reset.log" 2>&1 &&
   grep -v "^- " "$out/request_reset.log" | grep -v "^  FAIL" &&
   grep -q "^[0-9]* passed, 0 failed$" "$out/request_reset.log"; then
  echo "eth: request_reset passed"
  passed=$((passed + 1))
else
  grep -E "^%Error|^  FAIL" "$out/request_reset_build.log" "$out/request_reset.log" | head -10
  echo "eth: request_reset FAILED"
  failed=$((failed + 1))
fi

# Hand ARP and register requests over around the end of eth_tx and eth_rx resets
echo "eth: domain_reset"
eth_rtl=$(ls rtl/eth/*.sv | grep -v eth_pkg.sv)

domain_build() {
  local name=$1
  shift
  verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb/unit/eth \
    --top-module tb_domain_reset -Mdir "$out/obj_$name" -o tb_domain_reset \
    rtl/eth/eth_pkg.sv rtl/common/*.sv sim/prims/DELAYF.sv sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv "$@" \
    tb/unit/eth/tb_domain_reset.sv > "$out/${name}_build.log" 2>&1
}

if domain_build domain_reset $eth_rtl &&
   timeout 600 "$out/obj_domain_reset/tb_domain_reset" > "$out/domain_reset.log" 2>&1 &&
   grep -v "^- " "$out/domain_reset.log" | grep -v "^  FAIL" &&
   grep -q "^[0-9]* passed, 0 failed$" "$out/domain_reset.log"; then
  echo "eth: domain_reset passed"
  passed=$((passed + 1))
else
  grep -h -E "^%Error|^  FAIL" "$out/domain_reset_build.log" "$out/domain_reset.log" | head -8
  grep -h "passed, [0-9]* failed" "$out/domain_reset.log"
  echo "eth: domain_reset FAILED"
  failed=$((failed + 1))
fi

# Require a failure on two earlier designs, each built from its own copy:
# the ARP crossing fed straight from the receiver with its ready ignored,
# and address copies cleared by their own domain's reset
mkdir -p "$out/variants"
arp_direct=$out/variants/eth_core.sv
sed -e "s/\.src_valid(arp_waiting), \.src_ready(arp_ready),/.src_valid(arp_valid), .src_ready(arp_ready),/" \
    -e "s/\.src_data(arp_hold),/.src_data({arp_mac, arp_ip}),/" rtl/eth/eth_core.sv > "$arp_direct"
mkdir -p "$out/variants/copy_reset"
copy_reset=$out/variants/copy_reset/eth_core.sv
sed -e "s/\.eth_por_rst(eth_\(tx\|rx\)_por_rst),/.eth_por_rst(eth_\1_rst),/" rtl/eth/eth_core.sv > "$copy_reset"

# Run a variant and look for its failure
variant() {
  local name=$1 changed=$2 original=$3 copy=$4 expected=$5
  echo "eth: $name"
  if [ "$(diff "$original" "$copy" | grep -c '^>')" -eq "$changed" ] &&
     domain_build "$name" ${eth_rtl/$original/$copy} &&
     { timeout 600 "$out/obj_$name/tb_domain_reset" > "$out/$name.log" 2>&1; true; } &&
     grep -q "^[0-9]* passed, [1-9][0-9]* failed$" "$out/$name.log" &&
     grep -q -E "$expected" "$out/$name.log"; then
    grep -h -E -m 1 "$expected" "$out/$name.log"
    grep -h "passed, [0-9]* failed" "$out/$name.log"
    echo "eth: $name failed as required"
    passed=$((passed + 1))
  else
    grep -h -E "^%Error|passed, [0-9]* failed" "$out/${name}_build.log" "$out/$name.log" 2>/dev/null | head -5
    echo "eth: $name FAILED, the variant was not built or not caught"
    failed=$((failed + 1))
  fi
}

variant domain_reset_arp_direct 2 rtl/eth/eth_core.sv "$arp_direct" \
  "FAIL ARP probe [0-9]*, handed over .* with the crossing still held, is answered once \(0 replies\)"
variant domain_reset_copy_reset 2 rtl/eth/eth_core.sv "$copy_reset" \
  "FAIL request probe [0-9]*, delimiter taken in receive cycle 5 .*\(0\)"

# Train the receive alignment across the clock delay on both grades
align_build() {
  local name=$1
  shift
  verilator --binary --timing -O2 -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module tb_rx_align -Mdir "$out/obj_$name" -o tb_rx_align \
    sim/prims/IDDRX1F.sv sim/prims/DELAYF.sv "$@" tb/align_pkg.sv tb/unit/eth/tb_rx_align.sv > "$out/${name}_build.log" 2>&1
}

echo "eth: rx_align building"
if align_build rx_align rtl/eth/eth_pkg.sv rtl/eth/rgmii_rx_io.sv rtl/eth/rgmii_rx_align.sv; then
  for grade in 8 7; do
    echo "eth: rx_align grade $grade"
    if timeout 600 "$out/obj_rx_align/tb_rx_align" +speed_grade=$grade > "$out/rx_align_g$grade.log" 2>&1 &&
       grep -v "^IDDRX1F" "$out/rx_align_g$grade.log" | grep -E "^rx_align: (grade|split|[0-9]+ frames)|FAIL" &&
       grep -q "^[0-9]* passed, 0 failed$" "$out/rx_align_g$grade.log"; then
      grep "passed, [0-9]* failed" "$out/rx_align_g$grade.log"
      echo "eth: rx_align grade $grade passed"
      passed=$((passed + 1))
    else
      grep -h -E "^rx_align: check|passed, [0-9]* failed|^%Error" "$out/rx_align_g$grade.log" | head -12
      echo "eth: rx_align grade $grade FAILED"
      failed=$((failed + 1))
    fi
  done
else
  grep -h "^%Error" "$out/rx_align_build.log" | head -5
  echo "eth: rx_align build FAILED"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
