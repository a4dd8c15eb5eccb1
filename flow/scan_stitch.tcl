set block [ord::get_db_block]

source [file dirname [file normalize [info script]]]/netlist_walk.tcl

# NETLIST WALKS
proc input_of {inst} {
  set input [$inst findITerm CLK]
  if {$input ne "NULL"} { return $input }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

# The port that a clock pin comes from, through buffers, inverters and clock gates.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [walk::driver $net]
    if {$driver eq ""} { return "" }
    set net [[input_of [$driver getInst]] getNet]
  }
  return ""
}

# The net behind an input port and its port buffer, if it has one.
proc port_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
  }
  return $net
}

# SCAN REGISTERS BY CLOCK
# Chains 0 to 14 take the registers on clk, chain 15 those on pclk.
set registers {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $registers $source]} { error "scan stitch: [$inst getName] is clocked from '$source'" }
  lassign [$inst getLocation] x y
  dict lappend registers $source [list $inst $x $y]
}

# ORDER
# Each chain takes a horizontal band of registers, runs east along its lower half and back west along
# its upper half, so that both of its ends lie towards the west edge.
proc order_band {band} {
  set band [lsort -integer -index 2 $band]
  set half [expr {[llength $band] / 2}]
  set out [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  return [lmap entry [concat $out $back] { lindex $entry 0 }]
}

set core_registers [lsort -integer -index 2 [dict get $registers clk]]
set count [llength $core_registers]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $count / 15}]
  set last [expr {($chain + 1) * $count / 15 - 1}]
  lappend chains [order_band [lrange $core_registers $first $last]]
}
lappend chains [order_band [dict get $registers pclk]]

# STITCH
# SDFH has only an inverted output, so the chain inverts at every stage.
set port_buffer_master BUFx4f_ASAP7_75t_R
if {[[ord::get_db] findMaster $port_buffer_master] eq "NULL"} { error "scan stitch: no master $port_buffer_master" }
set port_buffers 0

# A place in the core next to a port, for its buffer; detailed placement legalizes it.
proc port_location {bterm} {
  set block [ord::get_db_block]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  if {![llength $members]} { error "scan stitch: chain $chain has no register" }
  set previous [port_input_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [walk::qn_net $inst]
  }

  # The RTL ties each scan output low. The chain's last register takes over the port, always behind a
  # port buffer: synthesis gives a tied port none, so one is added beside the port where it is missing.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [walk::driver [$port getNet]]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [input_of [$driver getInst]]
    set tie_net [$load getNet]
    $load disconnect
    $load connect $previous
  } else {
    set tie_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [port_location $port] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  set tie [[walk::driver $tie_net] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} { error "scan stitch: scan_out\[$chain\] is driven by [$tie getName]" }
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $chain clock [expr {$chain < 15 ? "clk" : "pclk"}] length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  incr chain
}
close $report

# The added port buffers take their supplies from the block's global connections.
if {$port_buffers} { global_connect }
puts "scan stitch: [expr {$count + [llength [dict get $registers pclk]]}] registers in $chain chains, $port_buffers scan output buffers added"
