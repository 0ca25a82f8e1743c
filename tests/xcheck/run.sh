#!/bin/sh
# Four-state control output check in Icarus

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

run=${1:-g50_basic}
cycles=${2:-3000}
build=build/xcheck
stimulus=tests/cases/$run/stim.hex

fail() {
    echo "xcheck: $*"
    echo "XCHECK FAIL"
    exit 1
}

# Check the tools and inputs
command -v iverilog >/dev/null 2>&1 || fail "iverilog is not installed"
command -v vvp >/dev/null 2>&1 || fail "vvp is not installed"
command -v python3 >/dev/null 2>&1 || fail "python3 is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no kit cell models in $kit"
[ -f "$stimulus" ] || fail "no stimulus $stimulus"

mkdir -p "$build/kit" || fail "cannot create $build"

# Take the design files from design.json, else the package first and then rtl/
if [ -f design.json ]; then
    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read the file list of design.json"
    echo "xcheck: design files from design.json"
else
    design="rtl/redshank_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/redshank_pkg.sv$' | tr '\n' ' ')"
    echo "xcheck: no design.json, design files from rtl/"
fi
for file in $design; do
    [ -f "$file" ] || fail "missing design file $file"
done

# Copy the kit cell models under the LVT names that the wrappers use
# The kit ships its Verilog for RVT only, and the cells of both flavours have the same function.
libraries=""
for source in "$kit"/asap7sc7p5t_*_RVT_*.v; do
    target=$build/kit/$(basename "$source" | sed 's/_RVT_/_LVT_/')
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$source" > "$target" || fail "cannot copy $source"
    libraries="$libraries -l $target"
done

# Build
echo "xcheck: building with iverilog"
# shellcheck disable=SC2086
iverilog -g2012 -gspecify -o "$build/xcheck.vvp" -s redshank_utc_xcheck_tb \
    $libraries $design macros/*.sv tests/xcheck/redshank_utc_xcheck_tb.sv \
    > "$build/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path\|Timing checks are not supported" "$build/build.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $build/build.log"

# Run
echo "xcheck: running $run for $cycles cycles"
timeout 1200 vvp -n "$build/xcheck.vvp" +stim="$stimulus" +cycles="$cycles" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
tail -n 3 "$build/run.log" | grep -q "^XCHECK PASS$" || fail "the run did not pass"
echo "xcheck: passed"
