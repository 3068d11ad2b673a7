#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/eco1/views/bonobo_idx.v}
scan=${SCAN:-build/eco1/views/bonobo_idx.scan}
work=${WORK:-build/eco1/pattern_reference}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "pattern reference: FAIL, $1"
    exit 1
}

for file in "$netlist" "$scan" tests/scan/pattern_reference_tb.v tests/models/fakeram_256x128.v \
    tests/models/fakeregfile_64x64.v; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
rm -f "$work/cells.v" "$work/sim" "$work/patterns.txt" "$work/faults.txt"

# kit cell models in every Vt, as the scan shift simulation builds them
for flavor in R L SL; do
    for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
        sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavor/g" \
            -e 's/^\([[:space:]]*\)buf (QN, int_fwire_IQN);/\1buf #0.02 (QN, int_fwire_IQN);/' \
            -e 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.02 (Q, int_fwire_IQ);/' \
            "$file"
    done
done | awk '
    /^primitive / { split($2, word, "[ (]"); skip = (word[1] in seen); seen[word[1]] = 1 }
    !skip { print }
    /^endprimitive/ { skip = 0 }
' > "$work/cells.v"

python3 scripts/pattern_reference.py cells "$scan" "$work/pattern_reference_cells.vh" ||
    fail "no scan flop list"

# Icarus with the kit's own tables gives the values that the ATPG would expect,
# read at the flops rather than through the chains.
start=$(date +%s)
iverilog -g2012 -I "$work" -o "$work/sim" -s pattern_reference_tb tests/scan/pattern_reference_tb.v "$netlist" \
    "$work/cells.v" tests/models/fakeram_256x128.v tests/models/fakeregfile_64x64.v \
    > "$work/compile.log" 2>&1 || fail "iverilog stopped, see $work/compile.log"
(cd "$work" && vvp -n sim +seed="${SEED:-1}" > sim.log 2>&1) || fail "the simulation stopped, see $work/sim.log"
grep -c "^pattern reference: pattern" "$work/sim.log" | grep -qx 6 || fail "fewer than 6 patterns, see $work/sim.log"
echo "pattern reference: 6 patterns in $(( $(date +%s) - start )) s"

# unknown values are not compared
sed -i -e '/^\(measure\|unload\) /{s/[xz]/X/g}' "$work/patterns.txt"
if grep -q '^\(load\|force\) .*[xz]' "$work/patterns.txt"; then
    fail "an unknown value in a load or force line of $work/patterns.txt"
fi

python3 scripts/pattern_reference.py faults "$work/patterns.txt" "$scan" "$netlist" "$work/faults.txt"
echo "pattern reference: wrote $work/patterns.txt and $work/faults.txt"
