set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 24
set units [$block getDbUnitsPerMicron]

if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_list $::env(SCAN_CHAINS)
} else {
  set chain_list [file join $::env(WORK_HOME) scan_chains.txt]
}

foreach inst [$block getInsts] {
  if {[string match *lockup* [$inst getName]]} {
    error "scan stitch: [$inst getName] exists, so the chains are stitched already"
  }
}

# clock names by source port
# Without constraints in the session a domain is named by its clock port.
set ::clock_names [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set ::clock_names [get_full_name $source] [get_name $clock]
  }
}

# clock port and inversion count behind a clock pin's net
set ::clock_roots [dict create]
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set inversions 0
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [list [[lindex $ports 0] getName] $inversions]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan stitch: clock net $start has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match INV* $master_name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "scan stitch: clock net $start is driven by [$inst getName] ($master_name)"
    }
  }
  dict set ::clock_roots $start $root
  return $root
}

proc domain_of {inst} {
  lassign [clock_root [[$inst findITerm CLK] getNet]] port inversions
  set name $port
  if {[dict exists $::clock_names $port]} {
    set name [dict get $::clock_names $port]
  }
  set falling [string match SDFL* [[$inst getMaster] getName]]
  if {($falling + $inversions) % 2} {
    append name _fall
  }
  return $name
}

# first stages of synchronizers
# A flop of a sync_cell or reset_sync instance whose data input comes from
# outside that instance is its first stage.
set synchronizers {}
foreach module_inst [$block getModInsts] {
  set module_name [[$module_inst getMaster] getName]
  if {[regexp {^(sync_cell|reset_sync)\M} $module_name]} {
    lappend synchronizers [$module_inst getHierarchicalName]
  }
}
if {[llength $synchronizers] == 0} {
  error "scan stitch: the database holds no sync_cell or reset_sync instance"
}

proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

set ::first_stages [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set parent [file dirname $name]
  if {$parent ni $synchronizers} {
    continue
  }
  if {[file dirname [data_source $inst]] ne $parent} {
    dict set ::first_stages $name 1
  }
}

# scan flops by domain
# Flops without a scan input, the TAP's asynchronously reset ones, stay off.
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  dict lappend members [domain_of $inst] [list $inst $x $y]
}
set flop_count 0
dict for {domain flops} $members {
  incr flop_count [llength $flops]
}
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

# Falling-edge domains go first in a chain, since a rising-edge flop ahead of
# one would shift two stages in one cycle. Then the domains follow by size.
set ranked {}
dict for {domain flops} $members {
  lappend ranked [list [string match *_fall $domain] [llength $flops] $domain]
}
set domain_order {}
foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ranked]] {
  lappend domain_order [lindex $entry 2]
}
set ::main_domain [lindex [lsort -integer -decreasing -index 1 $ranked] 0 2]
puts "scan stitch: domains in chain order: $domain_order"

# The largest domain is cut into bands by height. The others stay one block,
# set at their common centroid, so that they share as few chains as possible.
set minor_sum 0.0
set minor_count 0
foreach domain $domain_order {
  if {$domain eq $::main_domain} {
    continue
  }
  foreach flop [dict get $members $domain] {
    set minor_sum [expr {$minor_sum + [lindex $flop 2]}]
    incr minor_count
  }
}
set keyed {}
foreach domain $domain_order {
  set rank [lsearch $domain_order $domain]
  foreach flop [dict get $members $domain] {
    lassign $flop inst x y
    if {$domain eq $::main_domain} {
      set key $y
    } else {
      set key [expr {$minor_sum / $minor_count}]
    }
    lappend keyed [list $key $rank $y $x $inst $domain]
  }
}
set keyed [lsort -real -index 3 $keyed]
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -real -index 0 $keyed]

