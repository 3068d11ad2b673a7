#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

database=${DATABASE:-build/bonobo_idx/final.odb}
chains=${CHAINS:-build/bonobo_idx/scan_chains.txt}
work=${WORK:-build/bonobo_idx/handoff_faults}
openroad="openroad -no_init -no_splash -threads ${THREADS:-4} -exit"
sdc=$(pwd)/constraints/scan_shift.sdc

fail() {
    echo "handoff faults: FAIL, $1"
    exit 1
}

for file in "$database" "$chains" "$sdc"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# must_fail NAME PATTERN LOG COMMAND...: the command must fail and print PATTERN
must_fail() {
    name=$1
    pattern=$2
    log=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        fail "$name passed, see $log"
    fi
    grep -q -- "$pattern" "$log" || fail "$name failed without '$pattern', see $log"
    echo "handoff faults: $name failed as it should"
    grep -m 3 "FAIL" "$log" | sed 's/^/  /'
}

# pin order: the clean view must pass before its faults count
DATABASE=$database PINS=$work/clean.pins $openroad scripts/pin_order_view.tcl > "$work/pins_clean.log" 2>&1 ||
    fail "the pin order view of $database does not pass, see $work/pins_clean.log"
echo "handoff faults: clean pin order passes"

# two neighbouring ports swapped
awk '$1 == "s_axis_tdata[17]" { $1 = "s_axis_tdata[18]"; print; next }
     $1 == "s_axis_tdata[18]" { $1 = "s_axis_tdata[17]"; print; next }
     { print }' "$work/clean.pins" > "$work/swapped.pins"
must_fail "swapped ports" "the plan has s_axis_tdata" "$work/pins_swapped.log" \
    env -u DATABASE PINS="$work/swapped.pins" $openroad scripts/pin_order_view.tcl

# a pin moved onto its neighbour
next_y=$(awk '$1 == "apb_pwdata[5]" { print $6 }' "$work/clean.pins")
[ -n "$next_y" ] || fail "no apb_pwdata[5] row in $work/clean.pins"
awk -v y="$next_y" '$1 == "apb_pwdata[4]" { $6 = y } { print }' "$work/clean.pins" > "$work/moved.pins"
must_fail "pin moved onto its neighbour" "overlap on M4" "$work/pins_moved.log" \
    env -u DATABASE PINS="$work/moved.pins" $openroad scripts/pin_order_view.tcl

# a west pin moved into the die, off its edge
awk '$1 == "tap_tdo" { $5 = "1.096" } { print }' "$work/clean.pins" > "$work/inside.pins"
must_fail "pin moved off its edge" "tap_tdo is given the west edge" "$work/pins_inside.log" \
    env -u DATABASE PINS="$work/inside.pins" $openroad scripts/pin_order_view.tcl

# scan chains: the clean trace must pass before its faults count
scan_view() {
    env DATABASE="$1" CHAINS="$2" SDC="$sdc" SCAN="$3" $openroad scripts/scan_chain_view.tcl
}
scan_view "$database" "$chains" "$work/clean.scan" > "$work/scan_clean.log" 2>&1 ||
    fail "the scan chain view of $database does not pass, see $work/scan_clean.log"
echo "handoff faults: clean scan chains pass"

# a chain list that disagrees: two flops of chain 3 in the wrong order
awk '$1 == 3 && $2 == 10 { held = $0; next }
     $1 == 3 && $2 == 11 { print "3 10 " $3 " " $4; split(held, field, " "); print "3 11 " field[3] " " field[4]; next }
     { print }' "$chains" > "$work/disagreeing_chains.txt"
must_fail "disagreeing chain list" "chain 3 position 10 traces to" "$work/scan_list.log" \
    scan_view "$database" "$work/disagreeing_chains.txt" "$work/disagreeing.scan"

# databases with one fault each
cat > "$work/faults.tcl" <<'EOF'
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
if {$::env(FAULT) eq "lockup"} {
  # the lockup latch of chain 16 is bypassed and removed
  set latch [$block findInst scan_lockup_chain16_0]
  if {$latch eq "NULL"} {
    error "no scan_lockup_chain16_0 in the database"
  }
  set data [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} {
      $iterm disconnect
      $iterm connect $data
    }
  }
  odb::dbInst_destroy $latch
  odb::dbNet_destroy $output
} else {
  # flop at position 100 of chain 7
  set list [open $::env(FAULT_CHAINS)]
  set name ""
  while {[gets $list line] >= 0} {
    if {[regexp {^7 100 (\S+) } $line -> name]} {
      break
    }
  }
  close $list
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "no flop at position 100 of chain 7"
  }
  set scan_input [$flop findITerm SI]
  if {$::env(FAULT) eq "open"} {
    # its scan input left open
    $scan_input disconnect
  } else {
    # an inverter in front of its scan input
    set previous [$scan_input getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_fault_inverter]
    set inverted [odb::dbNet_create $block scan_fault_inverted]
    $scan_input disconnect
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $inverted
    $scan_input connect $inverted
  }
}
write_db $::env(FAULT_DATABASE)
EOF

FAULT=lockup FAULT_SOURCE=$database FAULT_DATABASE=$work/no_lockup.odb \
    $openroad "$work/faults.tcl" > "$work/no_lockup_db.log" 2>&1 ||
    fail "the database without a lockup latch was not written, see $work/no_lockup_db.log"
must_fail "lockup latch removed" "changes from apb_clk rise to core_clk rise .* without a lockup latch" \
    "$work/scan_no_lockup.log" scan_view "$work/no_lockup.odb" "$chains" "$work/no_lockup.scan"
rm -f "$work/no_lockup.odb"

FAULT=open FAULT_SOURCE=$database FAULT_DATABASE=$work/open_input.odb FAULT_CHAINS=$chains \
    $openroad "$work/faults.tcl" > "$work/open_input_db.log" 2>&1 ||
    fail "the database with an open scan input was not written, see $work/open_input_db.log"
must_fail "open scan input" "chain 7 cannot be traced" "$work/scan_open_input.log" \
    scan_view "$work/open_input.odb" "$chains" "$work/open_input.scan"
rm -f "$work/open_input.odb"

FAULT=inverter FAULT_SOURCE=$database FAULT_DATABASE=$work/inverter.odb FAULT_CHAINS=$chains \
    $openroad "$work/faults.tcl" > "$work/inverter_db.log" 2>&1 ||
    fail "the database with an added inverter was not written, see $work/inverter_db.log"
must_fail "inverter in a chain" "chain 7 shows the \(true\|complement\) of a bit after [0-9]* cycles" \
    "$work/scan_inverter.log" scan_view "$work/inverter.odb" "$chains" "$work/inverter.scan"
rm -f "$work/inverter.odb"

echo "handoff faults: PASS, every bad input fails its check"
