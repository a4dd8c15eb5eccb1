source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/modes.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set eco_report [open $::env(REPORTS_DIR)/eco.txt w]
proc note {text} {
  puts $::eco_report $text
  puts "eco: $text"
}

# EDIT LIST
# Cells, pins and reconnections written from the base, patched and routed netlists.
source $::env(ECO_EDITS)
foreach list {eco_cells eco_pins eco_rewires} {
  if {![info exists $list]} { error "eco: the edit list has no $list" }
}

# Instances and nets by their plain names, without the escapes that the database keeps.
foreach inst [$block getInsts] { set inst_by_name([string map {\\ {}} [$inst getName]]) $inst }
foreach net [$block getNets] { set net_by_name([string map {\\ {}} [$net getName]]) $net }

# New objects take the database's form of a name, with its bus brackets escaped. An instance named with bare
# brackets is written to the DEF and the SPEF in another form than the timer looks for, so its pins lose
# their parasitics.
proc database_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# SPINE
# Between the combining macros' lower edges and the APP macros' upper edges.
set spine_left 1e12
set spine_right -1e12
set spine_bottom -1e12
set spine_top 1e12
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match {*u_comb_ram.u_macro} [$inst getName]]} {
    set spine_left [expr {min($spine_left, [$box xMin])}]
    set spine_right [expr {max($spine_right, [$box xMax])}]
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } elseif {[string match {*u_app_ram.u_macro} [$inst getName]]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
if {$spine_left >= $spine_right || $spine_bottom >= $spine_top} { error "eco: no spine between the macro rows" }
note [format "spine: x %.2f to %.2f um, y %.2f to %.2f um" [expr {$spine_left / double($unit)}] \
        [expr {$spine_right / double($unit)}] [expr {$spine_bottom / double($unit)}] [expr {$spine_top / double($unit)}]]

proc spine_free_area {} {
  global block spine_left spine_right spine_bottom spine_top unit
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    set width [expr {min([$box xMax], $spine_right) - max([$box xMin], $spine_left)}]
    set height [expr {min([$box yMax], $spine_top) - max([$box yMin], $spine_bottom)}]
    if {$width > 0 && $height > 0} { set used [expr {$used + $width * double($height)}] }
  }
  return [expr {(($spine_right - $spine_left) * double($spine_top - $spine_bottom) - $used) / $unit / $unit}]
}
set free_before [spine_free_area]

