#!/bin/bash
# Compression unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/rtl-compress}/unit
vectors=$out/vectors
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "compress: $2 passed"
  else
    failed=$((failed + 1))
    echo "compress: $2 FAILED"
  fi
}

mkdir -p "$out"
common="rtl/gen/ivus_const_pkg.sv rtl/pkg/ivus_pkg.sv rtl/common/dp_ram.sv
        rtl/compress/adder_tree.sv rtl/compress/stream_fifo.sv rtl/compress/credit_queue.sv
        rtl/compress/mult_dsp.sv sim/prims/MULT18X18D.sv"

# Lint each unit on its own
for unit in hfe hc_array lfe lc_array; do
  echo "compress: lint $unit"
  verilator --lint-only -Wall --top-module "$unit" $common "rtl/compress/$unit.sv" > "$out/lint_$unit.log" 2>&1
  status=$?
  [ $status -eq 0 ] || cat "$out/lint_$unit.log"
  record $status "lint $unit"
done

echo "compress: lint hc_array on fabric multipliers"
verilator --lint-only -Wall --top-module hc_array -GDSP_REGS=0 -GPRIMITIVE=0 -GMULT_IN_REGS=2 -GMULT_OUT_REGS=3 \
  $common rtl/compress/hc_array.sv > "$out/lint_fabric.log" 2>&1
status=$?
[ $status -eq 0 ] || cat "$out/lint_fabric.log"
record $status "lint hc_array on fabric multipliers"

# Check the multiplier cell model in both simulators
echo "compress: multiplier cell model in Verilator"
rm -rf "$out/tb_mult_cell"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_mult_cell -Mdir "$out/tb_mult_cell" \
  -o tb_mult_cell sim/prims/MULT18X18D.sv tb/unit/compress/tb_mult_cell.sv > "$out/tb_mult_cell.build.log" 2>&1 \
  && "$out/tb_mult_cell/tb_mult_cell" > "$out/tb_mult_cell.log" 2>&1
grep "^tb_" "$out/tb_mult_cell.log"
grep -q "^RESULT PASS tb_mult_cell$" "$out/tb_mult_cell.log"
record $? "tb_mult_cell in Verilator"

echo "compress: multiplier cell model in Icarus"
iverilog -g2012 -o "$out/tb_mult_cell.vvp" -s tb_mult_cell sim/prims/MULT18X18D.sv tb/unit/compress/tb_mult_cell.sv \
  > "$out/tb_mult_cell.icarus.log" 2>&1 && vvp -n "$out/tb_mult_cell.vvp" >> "$out/tb_mult_cell.icarus.log" 2>&1
grep "^tb_" "$out/tb_mult_cell.icarus.log"
grep -q "^RESULT PASS tb_mult_cell$" "$out/tb_mult_cell.icarus.log"
record $? "tb_mult_cell in Icarus"

# Write the vectors from the model
echo "compress: writing vectors"
python3 tb/unit/compress/make_vectors.py "$vectors"
record $? "vectors"

# Build a testbench, run it on a vector folder, and return its verdict
tree=rtl/compress/adder_tree.sv

