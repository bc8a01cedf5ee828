#!/bin/bash
# Top-level case on the synthesised netlist
set -uo pipefail
cd "$(dirname "$0")/.."

CASE=smoke
if [ $# -gt 0 ] && [[ $1 != +* ]]; then
  CASE=$1
  shift
fi
OUT=${NETLIST_OUT:-build/netlist}

fail() {
  echo "netlist_sim: $1"
  echo "netlist_sim: $CASE FAILED"
  exit 1
}

# Check the tools, the installed cell models and the case
for tool in yosys yosys-config verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
DATDIR=$(yosys-config --datdir)
CELLS=$DATDIR/ecp5
for file in $CELLS/cells_bb.v $CELLS/common_sim.vh $CELLS/ccu2c_sim.vh $DATDIR/simcells.v; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -f "tests/cases/$CASE.json" ] || fail "tests/cases/$CASE.json is missing"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo "outside git")
if [ -n "$(git status --porcelain -- rtl sim tb flow model 2>/dev/null)" ]; then
  commit="$commit with local changes"
fi
echo "netlist_sim: case $CASE at $commit into $OUT"
mkdir -p "$OUT"

# Synthesise exactly as the flow does, then write its JSON out as Verilog
NETLIST=${NETLIST_FILE:-$OUT/synth/ivus_top.v}
if [ -z "${NETLIST_FILE:-}" ]; then
  rm -f "$OUT/synth/ivus_top.json" "$NETLIST"
  start=$SECONDS
  bash flow/synth.sh "$OUT/synth" || fail "synthesis failed, see $OUT/synth/yosys.log"
  yosys -q -p "read_json $OUT/synth/ivus_top.json; write_verilog -noattr $NETLIST" ||
    fail "writing the netlist failed"
  echo "netlist_sim: synthesised in $((SECONDS - start)) s"
else
  echo "netlist_sim: netlist $NETLIST given, synthesis skipped"
fi
[ -s "$NETLIST" ] || fail "netlist $NETLIST is missing"

# Find a model for every cell type. The installed models leave DP16KD as a
# black box, so the block RAM model of tb/netlist stands in for it. The
# tristate buffer of PHY_MDIO stays a generic Yosys cell.
MODELS="$CELLS/common_sim.vh $CELLS/ccu2c_sim.vh $DATDIR/simcells.v $(ls sim/prims/*.sv) tb/netlist/DP16KD.sv"
cell_types=$(grep -oE '^  (\\\$[A-Za-z0-9_$]+|[A-Z][A-Z0-9_]*) +(#\(|[\\_a-z])' "$NETLIST" | awk '{print $1}' |
             sort | uniq -c)
[ -n "$cell_types" ] || fail "no cells found in $NETLIST"
echo "$cell_types" | sed 's/^/netlist_sim:   /'
modelled=$(awk '$1 == "module" {name = $2; sub(/[(#;].*/, "", name); print name}' $MODELS | sort -u)
unmodelled=$(comm -23 <(echo "$cell_types" | awk '{print $2}' | sort -u) <(echo "$modelled"))
[ -z "$unmodelled" ] || fail "no simulation model for cell "$unmodelled

# List each block RAM mode as widths, write modes and reset mode
ram_modes() {
  awk '/^  DP16KD #\(/ {inside = 1; mode = ""}
       inside && /\.(DATA_WIDTH_[AB]|WRITEMODE_[AB]|RESETMODE|REGMODE_[AB]|CLK[AB]MUX)\(/ {
         sub(/^ +/, ""); sub(/,$/, ""); mode = mode " " $0}
       inside && /^  \) / {print mode; inside = 0}' "$1" | sort -u
}

# Check the block RAM model against the RTL memory in the design's shapes
CHECK=$OUT/ram_check
mkdir -p "$CHECK"
echo "netlist_sim: checking the block RAM model"
yosys -q -l "$CHECK/yosys.log" -p "
  read_slang $CELLS/cells_bb.v flow/dp16kd.v rtl/common/dp_ram.sv rtl/common/block_ram.sv tb/netlist/ram_modes.sv \
    --top ram_modes
  synth_ecp5 -nowidelut -top ram_modes
  rename ram_modes ram_modes_netlist
  write_verilog -noattr $CHECK/ram_modes_netlist.v
