#!/bin/bash
# Top-level testbench run
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: tb/run_top.sh CASE [+plusarg ...]" >&2
  exit 2
fi
CASE=$1
shift
BUILD=${TOP_BUILD:-build/tb-top}
OUT=$BUILD/${TOP_RUN:-$CASE}
SIM=$BUILD/sim

# Set COVERAGE=1 to count line coverage of the RTL in a build of its own
COVERAGE=${COVERAGE:-0}
COVER_FLAGS=""
if [ "$COVERAGE" = 1 ]; then
  SIM=$BUILD/sim-coverage
  COVER_FLAGS="--coverage-line +define+COVERAGE_RUN"
fi
mkdir -p "$OUT" "$SIM"

# Check the inputs
if [ ! -f "tests/cases/$CASE.json" ]; then
  echo "run_top: tests/cases/$CASE.json is missing"
  exit 1
fi
if [ ! -f rtl/top/ivus_top.sv ]; then
  echo "run_top: rtl/top/ivus_top.sv is missing"
  exit 1
fi

# Write the vectors
echo "run_top: writing vectors for $CASE"
rm -f "$OUT"/windows.* "$OUT"/expected.* "$OUT"/tb_config.txt
python3 -m model.vectors "tests/cases/$CASE.json" "$OUT" || {
  echo "run_top: vector writer failed"
  exit 1
}

# Build the testbench when a source changed
# Put every package first, since a package must be read before its users
LIST=$(python3 flow/files.py --sim) || exit 1
RTL="$(printf '%s\n' $LIST | grep '_pkg\.sv$') $(printf '%s\n' $LIST | grep -v '_pkg\.sv$')"
TB="tb/tb_pkg.sv tb/align_pkg.sv tb/pim_model.sv tb/encoder_model.sv tb/rgmii_phy.sv tb/rgmii_host.sv tb/tb_top.sv tb/assert/crossing_checks.sv tb/assert/pairing_checks.sv"
STAMP=$(cat $RTL $TB tb/*.svh rtl/gen/*.hex 2>/dev/null | sha1sum | cut -d' ' -f1)

# Let one run build at a time
exec 9>"$SIM/lock"
flock 9
if [ ! -x "$SIM/tb_top" ] || [ "$(cat "$SIM/stamp" 2>/dev/null)" != "$STAMP" ]; then
  echo "run_top: building with Verilator"
  rm -f "$SIM/stamp"
  start=$(date +%s)
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_top $COVER_FLAGS \
    +define+DESIGN_PROBES \
    -Irtl/gen -Itb -j 8 --Mdir "$SIM/obj" -o ../tb_top $RTL $TB >"$SIM/build.log" 2>&1
  status=$?
  grep -E "^%(Warning|Error)" "$SIM/build.log" | sort | uniq -c | sort -rn | head -20
  if [ $status -ne 0 ] || [ ! -x "$SIM/tb_top" ]; then
    echo "run_top: build failed, see $SIM/build.log"
    exit 1
  fi
  echo "$STAMP" >"$SIM/stamp"
  echo "run_top: built in $(( $(date +%s) - start )) s"
fi


# Run a copy, so that a later build cannot change the binary under this run
cp "$SIM/tb_top" "$OUT/tb_top"
flock -u 9

# Run from the repository root so that the memory images are found
echo "run_top: running $CASE"
start=$(date +%s)
"$OUT/tb_top" +vectors="$OUT" +verilator+coverage+file+"$OUT/coverage.dat" "$@" 2>&1 | tee "$OUT/run.log"
status=${PIPESTATUS[0]}
echo "run_top: $CASE finished in $(( $(date +%s) - start )) s with status $status"

# Summarise the line coverage of the RTL
if [ "$COVERAGE" = 1 ] && [ -f "$OUT/coverage.dat" ]; then
  verilator_coverage --annotate "$OUT/coverage" --annotate-min 1 "$OUT/coverage.dat" | tail -1
  verilator_coverage --write-info "$OUT/coverage.info" "$OUT/coverage.dat"
  python3 - "$OUT/coverage.info" <<'PYTHON'
import sys
hit = total = 0
name = ""
for line in open(sys.argv[1]):
    if line.startswith("SF:"):
        name = line[3:].strip()
    elif line.startswith("DA:") and name.startswith("rtl/"):
        total += 1
        hit += int(line[3:].split(",")[1]) > 0
print(f"run_top: RTL line coverage {100 * hit / max(total, 1):.1f}% ({hit} of {total} lines)")
PYTHON
fi
if [ $status -ne 0 ]; then
  echo "run_top: $CASE FAILED"
  exit 1
fi
# Fail on a window violation while aligned, also where a raised error limit let the run go on.
# Violations during the scan are expected and only counted.
if grep -q -E "^%Error.*IDDRX1F (setup|hold) violation|IDDRX1F violations while aligned" "$OUT/run.log"; then
  echo "run_top: $CASE broke the IDDRX1F setup or hold window while aligned"
  exit 1
fi
if ! grep -q "^top-level test PASSED" "$OUT/run.log"; then
  echo "run_top: $CASE did not report a pass"
  exit 1
fi
echo "run_top: $CASE passed"
