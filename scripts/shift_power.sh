#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

database=${DATABASE:-build/bonobo_idx/final.odb}
chains=${CHAINS:-build/bonobo_idx/scan_chains.txt}
signoff=${SIGNOFF:-build/signoff/bonobo_idx}
work=${WORK:-build/shift_power}
config=signoff/bonobo_idx.toml
limits=signoff/bonobo_idx.limits.toml
cycles=${CYCLES:-500}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "shift power: FAIL, $1"
    exit 1
}

number() {
    case $1 in
        ''|*[!0-9.eE+-]*) return 1 ;;
    esac
}

for file in "$database" "$chains" "$config" "$limits" "$signoff/power/power.tcl" "$signoff/power/ports.sdc" \
    "$signoff/power/instances.tsv" tests/scan/shift_activity_tb.v tests/models/fakeram_256x128.v \
    tests/models/fakeregfile_64x64.v; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"
rm -f "$work"/layout.odb "$work"/netlist.v "$work"/cells.v "$work"/sim "$work"/shift.vcd \
    "$work"/activity.txt "$work"/instances.tsv "$work"/unannotated.txt
work=$(cd "$work" && pwd)

# libraries and parasitics of the sign-off power run
# Its script names the files under the folder it ran in, which SIGNOFF stands
# for here.
power_script=$signoff/power/power.tcl
here=$(sed -n 's/^set ::so::here "\(.*\)"$/\1/p' "$power_script")
origin=${here%/*}
[ -n "$origin" ] || fail "$power_script does not name its folder"
sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$power_script" | tr -d '"' | tr ' ' '\n' |
    sed "s|^$origin/|$signoff/|" > "$work/libraries.txt"
[ -s "$work/libraries.txt" ] || fail "$power_script names no library"
while read -r library; do
    [ -s "$library" ] || fail "$library is missing or empty"
done < "$work/libraries.txt"
spef=$(sed -n 's/^set ::so::spef "\(.*\)"$/\1/p' "$power_script" | sed "s|^$origin/|$signoff/|")
[ -n "$spef" ] || fail "$power_script reads no parasitics"
[ -s "$spef" ] || fail "$spef is missing or empty"

# workload power from sign-off
# Sign-off adds power.macro_mw to each copy of a macro on top of its Liberty
# power, so the same sum is made here from its own instance table.
awk '
    FNR == 1 { section = "" }
    /^\[/ { section = $0 }
    section == "[power]" && /^macro_mw\./ { split($0, part, /[.=]/); gsub(/[ \t]/, "", part[2]); print part[2], $NF }
' "$config" "$limits" > "$work/macro_mw.txt"
[ -s "$work/macro_mw.txt" ] || fail "$config gives no power.macro_mw"
workload=$(awk -F '\t' '
    FNR == NR { allowance[$1] = $2; next }
    FNR == 1 { next }
    NF != 6 || $6 !~ /^[0-9.eE+-]+$/ { bad = 1; exit }
    $2 in allowance { macros += $6; added += allowance[$2] / 1000; next }
    { cells += $6 }
    END { if (bad || cells <= 0) exit 1; printf "%.6e %.6e %.6e\n", cells, macros, added }
' FS=' ' "$work/macro_mw.txt" FS='\t' "$signoff/power/instances.tsv") ||
    fail "$signoff/power/instances.tsv can't be read"
set -- $workload
workload_cells=$1
workload_macros=$2
workload_added=$3

# total of the IR analysis
ir_log=$signoff/ir/VSS.log
if [ -f "$ir_log" ]; then
    ir_total=$(awk '/^Total power/ { print $NF == "W" ? $(NF - 1) : $NF; exit }' "$ir_log")
    number "$ir_total" || fail "no total power in $ir_log"
else
    ir_total=none
fi

# layout, netlist and masters
# Sign-off extracts its parasitics after renaming every instance and net whose
# name holds an escaped slash, so the layout is renamed the same way here.
cat > "$work/netlist.tcl" <<'EOF'
read_db $env(DATABASE)
set block [ord::get_db_block]
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap one $named {$one getName}] {[^\\]/}] >= 0} {
  foreach one $named {
    if {[regsub -all {\\/} [$one getName] / plain]} {
      $one rename $plain
    }
  }
}
write_db $env(WORK)/layout.odb
write_verilog $env(WORK)/netlist.v
set masters [open $env(WORK)/masters.txt w]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  puts $masters "$master $signals"
}
close $masters
EOF
DATABASE=$database WORK=$work openroad -no_init -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 ||
    fail "write_verilog stopped, see $work/netlist.log"
[ -s "$work/netlist.v" ] && [ -s "$work/layout.odb" ] || fail "no netlist written"

# cell models in every Vt
# Flop and latch outputs get 20 ps, as in the scan shift simulation, so that
# a flop deeper in the zero-delay clock tree never takes the value launched on
# the same edge.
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

while read -r master signals; do
    case $master in
        fakeram_256x128|fakeregfile_64x64) continue ;;
    esac
    grep -q "^module $master\\b" "$work/cells.v" && continue
    [ "$signals" -eq 0 ] || fail "no simulation model of $master"
    echo "module $master; endmodule" >> "$work/cells.v"
done < "$work/masters.txt"

# fill length
fill=$(awk 'NR > 1 { count[$1]++ } END { for (chain in count) if (count[chain] > most) most = count[chain]; print most + 0 }' "$chains")
[ "$fill" -gt 0 ] || fail "$chains lists no scan flop"

# shift simulation
start=$(date +%s)
iverilog -g2012 -o "$work/sim" -s shift_activity_tb tests/scan/shift_activity_tb.v "$work/netlist.v" \
    "$work/cells.v" tests/models/fakeram_256x128.v tests/models/fakeregfile_64x64.v \
    > "$work/compile.log" 2>&1 || fail "iverilog stopped, see $work/compile.log"
status=0
vvp -n "$work/sim" +vcd="$work/shift.vcd" +fill="$fill" +cycles="$cycles" > "$work/sim.log" 2>&1 || status=$?
grep "^shift activity:" "$work/sim.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status, see $work/sim.log"
grep -q "^shift activity: pass$" "$work/sim.log" || fail "no passing result in $work/sim.log"
[ -s "$work/shift.vcd" ] || fail "no activity written"
echo "shift power: $(( $(date +%s) - start )) s to simulate"

# net activity in the window
# A change to or from an unknown value counts as a transition, and an unknown
# value as half high. The macros' outputs stay unknown in shift, and the gates
# behind them are then charged as if the macro had read a one.
awk -v out="$work/activity.txt" '
    function level(value) {
        return value == "1" ? 1 : value == "0" ? 0 : 0.5
    }
    function settle(key, value) {
        if (!(key in state)) {
            state[key] = value
            since[key] = time
        } else if (state[key] != value) {
            toggles[key]++
            high[key] += level(state[key]) * (time - since[key])
            state[key] = value
            since[key] = time
        }
    }
    function flush(   key) {
        for (key in pending)
            settle(key, pending[key])
        delete pending
    }
    !body && /\$timescale/ { scaling = 1 }
    !body && scaling { text = text " " $0 }
    !body && scaling && /\$end/ {
        scaling = 0
        gsub(/\$timescale|\$end|[ \t]/, "", text)
        unit = text
        sub(/^[0-9]+/, "", unit)
        factor = substr(text, 1, length(text) - length(unit))
        exponent = unit == "s" ? 0 : unit == "ms" ? -3 : unit == "us" ? -6 : unit == "ns" ? -9 : unit == "ps" ? -12 : unit == "fs" ? -15 : 1
        if (exponent > 0 || factor == "") {
            print "unknown timescale " text > "/dev/stderr"
            exit 1
        }
        seconds = factor * 10 ^ exponent
    }
    !body && $1 == "$var" {
        id = $4
        names[id] = names[id] " " $5
        width[id] = $3
        if ($6 ~ /^\[[0-9]+:[0-9]+\]$/) {
            split(substr($6, 2, length($6) - 2), bounds, ":")
            left[id] = bounds[1]
            right[id] = bounds[2]
        }
        next
    }
    !body && /\$enddefinitions/ { body = 1; next }
    !body { next }
    /^#/ {
        flush()
        time = substr($0, 2) + 0
        if (!started) {
            start = time
            started = 1
        }
        next
    }
    /^[01xzXZ]/ {
        pending[substr($0, 2) SUBSEP 0] = tolower(substr($0, 1, 1))
        next
    }
    /^[bB]/ {
        bits = tolower(substr($1, 2))
        pad = substr(bits, 1, 1) == "1" ? "0" : substr(bits, 1, 1)
        while (length(bits) < width[$2])
            bits = pad bits
        for (position = 0; position < width[$2]; position++)
            pending[$2 SUBSEP position] = substr(bits, position + 1, 1)
        next
    }
    END {
        if (!body || !seconds) exit 1
        flush()
        length_s = (time - start) * seconds
        if (length_s <= 0) exit 1
        for (key in state) {
            high[key] += level(state[key]) * (time - since[key])
            split(key, part, SUBSEP)
            id = part[1]
            count = split(names[id], list, " ")
            for (i = 1; i <= count; i++) {
                name = list[i]
                sub(/^\\/, "", name)
                if (id in left)
                    name = name "[" (left[id] >= right[id] ? left[id] - part[2] : left[id] + part[2]) "]"
                printf "%s %.6g %.6g\n", name, toggles[key] / length_s, high[key] / (time - start) > out
            }
        }
        printf "%.6g\n", length_s * 1e9
    }
' "$work/shift.vcd" > "$work/window.txt" || fail "$work/shift.vcd can't be read"
window_ns=$(cat "$work/window.txt")
clock=$(awk '$1 == "clk" { print $2 }' "$work/activity.txt")
[ -n "$clock" ] || fail "no activity of clk in $work/shift.vcd"
awk -v rate="$clock" 'BEGIN { exit !(rate > 1.98e8 && rate < 2.02e8) }' ||
    fail "clk makes $clock transitions a second in the window, not 2e8 at 100 MHz"
echo "shift power: $(wc -l < "$work/activity.txt") nets over $window_ns ns, $(awk '$3 != 0 && $3 != 1 && $2 == 0' "$work/activity.txt" | wc -l) of them never leaving an unknown value"

# shift power at the sign-off corner
start=$(date +%s)
DATABASE=$work/layout.odb LIBRARIES=$work/libraries.txt SPEF=$spef SIGNOFF=$signoff ACTIVITY=$work/activity.txt WORK=$work \
    openroad -no_init -no_splash -threads 4 -exit scripts/shift_power.tcl > "$work/power.log" 2>&1 ||
    fail "the power run stopped, see $work/power.log"
! grep -q "^Error" "$work/power.log" || fail "$(grep -m1 "^Error" "$work/power.log")"
! grep -q "\.spef line [0-9]*, .* not found" "$work/power.log" ||
    fail "the parasitics do not fit the layout, see $work/power.log"
echo "shift power: $(( $(date +%s) - start )) s to compute power"

pins=$(awk '$1 == "PINS" { print $2 }' "$work/power.log")
shift_cells=$(awk '$1 == "POWER" { print $2 }' "$work/power.log")
shift_macros=$(awk '$1 == "POWER" { print $3 }' "$work/power.log")
number "$pins" && number "$shift_cells" && number "$shift_macros" ||
    fail "no power figures in $work/power.log"
unannotated=$(wc -l < "$work/unannotated.txt")
[ "$unannotated" -eq 0 ] ||
    fail "$unannotated of $pins pins have no activity from the simulation, see $work/unannotated.txt"

# same layout as sign-off
cut -f1 "$signoff/power/instances.tsv" | sort > "$work/signoff_names.txt"
cut -f1 "$work/instances.tsv" | sort > "$work/shift_names.txt"
cmp -s "$work/signoff_names.txt" "$work/shift_names.txt" ||
    fail "$database and the sign-off power run hold different instances"

# instances that draw more in shift
awk -F '\t' '
    FNR == 1 { file++ }
    file == 1 { allowance[$1] = $2; next }
    FNR == 1 { next }
    file == 2 { workload[$1] = $6 + allowance[$2] / 1000; next }
    $6 > workload[$1] { count++; excess += $6 - workload[$1] }
    END { printf "shift power: %d instances draw more in shift than in the workload, %.2f mW more in all\n", count, excess * 1e3 }
' FS=' ' "$work/macro_mw.txt" FS='\t' "$signoff/power/instances.tsv" "$work/instances.tsv"

# verdict
awk -v shift_cells="$shift_cells" -v shift_macros="$shift_macros" -v workload_cells="$workload_cells" \
    -v workload_macros="$workload_macros" -v workload_added="$workload_added" -v ir_total="$ir_total" '
    BEGIN {
        shift = shift_cells + shift_macros
        workload = workload_cells + workload_macros + workload_added
        printf "shift power: scan shift %.2f mW, cells %.2f, macros %.2f by Liberty\n", shift * 1e3, shift_cells * 1e3, shift_macros * 1e3
        printf "shift power: workload %.2f mW, cells %.2f, macros %.2f by Liberty and %.2f by power.macro_mw\n", workload * 1e3, workload_cells * 1e3, workload_macros * 1e3, workload_added * 1e3
        if (shift_cells <= 0 || workload <= 0) {
            print "shift power: FAIL, a power figure is zero"
            exit 1
        }
        if (ir_total == "none")
            print "shift power: no IR log, so its total is not compared"
        else {
            printf "shift power: the IR log states %.2f mW\n", ir_total * 1e3
            if (ir_total - workload > 0.005 * workload || workload - ir_total > 0.005 * workload) {
                print "shift power: FAIL, the IR log and the power table disagree"
                exit 1
            }
        }
        printf "shift power: scan shift at %.3f of the workload, cells alone at %.3f\n", shift / workload, shift_cells / workload_cells
        if (shift >= workload) {
            print "shift power: FAIL, scan shift draws more than the workload that IR drop was judged at"
            exit 1
        }
        print "shift power: pass"
    }'
