#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/eco1/views/bonobo_idx.v}
scan=${SCAN:-build/eco1/views/bonobo_idx.scan}
patterns=${PATTERNS:-build/eco1/atpg/patterns.txt}
faults=${FAULTS:-build/eco1/atpg/fault_sample.txt}
stil=${STIL:-}
work=${WORK:-build/eco1/pattern_sim}
threads=${THREADS:-4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "pattern sim: FAIL, $1"
    exit 1
}

for file in "$netlist" "$scan" "$patterns" "$faults" tests/scan/pattern_tb.sv tests/models/fakeram_256x128.v \
    tests/models/fakeregfile_64x64.v; do
    [ -f "$file" ] || fail "$file is missing"
done
command -v verilator > /dev/null || fail "verilator is not installed"
mkdir -p "$work"
rm -rf "$work/good" "$work/faulty" "$work/flipped" "$work"/*.log "$work"/*.stil "$work"/*.vectors

# STIL and its tester cycles
# When STIL names the STIL view, that file is simulated. It must equal the
# writer's output for the patterns, so that the copy with a flipped bit below
# differs from it in that bit alone.
python3 scripts/stil_write.py --patterns "$patterns" --scan "$scan" --out "$work/bonobo_idx.stil" ||
    fail "the STIL writer stopped"
if [ -n "$stil" ]; then
    [ -f "$stil" ] || fail "$stil is missing"
    cmp -s "$stil" "$work/bonobo_idx.stil" || fail "$stil is not the STIL file of $patterns"
    echo "pattern sim: simulating $stil"
else
    stil=$work/bonobo_idx.stil
fi
python3 scripts/stil_vectors.py "$stil" "$work/bonobo_idx.vectors" || fail "the STIL file could not be expanded"

# cell models, and a netlist copy that holds one sampled pin at a time through fault_select
# The self-check fault holds a tie cell's output at its own value, so it can
# never fail a compare. It is run once as if detected, and the campaign must
# then fail.
tie=$(awk '$1 ~ /^TIEHIx1_ASAP7_75t_/ { print $2; exit }' "$netlist" | sed -e 's/^\\//' -e 's/\[/\\[/g' -e 's/\]/\\]/g')
[ -n "$tie" ] || fail "no TIEHIx1 cell for the self-check fault"
{ cat "$faults"; echo; echo "fault self_check $tie H 1 DT chain"; } > "$work/faults_sample.txt"
mkdir -p "$work/good" "$work/faulty"
python3 scripts/pattern_netlist.py --netlist "$netlist" --cells "$cells" --models "$work/cells.v" \
    --ports "$work/good/pattern_ports.vh" --faults "$work/faults_sample.txt" \
    --macros tests/models/fakeram_256x128.v tests/models/fakeregfile_64x64.v \
    --fault-netlist "$work/faulty/bonobo_idx.v" --fault-ports "$work/faulty/pattern_ports.vh" \
    --fault-list "$work/faults.list" || fail "the netlist could not be prepared"
self_check=$(awk '$2 == "self_check" { print $1 }' "$work/faults.list")
last_fault=$(( self_check - 1 ))

# compile the final netlist as it is, and its copy with the fault selects
compile() {
    name=$1
    shift
    start=$(date +%s)
    verilator --binary --timing -j "$threads" --threads 1 -O3 -Wno-fatal -Wno-lint -Wno-style \
        -I"$work/$name" --top-module pattern_tb -o pattern_sim -Mdir "$work/$name" \
        tests/scan/pattern_tb.sv "$@" "$work/cells.v" tests/models/fakeram_256x128.v \
        tests/models/fakeregfile_64x64.v > "$work/compile_$name.log" 2>&1 ||
        fail "verilator stopped, see $work/compile_$name.log"
    echo "pattern sim: $name netlist compiled in $(( $(date +%s) - start )) s"
}
compile good "$netlist"
compile faulty "$work/faulty/bonobo_idx.v"

# every pattern on the final netlist
cycles=$(grep -c '^v ' "$work/bonobo_idx.vectors")
start=$(date +%s.%N)
status=0
"$work/good/pattern_sim" +vectors="$work/bonobo_idx.vectors" > "$work/good.log" 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
grep "^pattern sim: STIL pattern [0-9]* mismatch\|^pattern sim: STIL pattern [0-9]*, " "$work/good.log" | head -40 || true
grep "^pattern sim: [0-9]* patterns applied" "$work/good.log" || fail "no result line in $work/good.log"
awk -v cycles="$cycles" -v seconds="$seconds" \
    'BEGIN { printf "pattern sim: %d tester cycles in %.1f s, %.0f cycles per second\n", cycles, seconds, cycles / seconds }'
[ "$status" -eq 0 ] && grep -q "^pattern sim: PASS$" "$work/good.log" ||
    fail "the final netlist does not pass its patterns, see $work/good.log"

# again from a random start in every flop, latch and memory
# The simulation has two states only, so a pattern whose expected values
# rest on a state that no load sets shows here rather than as an X.
status=0
"$work/good/pattern_sim" +vectors="$work/bonobo_idx.vectors" +verilator+rand+reset+2 +verilator+seed+5 \
    > "$work/good_random.log" 2>&1 || status=$?
grep -q "^pattern sim: [0-9]* patterns applied" "$work/good_random.log" || fail "no result line in $work/good_random.log"
grep "^pattern sim: [0-9]* patterns applied" "$work/good_random.log" | sed 's/$/, from a random start/'
[ "$status" -eq 0 ] && grep -q "^pattern sim: PASS$" "$work/good_random.log" ||
    fail "the patterns do not pass from a random start, see $work/good_random.log"

# seen failing: the first known unload bit of the first ATPG pattern flipped
mkdir -p "$work/flipped"
awk '
    /^cell / { cell[cells++] = $2 }
    /^unload / && !done {
        for (i = 1; i <= length($2); i++) {
            c = substr($2, i, 1)
            if (c == "0" || c == "1") {
                $2 = substr($2, 1, i - 1) (1 - c) substr($2, i + 1)
                printf "%d %s\n", pattern, cell[i - 1] > "/dev/stderr"
                done = 1
                break
            }
        }
    }
    /^pattern / { pattern = $2 }
    { print }
' "$patterns" > "$work/flipped/patterns.txt" 2> "$work/flipped/flip.txt"
[ -s "$work/flipped/flip.txt" ] || fail "no known unload bit to flip"
python3 scripts/stil_write.py --patterns "$work/flipped/patterns.txt" --scan "$scan" \
    --out "$work/flipped/bonobo_idx.stil" > "$work/flipped/stil.log" || fail "the STIL writer stopped on the copy"
python3 scripts/stil_vectors.py "$work/flipped/bonobo_idx.stil" "$work/flipped/bonobo_idx.vectors" > /dev/null ||
    fail "the copy could not be expanded"
if "$work/good/pattern_sim" +vectors="$work/flipped/bonobo_idx.vectors" > "$work/flipped.log" 2>&1; then
    fail "the simulation passed with a flipped unload bit, see $work/flipped.log"
fi
flipped_pattern=$(awk '{ print $1 + 1 }' "$work/flipped/flip.txt")
grep -q "^pattern sim: STIL pattern $flipped_pattern mismatch" "$work/flipped.log" ||
    fail "the flipped bit did not fail STIL pattern $flipped_pattern, see $work/flipped.log"
echo "pattern sim: seen failing on a copy with the unload bit of $(awk '{ print $2 }' "$work/flipped/flip.txt")" \
    "flipped in ATPG pattern $(( flipped_pattern - 1 )):"
grep "^pattern sim: STIL pattern $flipped_pattern mismatch\|^pattern sim: [0-9]* patterns applied" "$work/flipped.log"

# faults, every fourth one in each process
# A fault without a pattern runs the whole set until its first mismatch.
total=$(( last_fault + 1 ))
parts=$threads
[ "$total" -ge "$parts" ] || parts=$total
start=$(date +%s)
pids=""
for part in $(seq 0 $(( parts - 1 ))); do
    "$work/faulty/pattern_sim" +vectors="$work/bonobo_idx.vectors" +faults="$work/faults.list" \
        +last="$last_fault" +parts="$parts" +part="$part" > "$work/faults_$part.log" 2>&1 &
    pids="$pids $!"
done
failed_parts=0
for pid in $pids; do
    wait "$pid" || failed_parts=$(( failed_parts + 1 ))
done
cat "$work"/faults_*.log | grep "^fault " | grep -v "^fault sim:" | sort -V -k 2,2 > "$work/faults_result.txt" || true
cat "$work/faults_result.txt"
run=$(wc -l < "$work/faults_result.txt")
detected=$(grep -c ": failed at STIL pattern" "$work/faults_result.txt" || true)
missed=$(grep ' \(DT\|DC\) [^:]*: passed' "$work/faults_result.txt" || true)
echo "pattern sim: $run of $total faults run in $(( $(date +%s) - start )) s, $detected failed a compare"
for kind in DT DC UT UB UR AU ND; do
    count=$(grep -c " $kind [^:]*:" "$work/faults_result.txt" || true)
    caught=$(grep -c " $kind [^:]*: failed" "$work/faults_result.txt" || true)
    [ "$count" -eq 0 ] || echo "pattern sim: class $kind, $count faults, $caught failed a compare"
done
if [ -n "$missed" ]; then
    echo "$missed"
    fail "faults of class DT or DC passed every compare, see $work/faults_result.txt"
fi
[ "$failed_parts" -eq 0 ] || fail "a fault simulation stopped, see $work/faults_*.log"
[ "$run" -eq "$total" ] || fail "$run of $total faults were run"

# seen failing: the self-check fault, which changes nothing, counted as detected
if "$work/faulty/pattern_sim" +vectors="$work/bonobo_idx.vectors" +faults="$work/faults.list" \
    +first="$self_check" +last="$self_check" > "$work/self_check.log" 2>&1; then
    fail "the fault simulation passed a DT fault that cannot fail, see $work/self_check.log"
fi
echo "pattern sim: seen failing on the self-check fault:"
grep "^fault self_check\|^fault sim: [0-9]* faults" "$work/self_check.log"

echo "pattern sim: PASS, $(grep "^pattern sim: [0-9]* patterns applied" "$work/good.log" | \
    sed 's/^pattern sim: //'), $run faults"
