#!/bin/bash
# Ethernet unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${ETH_OUT:-build/unit-eth}
mkdir -p "$out"

sources="rtl/common/*.sv sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv rtl/eth/eth_pkg.sv"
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
if iverilog -g2012 -o "$out/tb_eth_x.vvp" -s tb_eth_x rtl/common/*.sv sim/prims/IDDRX1F.sv \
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
     sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv $(ls rtl/eth/*.sv | grep -v eth_pkg.sv) \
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
    rtl/eth/eth_pkg.sv rtl/common/*.sv sim/prims/IDDRX1F.sv sim/prims/ODDRX1F.sv "$@" \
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
