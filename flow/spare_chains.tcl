set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/netlist_walk.tcl

# PRESENT CHAINS
# Each scan input's source, through the repeaters that repair put on the hop, then each chain from its
# scan_in port on.
set next_of [dict create]
set first_of [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  if {![walk::is_scan_register $inst]} continue
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set source ""
  for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source ne ""} break
    set driver [walk::driver $net]
    if {$driver eq ""} { error "spare chains: [$inst getName] has no scan source" }
    set feeder [$driver getInst]
    if {[walk::is_scan_register $feeder]} {
      set source $feeder
    } elseif {[walk::is_repeater $feeder]} {
      set net [walk::input_net $feeder]
    } else {
      error "spare chains: [$feeder getName] lies on the scan input of [$inst getName]"
    }
  }
  if {[string match scan_in* $source]} { dict set first_of $source $inst } else { dict set next_of $source $inst }
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $first_of "scan_in\[$chain\]"]} { error "spare chains: scan_in\[$chain\] starts no chain" }
  set members {}
  for {set inst [dict get $first_of "scan_in\[$chain\]"]} {1} {set inst [dict get $next_of $inst]} {
    lappend members $inst
    if {![dict exists $next_of $inst]} break
  }
  lappend chains $members
}

# SPLICE
# Each spare flop goes into a shortest chain of its clock, ahead of the nearest register there, so that
# the lengths stay within one of each other. The chain order after the tree takes them in with the rest.
proc spare_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set spliced 0
foreach spare [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $spare_flops] {
  set port ""
  foreach bterm [[[$spare findITerm CLK] getNet] getBTerms] { set port [$bterm getName] }
  switch $port {
    clk { set candidates {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} }
    pclk { set candidates {15} }
    default { error "spare chains: [$spare getName] is not on a clock port's net" }
  }
  set shortest [tcl::mathfunc::min {*}[lmap chain $candidates { llength [lindex $chains $chain] }]]
  set best ""
  set best_distance 1e30
  foreach chain $candidates {
    set members [lindex $chains $chain]
    if {[llength $members] != $shortest} continue
    for {set position 0} {$position < [llength $members]} {incr position} {
      set distance [spare_distance $spare [lindex $members $position]]
      if {$distance < $best_distance} {
        set best [list $chain $position]
        set best_distance $distance
      }
    }
  }
  lassign $best chain position
  set members [lindex $chains $chain]
  set after [lindex $members $position]
  set scan_input [$after findITerm SI]
  set net [$scan_input getNet]
  $scan_input disconnect
  [$spare findITerm SI] connect $net
  $scan_input connect [walk::qn_net $spare]
  lset chains $chain [linsert $members $position $spare]
  incr spliced
}

# REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  puts $report "chain $chain clock [expr {$chain < 15 ? "clk" : "pclk"}] length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  incr chain
}
close $report
puts "spare chains: $spliced spare flops spliced, clk chains [tcl::mathfunc::min {*}[lmap members [lrange $chains 0 14] { llength $members }]]\
      to [tcl::mathfunc::max {*}[lmap members [lrange $chains 0 14] { llength $members }]] long, pclk [llength [lindex $chains 15]]"