# serpentine through one domain's flops of a chain
# The lower half runs east and the upper half back west, each in columns that
# alternate up and down, so both ends lie at the west edge.
proc columns {flops eastward} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs [lsort -real [lmap flop $flops {lindex $flop 3}]]
  set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  # this pitch balances the hops across a column against the climbs between columns
  set pitch [expr {max(1.0, sqrt(3.0 * $width * $height / $count))}]
  set origin [lindex $xs 0]
  set tagged {}
  foreach flop $flops {
    set column [expr {int(([lindex $flop 3] - $origin) / $pitch)}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    set along [lindex $flop 2]
    if {$column % 2} {
      set along [expr {-$along}]
    }
    lappend tagged [list $column $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $tagged]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc serpentine {flops} {
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lrange $flops 0 [expr {$half - 1}]]
  set upper [lrange $flops $half end]
  return [concat [columns $lower 1] [columns $upper 0]]
}

# A segment may not end on a synchronizer's first stage, whose output would
# then reach a port or a latch besides its second stage. The last other flop
# moves to the end instead.
proc settle_tail {segment} {
  set last [expr {[llength $segment] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![dict exists $::first_stages [[lindex $segment $i 4] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan stitch: a segment holds only synchronizer first stages"
  }
  if {$i < $last} {
    set moved [lindex $segment $i]
    set segment [lreplace $segment $i $i]
    lappend segment $moved
  }
  return $segment
}

# bands of equal count, one a chain
set base [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]

# The block of other domains moves to the chain boundary nearest its place,
# so that it shares no chain with the main domain at its start.
if {$minor_count > 0} {
  set first [lsearch -not -exact -index 5 $keyed $::main_domain]
  set block_flops [lrange $keyed $first [expr {$first + $minor_count - 1}]]
  set rest [lreplace $keyed $first [expr {$first + $minor_count - 1}]]
  set boundary 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set edge [expr {$chain * $base + min($chain, $longer)}]
    if {$edge + $minor_count <= $flop_count && abs($edge - $first) < abs($boundary - $first)} {
      set boundary $edge
    }
  }
  set keyed [concat [lrange $rest 0 [expr {$boundary - 1}]] $block_flops [lrange $rest $boundary end]]
}

set bands {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  lappend bands [lrange $keyed $start [expr {$start + $length - 1}]]
  incr start $length
}

# Every chain ends in the main domain, because the scan ports are timed against
# its clock and a chain of another domain alone would end on a crossing to
# scan_out. Such a chain trades the flop nearest a neighbour band, of a domain
# that band already holds, for that band's westmost main-domain flop.
proc main_flops {band} {
  lsearch -all -inline -index 5 -exact $band $::main_domain
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lindex $bands $chain]
  if {[llength [main_flops $band]] > 0} {
    continue
  }
  set taken ""
  foreach neighbour [list [expr {$chain + 1}] [expr {$chain - 1}]] {
    if {$neighbour < 0 || $neighbour >= $chain_count} {
      continue
    }
    foreach flop [lsort -real -index 3 [main_flops [lindex $bands $neighbour]]] {
      if {![dict exists $::first_stages [[lindex $flop 4] getName]]} {
        set taken $flop
        break
      }
    }
    if {$taken ne ""} {
      break
    }
  }
  if {$taken eq ""} {
    error "scan stitch: chain $chain holds no $::main_domain flop and no neighbour can give one"
  }
  set other [lindex $bands $neighbour]
  set shared [lmap flop $band {
    if {[lsearch -exact -index 5 $other [lindex $flop 5]] < 0} continue
    set flop
  }]
  if {[llength $shared] == 0} {
    set shared $band
  }
  set given [lindex $shared 0]
  foreach flop $shared {
    if {abs([lindex $flop 2] - [lindex $taken 2]) < abs([lindex $given 2] - [lindex $taken 2])} {
      set given $flop
    }
  }
  set other [lreplace $other [lsearch -exact $other $taken] [lsearch -exact $other $taken] $given]
  set band [lreplace $band [lsearch -exact $band $given] [lsearch -exact $band $given] $taken]
  lset bands $neighbour $other
  lset bands $chain $band
  puts "scan stitch: chain $chain takes [[lindex $taken 4] getName] from chain $neighbour"
}

# chains
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
  error "scan stitch: no DLLx1_ASAP7_75t_R in the libraries"
}
set list_file [open $chain_list w]
puts $list_file "chain position instance domain"
set latch_total 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lindex $bands $chain]
  lappend lengths [llength $band]

  set segments {}
  foreach domain $domain_order {
    set part {}
    foreach flop $band {
      if {[lindex $flop 5] eq $domain} {
        lappend part $flop
      }
    }
    if {[llength $part] > 0} {
      lappend segments [settle_tail [serpentine $part]]
    }
  }

  set previous [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
  set position 0
  set latches 0
  foreach segment $segments {
    if {$position > 0} {
      set launching [lindex $segment_last 4]
      set name [format scan_lockup_chain%d_%d $chain $latches]
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launching findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      set box [$launching getBBox]
      $latch setOrient [$launching getOrient]
      $latch setLocation [$box xMax] [$box yMin]
      $latch setPlacementStatus PLACED
      puts "scan stitch: $name after [$launching getName], [lindex $segment_last 5] to [lindex $segment 0 5]"
      incr latches
    }
    foreach flop $segment {
      set inst [lindex $flop 4]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
      puts $list_file "$chain $position [$inst getName] [lindex $flop 5]"
      incr position
    }
    set segment_last [lindex $segment end]
  }
  incr latch_total $latches

  # scan_out is tied low in the RTL, so its tie cell goes
  set port [$block findBTerm [format {scan_out[%d]} $chain]]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set ties [lmap iterm [$tied getITerms] {$iterm getInst}]
    if {[llength [lsearch -all -inline -not -glob [lmap inst $ties {[$inst getMaster] getName}] TIE*]] == 0} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
}
close $list_file

global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan stitch: %d flops in %d chains of %d to %d, spread %.2f%%, %d lockup latches, list in %s" \
  $flop_count $chain_count $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}] $latch_total $chain_list]
