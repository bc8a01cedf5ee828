#!/bin/bash
# Planted hold test for the hold check
#   flow/hold_plant/run.sh [OUTDIR]
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/hold/plant}
mkdir -p "$out"
status=0

# Check one SDF and compare the exit code with the expected one
expect() {
  local name=$1 expected=$2 sdf=$3
  shift 3
  python3 flow/hold_check.py "$sdf" --paths 1 "$@" > "$out/$name.hold.log"
  local result=$?
  grep -E "^hold: (PASS|FAIL|ERROR) " "$out/$name.hold.log"
  if [ "$result" != "$expected" ]; then
    echo "hold-plant: $name gives exit code $result, expected $expected"; status=1
  fi
}

# Variants 0 and 3 must pass (same clock, late launch clock); 1 and 2 must fail (late
# capture clock). The clock network margins are off here, so only the traced clocks and
# the 0.05 ns hold margin count.
for variant in 0 1 2 3; do
  echo "hold-plant: variant $variant"
  yosys -q -l "$out/plant$variant.synth.log" -p "
    read_verilog -lib +/ecp5/cells_sim.v
    read_verilog flow/hold_plant/hold_plant.v
    chparam -set LATE_CLOCK $variant hold_plant
    synth_ecp5 -nowidelut -top hold_plant -json $out/plant$variant.json" || status=1
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/plant$variant.json" \
    --lpf flow/hold_plant/hold_plant.lpf --seed 1 --placer static \
    --sdf "$out/plant$variant.sdf" --write "$out/plant$variant.placed.json" --log "$out/plant$variant.pnr.log" \
    -q 2> /dev/null
  echo "hold-plant: nextpnr exit code $?, hold violations in its log: $(grep -c 'Hold/min time violation for' "$out/plant$variant.pnr.log")"
  case "$variant" in
    0|3) expected=0 ;;
    *)   expected=1 ;;
  esac
  expect "plant$variant" "$expected" "$out/plant$variant.sdf" --skew 0 --insertion 0
done

# Variant 0 clears hold by 0.359 ns with both rows on one global buffer, so with the
# hold margin a global skew margin below 0.309 ns must pass and one above it must fail
echo "hold-plant: variant 0 with global clock skew margins of 0.30 and 0.40 ns"
expect plant0-skew030 0 "$out/plant0.sdf" --skew 0.30
expect plant0-skew040 1 "$out/plant0.sdf" --skew 0.40

# Variant 0 again with every direct arc detoured by flow/hold_fix.py, which must then
# clear the full 0.45 ns skew and the hold margin that the plain route misses. The
# check takes the full skew between any two tiles here, as the repair does.
echo "hold-plant: variant 0 with every direct arc rerouted by the hold repair"
HOLD_FIX_EVERY_TREE=1 HOLD_FIX_LOG="$out/plant0-fix.log" HOLD_FIX_NETLIST="$out/plant0-fix.before.json" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$out/plant0.json" --lpf flow/hold_plant/hold_plant.lpf --seed 1 --placer static \
  --post-route flow/hold_fix.py --sdf "$out/plant0-fix.sdf" --textcfg "$out/plant0-fix.config" \
  --write "$out/plant0-fix.placed.json" --log "$out/plant0-fix.pnr.log" -q 2> /dev/null || status=1
grep -E "direct arcs|not rerouted" "$out/plant0-fix.log" || status=1
grep -q "not rerouted" "$out/plant0-fix.log" && status=1
ecppack "$out/plant0-fix.config" "$out/plant0-fix.bit" || status=1
expect plant0-skew045 1 "$out/plant0.sdf" --skew 0.45 --placement "$out/plant0.placed.json" --no-taps
expect plant0-fix-skew045 0 "$out/plant0-fix.sdf" --skew 0.45 --placement "$out/plant0-fix.placed.json" --no-taps
python3 flow/netlist_compare.py "$out/plant0-fix.before.json" "$out/plant0-fix.placed.json" > "$out/plant0-fix.netlist.log" \
  || status=1
grep -E "^netlist: (PASS|FAIL|ERROR)" "$out/plant0-fix.netlist.log"

# Variant 0 with a third row, and the second-row register with the shortest input from
# another tile boxed in by flow/hold_plant/box_in.py, so that no detour reaches it. Its
# arc must fail before the repair, the repair must move the register, and the check must
# pass after it. With moves turned off the same arc must stay short and the check must
# fail (a required failure). The connectivity after the move must equal that before it,
# and a copy with one input moved to another net must fail the comparison.
echo "hold-plant: variant 0 with a third row and a boxed-in capture register"
yosys -q -l "$out/plant-box.synth.log" -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_verilog flow/hold_plant/hold_plant.v
  chparam -set LATE_CLOCK 0 -set MIRROR 1 hold_plant
  synth_ecp5 -nowidelut -top hold_plant -json $out/plant-box.json" || status=1
box=(--85k --package CABGA381 --speed 8 --json "$out/plant-box.json" --lpf flow/hold_plant/hold_plant.lpf --seed 1
     --placer static -q)