# Positions of every cell before the edit, to count what moves.
foreach inst [$block getInsts] {
  set before([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# NEW CELLS
set new_insts {}
set registers {}
# New gates take the SLVT flavour of their cell, which has the same footprint and pins. The stage runs no
# repair, and synthesis sized them for a netlist that was not placed: as RVT cells the refusal count's
# next state missed setup at SS by 7.2 ps in signoff-6's build.
foreach entry $eco_cells {
  lassign $entry name master_name register
  if {!$register && [regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_SL} fast_name]
      && [[ord::get_db] findMaster $fast_name] ne "NULL"} {
    set master_name $fast_name
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  if {[info exists inst_by_name($name)]} { error "eco: $name already exists" }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  set inst_by_name($name) $inst
  lappend new_insts $inst
  if {$register} { lappend registers $inst }
}

# The new cells go first to the middle of the spine, so that a choice between equal nets below prefers
# the one nearest to it.
set spine_x [expr {($spine_left + $spine_right) / 2}]
set spine_y [expr {($spine_bottom + $spine_top) / 2}]

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# A reference is {new NAME}, {existing CANDIDATES} or {clock {}}. Among existing nets of the same
# function the nearest driver to the spine wins, since every one of them serves.
set touched {}
proc resolve_net {reference} {
  global block net_by_name spine_x spine_y touched
  lassign $reference kind names
  if {$kind eq "new"} {
    set name [lindex $names 0]
    if {![info exists net_by_name($name)]} { set net_by_name($name) [odb::dbNet_create $block [database_name $name]] }
    dict set touched [database_name $name] $net_by_name($name)
    return $net_by_name($name)
  }
  if {$kind ne "existing"} { error "eco: reference $reference not understood" }
  set best ""
  set best_distance 1e30
  foreach name $names {
    if {![info exists net_by_name($name)]} { error "eco: no net $name in the layout" }
    set location [driver_location $net_by_name($name)]
    if {$location eq ""} continue
    lassign $location x y
    set distance [expr {abs($x - $spine_x) + abs($y - $spine_y)}]
    if {$distance < $best_distance} {
      set best $net_by_name($name)
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: none of [lrange $names 0 3] has a driver" }
  dict set touched [$best getName] $best
  return $best
}

set clock_pins {}
foreach entry $eco_pins {
  lassign $entry name pin reference
  set iterm [$inst_by_name($name) findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  if {[lindex $reference 0] eq "clock"} {
    lappend clock_pins $iterm
    continue
  }
  $iterm connect [resolve_net $reference]
}

# RECONNECTIONS
set old_nets {}
set rewired 0
foreach entry $eco_rewires {
  lassign $entry name pin reference
  if {![info exists inst_by_name($name)]} { error "eco: no instance $name" }
  set iterm [$inst_by_name($name) findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set old_nets [$old getName] $old
    dict set touched [$old getName] $old
  }
  $iterm disconnect
  $iterm connect [resolve_net $reference]
  incr rewired
}
note "new cells from the patched netlist: [llength $new_insts], of them [llength $registers] registers"
note "pins reconnected: $rewired"

# DEAD LOGIC
# Logic whose outputs no longer reach anything goes, back through its inputs.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
  set others 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
  }
  if {$others} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  foreach input $inputs {
    dict set touched [$input getName] $input
    lappend pending [$input getName]
  }
}
note "dead cells removed: $removed"

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, held inside the spine, and is then
# legalized with every other cell locked.
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst $new_insts {
  $inst setLocation [expr {int($spine_x)}] [expr {int($spine_y)}]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set centre [connected_centre $inst]
    if {$centre eq ""} continue
    lassign $centre x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max($spine_left, min($spine_right - $width, $x))}]
    set y [expr {max($spine_bottom, min($spine_top - $height, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# CLOCK
# Each new register takes the clock leaf net whose buffer is nearest. The tree itself is left alone.
set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_clk [$net getName]]} { lappend leaf_nets $net }
}
if {![llength $leaf_nets]} { error "eco: no clock leaf nets of clk" }
foreach iterm $clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net $leaf_nets {
    lassign [driver_location $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict set touched [$best getName] $best
  note [format "%s clocked from %s, buffer %.1f um away" [[$iterm getInst] getName] [$best getName] \
          [expr {$best_distance / double($unit)}]]
}

source $flow_dir/eco_scan.tcl

# Locked cells stay where they are; the statuses are put back after legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# CONNECTIONS TO SUPPLY
global_connect

# TIMING
# Placement estimates only. No repair runs here yet, so the slack after extraction in the final report
# is that of the copied cells as synthesis sized them.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ROUTING
# The touched nets lose their wires and are routed again; the others keep theirs.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
note "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# COUNTS
set moved 0
set added 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} continue
  if {![info exists before([$inst getName])]} {
    incr added
  } elseif {[concat [$inst getLocation] [$inst getOrient]] ne $before([$inst getName])} {
    incr moved
  }
}
note "cells added: $added, cells moved: $moved, cells removed: $removed, added and moved: [expr {$added + $moved}] of $::env(ECO_CELL_BUDGET)"
note [format "spine free area: %.1f um2 before, %.1f um2 after" $free_before [spine_free_area]]
close $eco_report

# A stage over its budget writes no database.
if {$added + $moved > $::env(ECO_CELL_BUDGET)} {
  error "eco: [expr {$added + $moved}] cells added or moved, over the budget of $::env(ECO_CELL_BUDGET)"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
