#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

database=${DATABASE:-build/bonobo_idx/final.odb}
chains=${CHAINS:-build/bonobo_idx/scan_chains.txt}
work=${WORK:-build/scan/sim}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "scan shift: FAIL, $1"
    exit 1
}

for file in "$database" "$chains" tests/scan/scan_shift_tb.v tests/models/fakeram_256x128.v \
    tests/models/fakeregfile_64x64.v; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
rm -f "$work/netlist.v" "$work/masters.txt" "$work/cells.v" "$work/chains.hex" "$work/sim"

# netlist and the masters it uses
cat > "$work/netlist.tcl" <<EOF
read_db $database
write_verilog $work/netlist.v
set masters [open $work/masters.txt w]
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[\$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster \$master] getMTerms] {
    if {[\$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  puts \$masters "\$master \$signals"
}
close \$masters
EOF
openroad -no_init -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 ||
    fail "write_verilog stopped, see $work/netlist.log"
[ -s "$work/netlist.v" ] || fail "no netlist written"

# cell models in every Vt
# The kit's models exist in RVT only, and the other flavors have the same
# function. The UDP tables repeat in each file, so each is kept once.
# Flop and latch outputs get 20 ps, so that a capturing flop deeper in the
# zero-delay clock tree can never take the value launched on the same edge.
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

# masters without a model: physical cells get an empty module, others fail
while read -r master signals; do
    case $master in
        fakeram_256x128|fakeregfile_64x64) continue ;;
    esac
    grep -q "^module $master\\b" "$work/cells.v" && continue
    [ "$signals" -eq 0 ] || fail "no simulation model of $master"
    echo "module $master; endmodule" >> "$work/cells.v"
done < "$work/masters.txt"

# latency and parity of each chain
# Every scan flop inverts. A chain that begins on falling-edge flops takes its
# first bit on the falling edge of the cycle in which it is driven, so it is
# one cycle shorter than its flop count.
awk '
    NR == 1 { next }
    { count[$1]++; if ($2 == 0) falling[$1] = ($4 ~ /_fall$/) }
    END {
        for (chain = 0; chain < 24; chain++) {
            if (!(chain in count)) exit 1
            printf "%08x\n", (count[chain] - falling[chain]) * 2 + count[chain] % 2
        }
    }
' "$chains" > "$work/chains.hex" || fail "$chains does not list all 24 chains"

start=$(date +%s)
iverilog -g2012 -o "$work/sim" -s scan_shift_tb tests/scan/scan_shift_tb.v "$work/netlist.v" \
    "$work/cells.v" tests/models/fakeram_256x128.v tests/models/fakeregfile_64x64.v \
    > "$work/compile.log" 2>&1 || fail "iverilog stopped, see $work/compile.log"
status=0
vvp -n "$work/sim" +chains="$work/chains.hex" > "$work/sim.log" 2>&1 || status=$?
grep "^scan shift:" "$work/sim.log" || true
echo "scan shift: $(( $(date +%s) - start )) s to compile and run"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $work/sim.log"
grep -q "^scan shift: 24 passed, 0 failed$" "$work/sim.log" || fail "no passing result in $work/sim.log"