nextpnr-ecp5 "${box[@]}" --sdf "$out/plant-box.sdf" --write "$out/plant-box.placed.json" \
  --log "$out/plant-box.pnr.log" 2> /dev/null || status=1
for move in 1 0; do
  HOLD_FIX_MOVE=$move HOLD_FIX_EVERY_TREE=1 HOLD_FIX_LOG="$out/plant-box-move$move.log" \
    HOLD_FIX_NETLIST="$out/plant-box-move$move.before.json" nextpnr-ecp5 "${box[@]}" \
    --post-route flow/hold_plant/box_in.py --post-route flow/hold_fix.py --sdf "$out/plant-box-move$move.sdf" \
    --write "$out/plant-box-move$move.placed.json" --log "$out/plant-box-move$move.pnr.log" \
    > "$out/plant-box-move$move.box.log" 2> /dev/null || status=1
done
cat "$out/plant-box-move1.box.log"
boxed=$(sed -n 's/^hold-plant: boxed in \([^ ]*\) .*/\1/p' "$out/plant-box-move1.box.log")
if [ -z "$boxed" ] || ! cmp -s "$out/plant-box-move1.box.log" "$out/plant-box-move0.box.log"; then
  echo "hold-plant: no boxed-in register, or a different one in the two runs"; status=1
fi
expect plant-box 1 "$out/plant-box.sdf" --placement "$out/plant-box.placed.json" --no-taps
grep -q "^hold: below margin: $boxed/M " "$out/plant-box.hold.log" \
  || { echo "hold-plant: $boxed/M is not below the margin before the repair"; status=1; }
grep -E "register moved|direct arcs" "$out/plant-box-move1.log"
grep -q "^hold_fix: .* -> $boxed/M: .*register moved" "$out/plant-box-move1.log" \
  || { echo "hold-plant: $boxed was not moved"; status=1; }
expect plant-box-move1 0 "$out/plant-box-move1.sdf" --placement "$out/plant-box-move1.placed.json" --no-taps
echo "hold-plant: required to fail, the same plant with register moves turned off"
grep -E "not rerouted" "$out/plant-box-move0.log" || status=1
expect plant-box-move0 1 "$out/plant-box-move0.sdf" --placement "$out/plant-box-move0.placed.json" --no-taps
grep -q "^hold: below margin: $boxed/M " "$out/plant-box-move0.hold.log" \
  || { echo "hold-plant: $boxed/M does not fail without the move"; status=1; }

# Compare the connectivity after the move, then plant a difference in a copy
python3 flow/netlist_compare.py "$out/plant-box-move1.before.json" "$out/plant-box-move1.placed.json" \
  > "$out/plant-box-move1.netlist.log" || status=1
grep -E "^netlist: (PASS|FAIL|ERROR)" "$out/plant-box-move1.netlist.log"
echo "hold-plant: required to fail, the moved register's input connected to its own output net in a copy"
python3 - "$out/plant-box-move1.placed.json" "$out/plant-box-planted.placed.json" "$boxed" <<'PLANT'
import json, sys
design = json.load(open(sys.argv[1]))
cell = design["modules"]["top"]["cells"][sys.argv[3]]
cell["connections"]["M"] = cell["connections"]["Q"]
json.dump(design, open(sys.argv[2], "w"))
PLANT
python3 flow/netlist_compare.py "$out/plant-box-move1.before.json" "$out/plant-box-planted.placed.json" \
  > "$out/plant-box-planted.netlist.log"
result=$?
grep -E "^netlist: (cell|net|PASS|FAIL|ERROR)" "$out/plant-box-planted.netlist.log" | head -4
[ "$result" = 1 ] || { echo "hold-plant: the planted connection gives exit code $result, expected 1"; status=1; }

# Setup on the repaired route must pass at the constrained 100 MHz and fail at 1 GHz
echo "hold-plant: setup check on the repaired variant 0 at 100 MHz and at 1 GHz"
sed 's/100.000000 MHz/1000.000000 MHz/' flow/hold_plant/hold_plant.lpf > "$out/plant-1ghz.lpf"
for lpf in flow/hold_plant/hold_plant.lpf "$out/plant-1ghz.lpf"; do
  python3 flow/setup_check.py "$out/plant0-fix.sdf" --placement "$out/plant0-fix.placed.json" --lpf "$lpf" \
    --paths 1 > "$out/plant0-fix.setup.log"
  result=$?
  grep -E "^setup: (.* MHz  (PASS|FAIL)$|ERROR )" "$out/plant0-fix.setup.log"
  expected=$([ "$lpf" = flow/hold_plant/hold_plant.lpf ] && echo 0 || echo 1)
  if [ "$result" != "$expected" ]; then
    echo "hold-plant: setup check with $lpf gives exit code $result, expected $expected"; status=1
  fi
done

if [ "$status" = 0 ]; then
  echo "hold-plant: both clean variants pass, both planted violations caught, the skew and hold margins are applied, the repair clears them, a boxed-in register is moved and fails without the move, the connectivity is unchanged and a planted change is caught, setup is checked after the repair"
fi
exit $status