" || fail "synthesis of the block RAM shapes failed, see $CHECK/yosys.log"
missing=$(comm -23 <(ram_modes "$NETLIST") <(ram_modes "$CHECK/ram_modes_netlist.v"))
[ -z "$missing" ] || fail "block RAM mode of the design not in the model check:$missing"
verilator --binary --timing -O3 --x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module ram_check +define+NO_INCLUDES -j 6 --Mdir "$CHECK/obj" -o ../ram_check \
  "$CELLS/common_sim.vh" "$CELLS/ccu2c_sim.vh" tb/netlist/DP16KD.sv "$CHECK/ram_modes_netlist.v" \
  rtl/common/dp_ram.sv rtl/common/block_ram.sv tb/netlist/ram_modes.sv tb/netlist/ram_check.sv > "$CHECK/build.log" 2>&1 ||
  fail "block RAM check build failed, see $CHECK/build.log"
"$CHECK/ram_check" > "$CHECK/run.log" 2>&1
grep "^ram_check:" "$CHECK/run.log" | sed 's/^/netlist_sim:   /'
grep -q "^ram_check PASSED" "$CHECK/run.log" || fail "the block RAM model differs from the RTL memory"

# Write the vectors
RUN=$OUT/$CASE
echo "netlist_sim: writing vectors for $CASE"
rm -rf "$RUN"
mkdir -p "$RUN"
python3 -m model.vectors "tests/cases/$CASE.json" "$RUN" || fail "vector writer failed"

# Build the testbench around the netlist when an input changed. Leave out
# the bound RTL assertions of tb/assert, whose signals the netlist lacks.
# Compile the code that runs once at start-up without optimisation, because
# the initial values of the flops and memories take about half of the code.
SIM=$OUT/sim
TB="rtl/gen/ivus_const_pkg.sv tb/tb_pkg.sv tb/align_pkg.sv tb/pim_model.sv tb/encoder_model.sv tb/rgmii_phy.sv tb/rgmii_host.sv tb/tb_top.sv"
stamp=$(cat $MODELS "$NETLIST" $TB tb/*.svh | sha1sum | cut -d' ' -f1)
mkdir -p "$SIM"
if [ ! -x "$SIM/tb_top" ] || [ "$(cat "$SIM/stamp" 2>/dev/null)" != "$stamp" ]; then
  echo "netlist_sim: building with Verilator"
  rm -rf "$SIM/stamp" "$SIM/tb_top" "$SIM/obj"
  start=$SECONDS
  verilator --binary --timing -O3 --x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module tb_top +define+NO_INCLUDES -j 6 --output-split 20000 -MAKEFLAGS OPT_SLOW=-O0 \
    --Mdir "$SIM/obj" -o ../tb_top $MODELS "$NETLIST" $TB > "$SIM/build.log" 2>&1
  status=$?
  grep -E "^%(Warning|Error)" "$SIM/build.log" | cut -d: -f1 | sort | uniq -c | sed 's/^/netlist_sim:   /'
  [ $status -eq 0 ] && [ -x "$SIM/tb_top" ] || fail "build failed, see $SIM/build.log"
  echo "$stamp" > "$SIM/stamp"
  echo "netlist_sim: built in $((SECONDS - start)) s"
fi

# Run from the repository root, stopping a run that hangs
LIMIT=${NETLIST_TIME_LIMIT:-14400}
echo "netlist_sim: running $CASE, at most $LIMIT s"
start=$SECONDS
timeout "$LIMIT" "$SIM/tb_top" +vectors="$RUN" "$@" 2>&1 | tee "$RUN/run.log"
status=${PIPESTATUS[0]}
echo "netlist_sim: $CASE finished in $((SECONDS - start)) s with status $status"
[ $status -ne 124 ] || fail "run stopped after $LIMIT s"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q "^top-level test PASSED" "$RUN/run.log" || fail "the testbench reported no pass"
echo "netlist_sim: $CASE passed"
