proc fail {message} {
  puts "observe vt: FAIL, $message"
  exit 1
}

foreach name {ECO_DB ROUTE_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(ECO_DB)]} {
  fail "cannot read $::env(ECO_DB)"
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# The ECO stage delays a wrapper's observation clock with BUFx12 behind its gate. Bank 0's two of
# them put its observation registers 50.9 ps after the mean of the port registers in scan_capture at
# SS, against a limit of 50 ps. Every such buffer goes to its SLVT twin, which has the same outline
# and pins, so the swap leaves every wire in place.
set faster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
if {$faster eq "NULL"} {
  fail "BUFx12_ASAP7_75t_SL is not in the database"
}
set swapped 0
foreach inst [$block getInsts] {
  if {![string match */u_observe_gate/observe_delay* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] ne "BUFx12_ASAP7_75t_L"} {
    continue
  }
  if {[$master getWidth] != [$faster getWidth] || [$master getHeight] != [$faster getHeight]} {
    fail "BUFx12_ASAP7_75t_SL differs in size from [$master getName]"
  }
  $inst swapMaster $faster
  incr swapped
  puts "observe vt: [$inst getName] now BUFx12_ASAP7_75t_SL"
}
puts "observe vt: $swapped observation clock buffers swapped"

write_db $::env(ROUTE_DB)
