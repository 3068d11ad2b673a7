source [file join [file dirname [file normalize [info script]]] setup.tcl]

foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)

source [file join $::flow_dir scan_stitch.tcl]

# scan port buffers
# The flow buffers the ports before the chains exist, which left each scan port
# on a flop pin and each scan_out on its last flop's functional net.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc port_buffer {block master port_name} {
  set port [$block findBTerm $port_name]
  set outer [$port getNet]
  set label [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master scan_port_buffer_$label]
  set inner [odb::dbNet_create $block scan_port_${label}_buffered]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
  set box [$port getBBox]
  $buffer setLocation [expr {[$box xMax] + [$block getDbUnitsPerMicron]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

for {set chain 0} {$chain < 24} {incr chain} {
  port_buffer $block $port_master [format {scan_in[%d]} $chain]
  port_buffer $block $port_master [format {scan_out[%d]} $chain]
}
set scan_enable [port_buffer $block $port_master scan_en]

# scan enable of the falling-edge flops
# The TDO flops capture on the falling edge of tck, so in shift their scan
# enable has half a cycle after the tester's 4 ns. They take it from a buffer
# of their own beside them instead of from the end of the long scan_en tree.
set falling {}
foreach inst [$block getInsts] {
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    lappend falling $inst
  }
}
if {[llength $falling] == 0} {
  error "scan place: no falling-edge scan flop found"
}
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_enable_falling_buffer]
set branch [odb::dbNet_create $block scan_enable_falling]
[$branch_buffer findITerm A] connect $scan_enable
[$branch_buffer findITerm Y] connect $branch
foreach inst $falling {
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $branch
}
set box [[lindex $falling 0] getBBox]
$branch_buffer setLocation [$box xMin] [$box yMax]
$branch_buffer setPlacementStatus PLACED
puts "scan place: buffers on 49 scan ports, [llength $falling] falling-edge flops on their own scan enable"

# legalize the lockup latches, which sit on their launching flops
detailed_placement
check_placement -verbose

write_db $::env(STITCHED_DB)
