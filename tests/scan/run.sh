#!/bin/sh
# Scan shift simulation

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

netlist=${1:-build/redshank_utc/views/redshank_utc.v}
chains=${2:-build/redshank_utc/scan_chains.txt}
build=${SCAN_BUILD:-build/scan}

fail() {
    echo "scan: $*"
    echo "SCAN FAIL"
    exit 1
}

# Check the tools and inputs
for tool in verilator yosys python3; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
mkdir -p "$build" || fail "cannot create $build"
echo "scan: netlist $netlist"
echo "scan: chains $chains"

# Read the cell models from the slow corner's Liberty of both flavours. The Liberty reader leaves out the clock
# gate, whose model the bench generator writes.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        for file in "$liberty"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*; do
            [ -f "$file" ] || fail "no Liberty for $group $flavour"
            plain=$build/$(basename "$file" .gz)
            case $file in
                *.gz) gzip -dc "$file" > "$plain" || fail "cannot read $file" ;;
                *) cp "$file" "$plain" || fail "cannot read $file" ;;
            esac
            commands="$commands read_liberty -ignore_miss_func $plain;"
        done
    done
done
echo "scan: reading cell models from Liberty"
yosys -q -p "$commands write_verilog -noattr $build/cells.v" > "$build/yosys.log" 2>&1 \
    || fail "yosys could not read the Liberty, see $build/yosys.log"

# Write the bench for this chain list
python3 tests/scan/make_bench.py "$chains" "$netlist" "$build/cells.v" macros/*.sv --out "$build" \
    || fail "cannot write the bench"

# Build with four threads
echo "scan: building with verilator"
verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -fno-inline \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --output-split-cfuncs 2000 -CFLAGS -O0 --Mdir "$build/obj" -o scan_shift \
    "$build/cells.v" "$build/extra_cells.v" macros/*.sv "$netlist" "$build/scan_shift_tb.sv" \
    > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "verilator failed, see $build/build.log"; }

# Run
echo "scan: running"
timeout 1800 "$build/obj/scan_shift" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^SCAN PASS$" "$build/run.log" || fail "the run did not pass"
echo "scan: passed"
