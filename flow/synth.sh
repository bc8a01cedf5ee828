#!/bin/bash
# Whole-design synthesis
set -euo pipefail
out=${1:-build/synth}
mkdir -p "$out"
files=$(python3 flow/files.py)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

echo "synth: $(echo "$files" | wc -w) files into $out"
yosys -q -l "$out/yosys.log" -p "
  read_slang $cells flow/dp16kd.v $files --top ivus_top
  synth_ecp5 -nowidelut -top ivus_top -json $out/ivus_top_yosys.json
  tee -q -o $out/stat.txt stat
"

# Put the ctrl_clk resets on the primary clock network (doc/clocking.rst, Resets)
python3 flow/reset_globals.py "$out/ivus_top_yosys.json" "$out/ivus_top.json" ctrl_rst ctrl_por_rst
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|TRELLIS_DPR16X4)$" "$out/stat.txt" | tail -6
