#!/bin/sh
# usage: scripts/eco1_check_short.sh [ROUTED_FOLDER [SCRATCH_FOLDER]]
set -eu
caller=$(pwd)
cd "$(dirname "$0")/.."
root=$(pwd)

absolute() {
    case $1 in
        /*) echo "$1" ;;
        *) echo "$caller/$1" ;;
    esac
}

routed=$(absolute "${1:-$root/build/eco1}")
scratch=$(absolute "${2:-$root/build/eco1_check_short}")
start_db=${START_DB:-$routed/../bonobo_idx/final.odb}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
openroad="openroad -no_init -no_splash -threads ${THREADS:-4} -exit"

fail() {
    echo "eco1 check short: FAIL, $1"
    exit 1
}

for file in "$routed/7_2_routed.odb" "$routed/7_touched_nets.txt" "$start_db"; do
    [ -f "$file" ] || fail "$file is missing"
done
[ "$scratch" != "$routed" ] || fail "the scratch folder is the routed folder"

copy() {
    rm -rf "${scratch:?}/$1"
    mkdir -p "$scratch/$1"
    cp "$routed/7_2_routed.odb" "$routed/7_touched_nets.txt" "$scratch/$1/"
    if [ -f "$routed/7_patched.txt" ]; then
        cp "$routed/7_patched.txt" "$scratch/$1/"
    fi
}

# the check session with the settings that make eco1 gives it
check() {
    start=$(date +%s)
    status=0
    ECO_PHASE=check START_DB=$start_db WORK=$scratch/$1 FLOW_SDC=$root/constraints/func.sdc \
        RCX_RULES=$flow_home/platforms/asap7/rcx_patterns.rules \
        DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*' \
        $openroad -log "$scratch/$1/check.log" flow/eco1.tcl > "$scratch/$1/check.out" 2>&1 || status=$?
    [ -f "$scratch/$1/check.log" ] || fail "the $1 check wrote no log"
    echo "eco1 check short: $1 check ended with status $status in $(($(date +%s) - start)) s"
}

# unchanged copy
copy clean
check clean
[ "$status" -eq 0 ] || fail "the check of the unchanged copy ended with status $status, see $scratch/clean/check.log"

# copy with a short between a new and a held net
copy short
DATABASE=$scratch/short/7_2_routed.odb TOUCHED=$scratch/short/7_touched_nets.txt RESULT=$scratch/short/short_nets.txt \
    $openroad -log "$scratch/short/draw.log" scripts/eco1_check_short.tcl > "$scratch/short/draw.out" 2>&1 ||
    fail "the short was not drawn, see $scratch/short/draw.log"
grep '^eco1 check short:' "$scratch/short/draw.log"
new_net=$(sed -n 1p "$scratch/short/short_nets.txt")
held_net=$(sed -n 2p "$scratch/short/short_nets.txt")
[ -n "$new_net" ] && [ -n "$held_net" ] || fail "no nets in $scratch/short/short_nets.txt"

check short
case $status in
    0 | 4) fail "the check of the shorted copy ended with status $status, see $scratch/short/check.log" ;;
esac
line=$(grep -m 1 '^eco1: FAIL, no patch mends ' "$scratch/short/check.log" || true)
case $line in
    *"$new_net"*) ;;
    *) fail "the check did not name $new_net, see $scratch/short/check.log" ;;
esac
case $line in
    *"$held_net"*) ;;
    *) fail "the check did not name $held_net, see $scratch/short/check.log" ;;
esac
echo "  $line"
echo "eco1 check short: the check failed on the short as it should"
