#!/bin/bash
# Known fault runs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

run=${1:-short_packets_overrun}
build=${FAULTS_BUILD:-build/faults}
limit=${FAULTS_TIMEOUT:-600}
stimulus=tests/cases/$run/stim.hex
expectation=tests/cases/$run/expect.hex

fail() {
    echo "faults: $*"
    echo "FAULTS FAIL"
    exit 1
}

# Check the tools and inputs
for tool in verilator yosys python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f design.json ] || fail "no design.json"
[ -f "$stimulus" ] || fail "no stimulus $stimulus"
[ -f "$expectation" ] || fail "no expectation $expectation"
mkdir -p "$build" || fail "cannot create $build"

# Read the design and bench settings from design.json
settings=$(python3 - <<'EOF'
import json
import shlex

design = json.load(open("design.json"))
bench = design["bench"]
arguments = ["--top-module", bench["top"], "--timescale", bench.get("timescale") or "1ns/1ps"]
for folder in (design.get("inc") or []) + (bench.get("inc") or []):
    arguments.append("-I" + folder)
for name, value in list((design.get("defines") or {}).items()) + list((bench.get("defines") or {}).items()):
    arguments.append("+define+%s=%s" % (name, value))
print("files=%s" % shlex.quote(" ".join(design["files"] + bench["files"])))
print("options=%s" % shlex.quote(" ".join(arguments)))
print("top=%s" % shlex.quote(bench["top"]))
print("period=%s" % shlex.quote(str(design["clocks"][0]["period_ns"])))
EOF
) || fail "cannot read the settings of design.json"
eval "$settings"
for file in $files macros/*.sv; do
    [ -f "$file" ] || fail "missing source file $file"
done
echo "faults: $(echo $files | wc -w) design and bench files from design.json, macro models from macros/"

# Model the kit cells that the RTL instantiates: the flops from the sequential Liberty, and the clock gate,
# which the Liberty reader leaves out, as a latch on the low clock phase
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
[ -f "$liberty" ] || fail "no Liberty $liberty"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" > "$build/yosys.log" 2>&1 \
    || fail "yosys could not read the Liberty, see $build/yosys.log"
cat > "$build/clock_gate_cell.v" <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    logic enable_latch;
    always_latch begin
        if (!CLK) enable_latch = ENA | SE;
    end
    assign GCLK = CLK & enable_latch;
endmodule
EOF

# Build with four threads
echo "faults: building $top with verilator"
# shellcheck disable=SC2086
timeout 1200 verilator --binary --timing -j 4 $options -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o bench $files macros/*.sv "$build/cells.v" "$build/clock_gate_cell.v" > "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; fail "verilator failed, see $build/build.log"; }

# Run to the end of the burst, past the bench's usual stop after five mismatches, so that its report comes out
echo "faults: running +test=$run"
timeout "$limit" "$build/obj/bench" +test="$run" +mismatch_limit=100000 +period_ns="$period" > "$build/$run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the run timed out after $limit s"

# Show the first mismatches of each kind and the verdict
mismatches=$(grep -c "^MISMATCH" "$build/$run.log")
grep "^MISMATCH" "$build/$run.log" | grep "phy_data" | head -n 5
grep "^MISMATCH" "$build/$run.log" | grep "phy_burst_en" | head -n 3
grep "^MISMATCH" "$build/$run.log" | grep -v "phy_data\|phy_burst_en" | head -n 10
echo "faults: $mismatches MISMATCH lines in $build/$run.log"
grep "^summary\|^BENCH\|^burst report" "$build/$run.log"

# Compare the burst's beats with its grant, from the expected and seen burst reports
python3 - "$build/$run.log" <<'EOF'
import re
import sys

log = open(sys.argv[1]).read()
reports = 0
for match in re.finditer(r"status kind 2 expected (.*) seen (.*)", log):
    expected = re.findall(r"[0-9a-f]{8}", match.group(1))
    seen = re.findall(r"[0-9a-f]{8}", match.group(2))
    if len(expected) == 5 and len(seen) == 5:
        reports += 1
        alloc = int(seen[0], 16) >> 14 & 0x3FFF
        print("faults: burst of Alloc-ID %d ran %d beats against its grant of %d beats"
              % (alloc, int(seen[4], 16) & 0xFFFF, int(expected[4], 16) & 0xFFFF))
if reports == 0:
    print("faults: no burst report differs from the model's")
EOF

# Judge the run
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^MISMATCH" "$build/$run.log" && fail "$run has mismatches, a known fault (design review, row C8)"
grep -q "^BENCH FAIL" "$build/$run.log" && fail "$run failed"
# Verilator closes the log with its own lines, each beginning with a dash
[ "$(grep -v "^- " "$build/$run.log" | tail -n 1)" = "BENCH PASS" ] || fail "the run did not end with BENCH PASS"
echo "faults: $run passed"
