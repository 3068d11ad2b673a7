#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/eco1/views/bonobo_idx.v}
scan=${SCAN:-build/eco1/views/bonobo_idx.scan}
work=${WORK:-build/eco1/atpg}
stil=${STIL:-build/eco1/views/bonobo_idx.stil}
seed=${SEED:-1}
threads=${THREADS:-4}

fail() {
    echo "atpg: FAIL, $1"
    exit 1
}

for file in "$netlist" "$scan"; do
    [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

THREADS=$threads sh scripts/atpg_install.sh > "$work/install.log" 2>&1 ||
    fail "the engine did not build, see $work/install.log"
tail -n 1 "$work/install.log"
start=$(date +%s)

# test model of the capture procedure
python3 scripts/atpg_model.py "$netlist" "$scan" "$work" > "$work/model.log" 2>&1 ||
    fail "the test model stopped, see $work/model.log"
cat "$work/model.log"

# patterns, fault classes and coverage
status=0
build/tools/bonobo-atpg "$work/model.txt" "$work" "$seed" "$threads" > "$work/engine.log" 2>&1 || status=$?
grep -v "random batch\|targeted\|took" "$work/engine.log"
[ "$status" -eq 0 ] || fail "the engine stopped, see $work/engine.log"
status=0
python3 scripts/atpg_report.py "$work" "$scan" "$seed" > "$work/report.log" 2>&1 || status=$?
cat "$work/report.log"
[ "$status" -eq 0 ] || fail "the report stopped, see $work/report.log"
grep -q "^atpg: test coverage" "$work/report.log" || fail "no coverage in $work/report.log"

# hand-off view
python3 scripts/stil_write.py --patterns "$work/patterns.txt" --scan "$scan" --out "$stil" \
    > "$work/stil.log" 2>&1 || fail "the STIL writer stopped, see $work/stil.log"
cat "$work/stil.log"
[ -s "$stil" ] || fail "no STIL file written"
echo "atpg: $(( $(date +%s) - start )) s from the netlist to the STIL view"
