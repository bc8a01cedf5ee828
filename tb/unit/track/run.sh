#!/bin/bash
# Envelope, tracker and compounder unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD_DIR:-build/rtl-track}/unit
vectors=$out/vectors
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "track: $2 passed"
  else
    failed=$((failed + 1))
    echo "track: $2 FAILED"
  fi
}

mkdir -p "$out"
packages="rtl/gen/ivus_const_pkg.sv rtl/pkg/ivus_pkg.sv rtl/eth/eth_pkg.sv rtl/common/dp_ram.sv
          rtl/compress/mult_dsp.sv sim/prims/MULT18X18D.sv"
track="rtl/track/env_cordic.sv rtl/track/low_line_buffer.sv rtl/track/cubic_interp.sv
       rtl/track/tracker.sv rtl/track/compounder.sv"

# Lint each unit on its own
for unit in env_cordic tracker compounder; do
  echo "track: lint $unit"
  verilator --lint-only -Wall --top-module "$unit" $packages $track > "$out/lint_$unit.log" 2>&1
  status=$?
  [ $status -eq 0 ] || cat "$out/lint_$unit.log"
  record $status "lint $unit"
done

# Write the vectors from the model
echo "track: writing vectors"
rm -rf "$vectors"
python3 tb/unit/track/make_vectors.py "$vectors"
record $? "vectors"

# Build the testbenches, a variant on its own copy of the tracker or line buffer
build() {
  local tb=$1 name=${2:-$1} tracker=${3:-rtl/track/tracker.sv} buffer=${4:-rtl/track/low_line_buffer.sv}
  local sources=${track/rtl\/track\/tracker.sv/$tracker}
  sources=${sources/rtl\/track\/low_line_buffer.sv/$buffer}
  echo "track: building $name"
  rm -rf "${out:?}/$name"
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$tb" \
    -Mdir "$out/$name" -o "$tb" $packages $sources "tb/unit/track/$tb.sv" \
    > "$out/$name.build.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || tail -20 "$out/$name.build.log"
  record $status "build $name"
}

build env_cordic_tb
build track_chain_tb
build track_schedule_tb

# Run a testbench and return its verdict
run_tb() {
  local name=$1 run=$2
  local tb=${name%%-*}
  shift 2
  local log="$out/$run.log"
  echo "track: running $run"
  if [ ! -x "$out/$name/$tb" ]; then
    echo "track: $name was not built"
    return 2
  fi
  timeout 600 "$out/$name/$tb" "$@" > "$log" 2>&1
  grep -E "^(ERROR|PASS|FAIL)|waiting|shortest|for their lag|for its lag|points queued|last low point" "$log" | head -8
  grep -q "^PASS $tb" "$log"
}

# Envelope against the model, with and without back-pressure
for stall in 0 30; do
  run_tb env_cordic_tb "cordic_stall$stall" +vectors="$vectors" +stall=$stall
  record $? "cordic, $stall% stalls"
done

# Tracker and compounder at the array pace, every case
for case in carry knots drift gap strut saturate edge beyond dim missing late flags weights settings repeat tag release; do
  run_tb track_chain_tb "${case}_pace3" +vectors="$vectors/$case" +pace=3
  record $? "$case at one point per three cycles"
done

# Faster and irregular input, which the loop must hold back
for case in carry knots dim gap missing late; do
  run_tb track_chain_tb "${case}_pace1" +vectors="$vectors/$case" +pace=1
  record $? "$case at one point per cycle"
  run_tb track_chain_tb "${case}_random" +vectors="$vectors/$case" +pace=0
  record $? "$case at a random pace"
done

# Tracker alone with the array's queue, lines one line budget apart: the loop
# and line timing limits, every point against the model
for case in carry knots drift gap strut saturate edge beyond dim missing late flags settings; do
  run_tb track_schedule_tb "${case}_array" +vectors="$vectors/$case" +mode=array
  record $? "$case at the array pace, loop and line timing"
done

# Line starts held for their low lines by 5 to 278 cycles, then the backlog
# taken one point per cycle
for case in carry knots gap strut missing dim; do
  run_tb track_schedule_tb "${case}_held" +vectors="$vectors/$case" +mode=held
  record $? "$case with held line starts"
done

# Corrupt one expected value at a time: each testbench must then fail
corrupt() {
  local from=$1 to=$2 file=$3 line=$4
  rm -rf "$to"
  cp -r "$from" "$to"
  python3 - "$to/$file" "$line" <<'PY'
import sys
path, line = sys.argv[1], int(sys.argv[2])
rows = open(path).read().split("\n")
fields = rows[line].split()
if path.endswith(".hex"):
    fields[0] = "{:04x}".format(int(fields[0], 16) ^ 1)
elif path.endswith("lines.txt"):
    fields[19] = str(int(fields[19]) ^ 1)
elif path.endswith("knots.txt"):
    fields[1] = str(int(fields[1]) + 1)
else:
    fields[0] = str(int(fields[0]) + 1)
rows[line] = " ".join(fields)
open(path, "w").write("\n".join(rows))
PY
}

mkdir -p "$out/bad"
cp "$vectors/iq.txt" "$out/bad/"
corrupt "$vectors" "$out/bad/cordic" env.txt 3000
run_tb env_cordic_tb bad_cordic +vectors="$out/bad/cordic" +stall=0
[ $? -ne 0 ]
record $? "cordic fails on a wrong envelope"

for bad in aligned.hex:4100 points.hex:5000 lag.txt:700 lines.txt:3 knots.txt:3; do
  file=${bad%%:*}
  corrupt "$vectors/carry" "$out/bad/$file" "$file" "${bad##*:}"
  run_tb track_chain_tb "bad_${file%%.*}" +vectors="$out/bad/$file" +pace=3
  [ $? -ne 0 ]
  record $? "chain fails on a wrong value in $file"