run_tb() {
  local name=$1 tb=$2 units=$3 folder=$4 log=$5
  local files=""
  shift 5
  for unit in $units; do
    case $unit in
      */*) files="$files $unit" ;;
      *) files="$files rtl/compress/$unit.sv" ;;
    esac
  done
  if [ ! -x "$out/$name/$tb" ]; then
    echo "compress: building $name"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$tb" "$@" \
      -Itb/unit/compress -Mdir "$out/$name" -o "$tb" ${common/rtl\/compress\/adder_tree.sv/$tree} $files \
      "tb/unit/compress/$tb.sv" \
      > "$out/$name.build.log" 2>&1 || { tail -20 "$out/$name.build.log"; return 2; }
  fi
  echo "compress: running $name on $folder"
  "$out/$name/$tb" +VECTORS="$folder" > "$log" 2>&1
  grep "^tb_" "$log"
  grep -q "^RESULT PASS $tb$" "$log"
}

rm -rf "$out"/tb_*/
for unit in hfe hc_array lfe lc_array; do
  run_tb "tb_$unit" "tb_$unit" "$unit" "$vectors" "$out/tb_$unit.log"
  record $? "tb_$unit"
done

# Run each front end into its array
run_tb tb_high_chain tb_high_chain "hfe hc_array" "$vectors" "$out/tb_high_chain.log"
record $? "tb_high_chain"
run_tb tb_low_chain tb_low_chain "lfe lc_array" "$vectors" "$out/tb_low_chain.log"
record $? "tb_low_chain"

# Run the high-band array of the 100-tap code, 34 taps per pass
run_tb tb_hc_array_100 tb_hc_array hc_array "$vectors" "$out/tb_hc_array_100.log" \
  -GTAPS=100 -GPER_PASS=34 -GPREFIX='"hcshort"'
record $? "tb_hc_array 100 taps"

# Run the high-band array with the cell registers modelled in fabric, and on inferred multipliers
run_tb tb_hc_array_fabric_regs tb_hc_array hc_array "$vectors" "$out/tb_hc_array_fabric_regs.log" -GPRIMITIVE=0
record $? "tb_hc_array with cell registers in fabric"
run_tb tb_hc_array_inferred tb_hc_array hc_array "$vectors" "$out/tb_hc_array_inferred.log" \
  -GIN_REGS=2 -GOUT_REGS=3 -GDSP_REGS=0 -GPRIMITIVE=0
record $? "tb_hc_array on inferred multipliers"

# Check that the array testbench catches one wrong tap in a written code
bad=$out/vectors-bad-tap
rm -rf "$bad"
cp -r "$vectors" "$bad"
python3 - "$vectors/hc_writes.txt" "$bad/hc_writes.txt" <<'END'
import sys
lines = open(sys.argv[1]).read().split("\n")
address, word = lines[39].split()
lines[39] = f"{address} {int(word, 16) ^ 0x10000:08x}"
open(sys.argv[2], "w").write("\n".join(lines))
print(f"compress: tap word at {address} changed from {word} to {lines[39].split()[1]}")
END
run_tb tb_hc_array tb_hc_array hc_array "$bad" "$out/tb_hc_array.bad.log"
status=$?
if [ $status -eq 1 ] && grep -q "^RESULT FAIL tb_hc_array$" "$out/tb_hc_array.bad.log"; then
  record 0 "wrong tap caught"
else
  record 1 "wrong tap caught"
fi

# Run the array at 110 taps on the fixed 100-tap vectors, each written code padded
# with zero writes of taps 100 to 109. The padding is written here so that the
# committed vectors stay as they were made.
pad_writes() {
  python3 - "$@" <<'END'
import sys
source, target, spoilt = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = open(source).read().split()
writes = [(int(a, 16), w) for a, w in zip(lines[0::2], lines[1::2])]
codes = sorted({address // 128 for address, _ in writes})
with open(target, "w") as out:
    for address, word in writes:
        out.write(f"{address:03x} {word}\n")
    for code in codes:
        for tap in range(100, 110):
            word = "03e8fc18" if spoilt and code == codes[0] and tap == 105 else "00000000"
            out.write(f"{code * 128 + tap:03x} {word}\n")
print(f"compress: {len(writes)} tap writes of {len(codes)} codes padded with taps 100 to 109"
      + (", tap 105 of the first code nonzero" if spoilt else ""))
END
}

hc100=tests/cases/hc100
for variant in padded spoilt unpadded; do
  rm -rf "$out/vectors-hc100-$variant"
  mkdir -p "$out/vectors-hc100-$variant"
  cp "$hc100/hc_lines.txt" "$hc100/hc_in.hex" "$hc100/hc_out.hex" "$out/vectors-hc100-$variant/"
done
pad_writes "$hc100/hc_writes.txt" "$out/vectors-hc100-padded/hc_writes.txt" 0
pad_writes "$hc100/hc_writes.txt" "$out/vectors-hc100-spoilt/hc_writes.txt" 1
cp "$hc100/hc_writes.txt" "$out/vectors-hc100-unpadded/hc_writes.txt"
run_tb tb_hc_array tb_hc_array hc_array "$out/vectors-hc100-padded" "$out/tb_hc_array.hc100.log"
record $? "tb_hc_array at 110 taps on the 100-tap vectors, zero-padded codes"

# Require a failure with a nonzero tap 105, and with the default taps 100 to 109 left in place
run_tb tb_hc_array tb_hc_array hc_array "$out/vectors-hc100-spoilt" "$out/tb_hc_array.hc100-spoilt.log"
[ $? -eq 1 ] && grep -q "^RESULT FAIL tb_hc_array$" "$out/tb_hc_array.hc100-spoilt.log"
record $? "nonzero tap 105 caught on the 100-tap vectors"
run_tb tb_hc_array tb_hc_array hc_array "$out/vectors-hc100-unpadded" "$out/tb_hc_array.hc100-unpadded.log"
[ $? -eq 1 ] && grep -q "^RESULT FAIL tb_hc_array$" "$out/tb_hc_array.hc100-unpadded.log"
record $? "default taps 100 to 109 caught on the 100-tap vectors"

# Give the last level of each tree one more register on its second input, so that
# the combine adds pass p of one part to pass p - 1 of the other, as segments
# of unequal depth would. The array tests at 37 and 34 taps per pass and the
# low-band test must each fail.
bad_tree=$out/adder_tree_unequal.sv
sed -e "s/^\(        if (2 \* i + 1 < PREV_COUNT) begin : add\)$/\1\n          logic [W-2:0] late;\n          always_ff @(posedge clk) if (en) late <= level[l-1].node[2*i+1];/" \
    -e "s/W'(\$signed(level\[l-1\]\.node\[2\*i+1\]))/W'(\$signed(l == LEVELS ? late : level[l-1].node[2*i+1]))/" \
    rtl/compress/adder_tree.sv > "$bad_tree"
if [ "$(diff rtl/compress/adder_tree.sv "$bad_tree" | grep -c '^>')" -eq 3 ]; then
  tree=$bad_tree
  run_tb tb_hc_array_unequal tb_hc_array hc_array "$vectors" "$out/tb_hc_array_unequal.log"
  [ $? -eq 1 ] && grep -q "^RESULT FAIL tb_hc_array$" "$out/tb_hc_array_unequal.log"
  record $? "unequal tree depths caught at 37 taps per pass"
  run_tb tb_hc_array_100_unequal tb_hc_array hc_array "$vectors" "$out/tb_hc_array_100_unequal.log" \
    -GTAPS=100 -GPER_PASS=34 -GPREFIX='"hcshort"'
  [ $? -eq 1 ] && grep -q "^RESULT FAIL tb_hc_array$" "$out/tb_hc_array_100_unequal.log"
  record $? "unequal tree depths caught at 34 taps per pass"
  run_tb tb_lc_array_unequal tb_lc_array lc_array "$vectors" "$out/tb_lc_array_unequal.log"
  [ $? -eq 1 ] && grep -q "^RESULT FAIL tb_lc_array$" "$out/tb_lc_array_unequal.log"
  record $? "unequal tree depths caught in the low-band array"
  tree=rtl/compress/adder_tree.sv
else
  echo "compress: the adder lines of rtl/compress/adder_tree.sv were not found"
  record 1 "unequal tree depths caught"
fi

# Give the first segment of the high-band array a tree one level deeper than the
# other two, so that the combine stage adds its pass p - 1 to their pass p. The
# array tests at 37 and 34 taps per pass must each fail.
bad_segment=$out/hc_array_unequal_segment.sv
sed -e "s/^\(    adder_tree #(.N(SIZE), .IN_W(PROD_W), .DEPTH(SEG_DEPTH\))) u_tree_\(real\|imag\) (/\1 + (k == 0))) u_tree_\2 (/" \
    rtl/compress/hc_array.sv > "$bad_segment"
if [ "$(diff rtl/compress/hc_array.sv "$bad_segment" | grep -c '^>')" -eq 2 ]; then
  run_tb tb_hc_array_segment tb_hc_array "$bad_segment" "$vectors" "$out/tb_hc_array_segment.log"
  [ $? -eq 1 ] && grep -q "^RESULT FAIL tb_hc_array$" "$out/tb_hc_array_segment.log"
  record $? "unequal segment depths caught at 37 taps per pass"
  run_tb tb_hc_array_100_segment tb_hc_array "$bad_segment" "$vectors" "$out/tb_hc_array_100_segment.log" \
    -GTAPS=100 -GPER_PASS=34 -GPREFIX='"hcshort"'
  [ $? -eq 1 ] && grep -q "^RESULT FAIL tb_hc_array$" "$out/tb_hc_array_100_segment.log"
  record $? "unequal segment depths caught at 34 taps per pass"
else
  echo "compress: the segment trees of rtl/compress/hc_array.sv were not found"
  record 1 "unequal segment depths caught"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