done

# Plant a slow loop and two stale reads in copies of the tracker. Seven
# registers on the lag push queue the lag of block m + 2 in cycle 21 after the
# last point of block m, one cycle past its limit. Two registers on the
# correction that stage 2 reads, or three on the restart lag and integrator
# that the gain step reads, leave the value a block old when blocks follow
# back to back.
mkdir -p "$out/variants"
slow=$out/variants/tracker_slow_loop.sv
sed -e "s/^  assign lag_push  = \(.*\);$/  logic [7:0] push_late;\n  assign push_late[0] = \1;\n  always_ff @(posedge clk) push_late[7:1] <= rst ? '0 : push_late[6:0];\n  assign lag_push = push_late[7];/" \
    -e "s/^  assign push_lag  = \(.*\);$/  logic signed [LAG_BITS-1:0] lag_late [8];\n  assign lag_late[0] = \1;\n  always_ff @(posedge clk) for (int k = 1; k < 8; k++) lag_late[k] <= lag_late[k-1];\n  assign push_lag = lag_late[7];/" \
    -e "s/^  assign push_clip = \(.*\);$/  logic [7:0] clip_late;\n  assign clip_late[0] = \1;\n  always_ff @(posedge clk) clip_late[7:1] <= clip_late[6:0];\n  assign push_clip = clip_late[7];/" \
    rtl/track/tracker.sv > "$slow"
stale=$out/variants/tracker_stale_correction.sv
sed -e "s/^\(    trk_leaked\[0\] <= .*\)correction\(.*\)correction\( >>> CORR_LEAK_SHIFT);\)$/\1correction_late[1]\2correction_late[1]\3/" \
    -e "s/^  \/\/ Stage 2: join the leading ones, shift amount and the leaked correction\.$/  logic signed [CORR_BITS-1:0] correction_late [2];\n  always_ff @(posedge clk) correction_late <= '{correction, correction_late[0]};\n\n&/" \
    rtl/track/tracker.sv > "$stale"
restart=$out/variants/tracker_stale_restart.sv
sed -e "s/^  \/\/ Add both steps, and beside each add the same step to the state less its limits$/  logic signed [LAG_BITS-1:0] lag_late [3];\n  logic signed [INTEG_BITS-1:0] integ_late [3];\n  always_ff @(posedge clk) begin\n    lag_late <= '{state_lag, lag_late[0], lag_late[1]};\n    integ_late <= '{state_integ, integ_late[0], integ_late[1]};\n  end\n\n&/" \
    -e "s/^\(    integ_sum     <= INTEG_BITS'(SUM_BITS'(\)state_integ)/\1integ_late[2])/" \
    -e "s/^\(    lag_step      <= SUM_BITS'(\)state_lag)/\1lag_late[2])/" \
    rtl/track/tracker.sv > "$restart"

# Build a planted copy, run one case on it and require the named failure
planted() {
  local label=$1 changed=$2 original=$3 copy=$4 tb=$5 run=$6 pattern=$7
  shift 7
  if [ "$(diff "$original" "$copy" | grep -c '^>')" -ne "$changed" ]; then
    echo "track: the planted lines of $original were not found"
    record 1 "$label"
    return
  fi
  if [ "$original" = rtl/track/tracker.sv ]; then
    build "$tb" "$tb-$run" "$copy"
  else
    build "$tb" "$tb-$run" rtl/track/tracker.sv "$copy"
  fi
  run_tb "$tb-$run" "$run" "$@"
  [ $? -eq 1 ] && grep -q "^FAIL $tb" "$out/$run.log" && grep -q "$pattern" "$out/$run.log"
  record $? "$label"
}

planted "schedule fails on a loop one cycle too slow" 12 rtl/track/tracker.sv "$slow" track_schedule_tb \
  bad_slow_loop "blocks started more than 21 cycles" +vectors="$vectors/carry" +mode=array
planted "held line starts fail on a stale correction" 4 rtl/track/tracker.sv "$stale" track_schedule_tb \
  bad_stale_held "aligned low" +vectors="$vectors/knots" +mode=held
planted "held line starts fail on a stale restart lag" 9 rtl/track/tracker.sv "$restart" track_schedule_tb \
  bad_restart_held "aligned low" +vectors="$vectors/gap" +mode=held

# Plant a line buffer that holds a low line for 2^24 cycles and a tag compare of
# three bits, the width the record had before. The high line of release must
# then pair after 32,900 cycles, and one of tag with the tag 8 higher.
keep=$out/variants/low_line_buffer_no_release.sv
sed -e "s/^  localparam int AGE_BITS   = 15;$/  localparam int AGE_BITS   = 24;/" rtl/track/low_line_buffer.sv > "$keep"
short=$out/variants/tracker_short_tag.sv
sed -e "s/ && held_record\[b\]\.tag == hi_record\.tag;$/ \&\& held_record[b].tag[2:0] == hi_record.tag[2:0];/" \
    rtl/track/tracker.sv > "$short"

planted "release fails on a line buffer that keeps its low line" 1 rtl/track/low_line_buffer.sv "$keep" \
  track_chain_tb bad_no_release "^ERROR line 1: unpaired 0, model 1" +vectors="$vectors/release" +pace=3
planted "tag fails on a tag compare of three bits" 1 rtl/track/tracker.sv "$short" track_chain_tb \
  bad_short_tag "^ERROR line 1: unpaired 0, model 1" +vectors="$vectors/tag" +pace=3

echo "track: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
