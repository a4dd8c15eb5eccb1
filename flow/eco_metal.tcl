source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/modes.tcl
set_thread_count $::env(NUM_CORES)

foreach scene [get_scenes *] {
  read_spef -corner [get_name $scene] $::env(ECO_BASE_RESULTS)/6_final.spef
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set spare_prefix spare_
set eco_report [open $::env(REPORTS_DIR)/eco_metal.txt w]
proc note {text} {
  puts $::eco_report $text
  puts "eco metal: $text"
}
proc microns {value} {
  return [format %.1f [expr {$value / double($::unit)}]]
}

# MAPPED EDIT LIST
# Gates on the spare kinds, the registers and the reconnections, from scripts/eco_spare_map.py.
source $::env(ECO_SPARE_EDITS)
foreach list {spare_cells spare_pins spare_rewires spare_buffer} {
  if {![info exists $list]} { error "eco metal: the mapped edit list has no $list" }
}

foreach inst [$block getInsts] { set inst_by_name([string map {\\ {}} [$inst getName]]) $inst }
foreach net [$block getNets] { set net_by_name([string map {\\ {}} [$net getName]]) $net }

proc database_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# A tie net is driven by a cell without signal inputs.
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { return 0 }
    }
    return 1
  }
  return 0
}

# SPARE FIELD
# A spare gate is free while its output is open and every input is tied, and a spare register while its
# data input is tied. Its cluster is its name without the last number.
set free_spares {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_prefix* $name] || ![regexp {^(.*)_\d+$} $name -> cluster]} continue
  set master [$inst getMaster]
  set inputs {}
  set output ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs $iterm } elseif {[$mterm getIoType] eq "OUTPUT"} { set output $iterm }
  }
  if {![llength $inputs]} continue
  incr spare_count
  if {[$master isSequential]} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || ![tie_net [$data getNet]]} continue
  } else {
    if {$output eq "" || ([$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1)} continue
    set tied 1
    foreach iterm $inputs { if {![tie_net [$iterm getNet]]} { set tied 0 } }
    if {!$tied} continue
  }
  lappend free_spares [list $inst [$master getName] $cluster [centre $inst]]
}
if {![llength $free_spares]} { error "eco metal: no free spare cells named $spare_prefix*" }
note "spare field: $spare_count cells named $spare_prefix*, [llength $free_spares] of them free"

proc free_of_kind {kind} {
  return [lsearch -all -inline -glob -index 1 $::free_spares ${kind}_*]
}

proc take_spare {inst} {
  set position [lsearch -exact -index 0 $::free_spares $inst]
  set ::free_spares [lreplace $::free_spares $position $position]
}

# MAPPED CELLS
set gates {}
set registers {}
foreach entry $spare_cells {
  lassign $entry name kind role source output
  dict set kind_of $name $kind
  dict set source_of $name $source
  dict set output_of $name $output
  if {$role eq "register"} { lappend registers $name } else { lappend gates $name }
}
set pins_of [dict create]
foreach entry $spare_pins {
  lassign $entry name pin reference
  dict lappend pins_of $name [list $pin $reference]
}
foreach entry $spare_rewires {
  lassign $entry name pin reference
  if {![info exists inst_by_name($name)]} { error "eco metal: no instance $name to reconnect" }
}

# Net name to the mapped cell or register that drives it, and to the pins that read it.
set driver_of [dict create]
set readers_of [dict create]
dict for {name entries} $pins_of {
  foreach entry $entries {
    lassign $entry pin reference
    lassign $reference kind nets
    if {$kind ne "new"} continue
    set net [lindex $nets 0]
    if {$pin eq [dict get $output_of $name]} { dict set driver_of $net $name } else { dict lappend readers_of $net $name }
  }
}
foreach entry $spare_rewires {
  lassign $entry name pin reference
  lassign $reference kind nets
  if {$kind eq "new"} { dict lappend readers_of [lindex $nets 0] "=$name" }
}

# REGISTERS
# All come from one cluster and one clock net, the group nearest to the fixed ends of the cone (the
# reconnected pins and the existing nets of a single candidate).
set fixed_points {}
foreach entry $spare_rewires {
  lappend fixed_points [centre $inst_by_name([lindex $entry 0])]
}
foreach entry $spare_pins {
  lassign [lindex $entry 2] kind nets
  if {$kind eq "existing" && [llength $nets] == 1} {
    if {![info exists net_by_name([lindex $nets 0])]} { error "eco metal: no net [lindex $nets 0] in the layout" }
    set location [driver_location $net_by_name([lindex $nets 0])]
    if {$location ne ""} { lappend fixed_points $location }
  }
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $fixed_points { lindex $point 0 }]] / [llength $fixed_points]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $fixed_points { lindex $point 1 }]] / [llength $fixed_points]}]
set anchor [list $anchor_x $anchor_y]
note "fixed ends of the cone: [llength $fixed_points], centre ([microns $anchor_x], [microns $anchor_y]) um"

# The new registers take the clock of the reconnected registers, so a field with spare flops on other
# clocks (pclk for the APB registers) offers only its clk flops here.
proc clocks_of {inst} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      lappend found {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
    }
  }
  return [lsort -unique $found]
}
set wanted_clocks {}
foreach entry $spare_rewires {
  set inst $inst_by_name([lindex $entry 0])
  if {[[$inst getMaster] isSequential]} { lappend wanted_clocks {*}[clocks_of $inst] }
}
set wanted_clocks [lsort -unique $wanted_clocks]

set place [dict create]
if {[llength $registers]} {
  set register_kind [dict get $kind_of [lindex $registers 0]]
  set groups [dict create]
  foreach spare [free_of_kind $register_kind] {
    lassign $spare inst master cluster location
    dict lappend groups [list $cluster [[[$inst findITerm CLK] getNet] getName]] $spare
  }
  set best ""
  set best_distance 1e30
  dict for {key members} $groups {
    if {[llength $members] < [llength $registers]} continue
    if {[llength $wanted_clocks] && [clocks_of [lindex $members 0 0]] ne $wanted_clocks} continue
    set x [expr {[tcl::mathop::+ {*}[lmap spare $members { lindex $spare 3 0 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap spare $members { lindex $spare 3 1 }]] / [llength $members]}]
    if {[distance [list $x $y] $anchor] < $best_distance} {
      set best $key
      set best_distance [distance [list $x $y] $anchor]
    }
  }
  if {$best eq ""} { error "eco metal: no cluster has [llength $registers] free $register_kind on one clock net" }
  set members [lsort -integer -index 0 [lmap spare [dict get $groups $best] { list [distance [lindex $spare 3] $anchor] $spare }]]
  foreach name $registers entry [lrange $members 0 [expr {[llength $registers] - 1}]] {
    set spare [lindex $entry 1]
    dict set place $name $spare
    take_spare [lindex $spare 0]
  }
  note "registers: [llength $registers] from [lindex $best 0] on [lindex $best 1] ([join $wanted_clocks]),\
    [microns $best_distance] um from the centre"
}

# TAPS
# Where the edit list offers several nets of one value, the tap goes on the one whose driver has the most
# setup slack in the base, less 1 ps for each micron of new wire. An AO21x1 of the grant loop lost 14 ps
# to a tap 18 um away.
set tap_cost_per_micron 1.0
set tap_slack [dict create]
proc driver_slack {net} {
  if {![dict exists $::tap_slack [$net getName]]} {
    set slack 1e6
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} { set slack [get_property $pin slack_max] }
      }
    }
    dict set ::tap_slack [$net getName] $slack
  }
  return [dict get $::tap_slack [$net getName]]
}

proc best_tap {nets near} {
  set best ""
  set best_score -1e30
  foreach name $nets {
    if {![info exists ::net_by_name($name)]} { error "eco metal: no net $name in the layout" }
    set net $::net_by_name($name)
    set location [driver_location $net]
    if {$location eq ""} continue
    set score [expr {[driver_slack $net] - $::tap_cost_per_micron * [distance $location $near] / double($::unit)}]
    if {$score > $best_score} {
      set best [list $net $location]
      set best_score $score
    }
  }
  if {$best eq ""} { error "eco metal: none of [lrange $nets 0 3] has a driver" }
  return $best
}

proc position_of {name} {
  if {[string index $name 0] eq "="} { return [centre $::inst_by_name([string range $name 1 end])] }
  if {[dict exists $::place $name]} { return [lindex [dict get $::place $name] 3] }
  return [dict get $::aim $name]
}

# A tap loads a net of the base, and the less setup slack that net has, the harder it pulls its gate. It
# weighs 400 ps over the net's slack in new wires, one at the least and four at the most.
proc tap_weight {net} {
  return [expr {max(1, min(4, int(round(400.0 / max([driver_slack $net], 1.0)))))}]
}

proc neighbours {name} {
  set points {}
  set here [position_of $name]
  foreach entry [dict get $::pins_of $name] {
    lassign $entry pin reference
    lassign $reference kind nets
    if {$kind eq "existing"} {
      lassign [best_tap $nets $here] net location
      lappend points {*}[lrepeat [tap_weight $net] $location]
      continue
    }
    set net [lindex $nets 0]
    if {[dict exists $::driver_of $net] && [dict get $::driver_of $net] ne $name} {
      lappend points [position_of [dict get $::driver_of $net]]
    }
    if {[dict exists $::driver_of $net] && [dict get $::driver_of $net] eq $name && [dict exists $::readers_of $net]} {
      foreach reader [dict get $::readers_of $net] { lappend points [position_of $reader] }
    }
  }
  return $points
}

proc wire_cost {name location} {
  set cost 0
  foreach point [neighbours $name] { incr cost [distance $point $location] }
  return $cost
}

# GATES
# Each gate aims at the mean of what it connects to, the drivers of its inputs and the pins it drives.
# The aims settle over a few rounds, and each gate then takes the free spare of its kind nearest to its
# aim. A second pass moves a gate to a nearer free spare once its neighbours have their places.
set aim [dict create]
foreach name $gates { dict set aim $name $anchor }
for {set round 0} {$round < 12} {incr round} {
  set next [dict create]
  foreach name $gates {
    set points [neighbours $name]
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                           [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  }
  set aim $next
}

proc nearest_free {kind location} {
  set best ""
  set best_distance 1e30
  foreach spare [free_of_kind $kind] {
    if {[distance [lindex $spare 3] $location] < $best_distance} {
      set best $spare
      set best_distance [distance [lindex $spare 3] $location]
    }
  }
  return $best
}

foreach name $gates {
  set spare [nearest_free [dict get $kind_of $name] [dict get $aim $name]]
  if {$spare eq ""} { error "eco metal: no free spare [dict get $kind_of $name] left for $name" }
  dict set place $name $spare
  take_spare [lindex $spare 0]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set moves 0
  foreach name $gates {
    set current [dict get $place $name]
    set best $current
    set best_cost [wire_cost $name [lindex $current 3]]
    foreach spare [free_of_kind [dict get $kind_of $name]] {
      set cost [wire_cost $name [lindex $spare 3]]
      if {$cost < $best_cost} {
        set best $spare
        set best_cost $cost
      }
    }
    if {$best ne $current} {
      lappend free_spares $current
      take_spare [lindex $best 0]
      dict set place $name $best
      incr moves
    }
  }
  if {!$moves} break
}

# LONG NETS
# A new net that reaches a pin more than buffer_reach from its gate takes the free spare buffer nearest to
# that gate, and the buffer drives the far pins. The flag lies far from the spine (146 um on this base), and
# a NOR2x1 alone drove its data input with 221 ps of slew at SS.
set buffer_reach [expr {60 * $unit}]
set buffers [dict create]
if {[llength $spare_buffer]} {
  lassign $spare_buffer buffer_kind buffer_input buffer_output
  foreach net_name [dict keys $driver_of] {
    set driver [dict get $driver_of $net_name]
    if {[lsearch -exact $registers $driver] >= 0 || ![dict exists $readers_of $net_name]} continue
    set from [position_of $driver]
    set far {}
    set near {}
    set reach 0
    foreach reader [dict get $readers_of $net_name] {
      set length [distance [position_of $reader] $from]
      if {$length > $buffer_reach} { lappend far $reader } else { lappend near $reader }
      set reach [expr {max($reach, $length)}]
    }
    if {![llength $far]} continue
    set spare [nearest_free $buffer_kind $from]
    if {$spare eq ""} {
      note "no free $buffer_kind left for the far pins of $net_name"
      continue
    }
    take_spare [lindex $spare 0]
    set name b[expr {[dict size $buffers] + 1}]
    set far_net ${net_name}_far
    dict set place $name $spare
    dict set kind_of $name $buffer_kind
    dict set source_of $name {}
    dict set output_of $name $buffer_output
    dict set pins_of $name [list [list $buffer_input [list new [list $net_name]]] [list $buffer_output [list new [list $far_net]]]]
    foreach reader $far {
      if {[string index $reader 0] eq "="} {
        set spare_rewires [lmap entry $spare_rewires {
          if {[lindex $entry 0] eq [string range $reader 1 end] && [lindex $entry 2 1 0] eq $net_name} {
            list [lindex $entry 0] [lindex $entry 1] [list new [list $far_net]]
          } else {
            set entry
          }
        }]
      } else {
        dict set pins_of $reader [lmap entry [dict get $pins_of $reader] {
          if {[lindex $entry 1 0] eq "new" && [lindex $entry 1 1 0] eq $net_name} {
            list [lindex $entry 0] [list new [list $far_net]]
          } else {
            set entry
          }
        }]
      }
    }
    dict set readers_of $net_name [concat $near [list $name]]
    dict set readers_of $far_net $far
    dict set driver_of $far_net $name
    dict set buffers $name $net_name
    note "$name on [[lindex $spare 0] getName] drives the far pins of $net_name ([llength $far], up to [microns $reach] um from its gate)"
  }
}

# EDITS
# The base holds the taken spares and their tie nets dont_touch. That is lifted for the edit and set again
# after it. The masters, places and orientations of every cell are kept for the check at the end.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

set touched [dict create]
set held {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

# Output nets come first. A register keeps the net that its output already drives into the scan chain.
set new_nets [dict create]
set new_nets_created [dict create]
dict for {name spare} $place {
  set inst [lindex $spare 0]
  release $inst
  foreach entry [dict get $pins_of $name] {
    lassign $entry pin reference
    lassign $reference kind nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco metal: [$inst getName] has no pin $pin" }
    if {![$iterm isOutputSignal]} continue
    if {$kind ne "new"} { error "eco metal: output $name/$pin drives $kind $nets" }
    set net_name [lindex $nets 0]
    if {[$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    } else {
      if {[$block findNet [database_name $net_name]] ne "NULL"} { error "eco metal: net $net_name already exists" }
      set net [odb::dbNet_create $block [database_name $net_name]]
      dict set new_nets_created [$net getName] $net
      $iterm connect $net
    }
    dict set new_nets $net_name $net
    touch $net
  }
}

proc resolve {reference iterm} {
  lassign $reference kind nets
  if {$kind eq "new"} {
    if {![dict exists $::new_nets [lindex $nets 0]]} { error "eco metal: net [lindex $nets 0] has no driver" }
    return [dict get $::new_nets [lindex $nets 0]]
  }
  if {$kind ne "existing"} { error "eco metal: reference $reference not understood" }
  return [lindex [best_tap $nets [centre [$iterm getInst]]] 0]
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![tie_net $old]} { error "eco metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$old getName], not on a tie net" }
    release $old
    touch $old
    $iterm disconnect
  }
  release $net
  $iterm connect $net
  touch $net
}

set freed 0
dict for {name spare} $place {
  set inst [lindex $spare 0]
  foreach entry [dict get $pins_of $name] {
    lassign $entry pin reference
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    reconnect $iterm [resolve $reference $iterm]
    incr freed
  }
}
foreach entry $spare_rewires {
  lassign $entry name pin reference
  set iterm [$inst_by_name($name) findITerm $pin]
  if {$iterm eq "NULL"} { error "eco metal: $name has no pin $pin" }
  reconnect $iterm [resolve $reference $iterm]
}
foreach object $held { $object setDoNotTouch 1 }
note "spare inputs freed from their tie nets and connected: $freed; pins reconnected: [llength $spare_rewires]"

# TAKEN SPARES
note "spares taken: [dict size $place]"
dict for {name spare} $place {
  lassign $spare inst master cluster location
  set source [dict get $source_of $name]
  if {[lsearch -exact $registers $name] >= 0} {
    set what "register $name (for $source)"
  } elseif {[dict exists $buffers $name]} {
    set what "$name [dict get $kind_of $name], the far pins of [dict get $buffers $name]"
  } elseif {[llength $source]} {
    set what "$name [dict get $kind_of $name], part of [join $source {, }]"
  } else {
    set what "$name [dict get $kind_of $name], an inversion"
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getNet] getName]
    } elseif {[lsearch -exact -index 0 [dict get $pins_of $name] [[$iterm getMTerm] getName]] >= 0} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  note [format "  %-22s %-22s (%6s, %6s) um  %s, reads %s, drives %s" [$inst getName] $master \
          [microns [lindex $location 0]] [microns [lindex $location 1]] $what [join $inputs] [join $outputs]]
}
set taps [dict create]
foreach net [dict values $touched] {
  if {[dict exists $tap_slack [$net getName]]} { dict set taps [$net getName] [dict get $tap_slack [$net getName]] }
}
note "existing nets tapped, with their drivers' setup slack in the base:"
foreach name [lsort [dict keys $taps]] { note [format "  %-16s %7.1f ps" $name [dict get $taps $name]] }

# ROUTING
# Only the touched nets lose their wires and are routed again, and every other net keeps its wiring.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set groups [dict create]
dict for {name net} $touched {
  if {[tie_net $net]} {
    dict lappend groups "tie nets that lost pins" $name
  } elseif {[dict exists $new_nets_created $name]} {
    dict lappend groups "new nets" $name
  } elseif {[dict exists $tap_slack $name]} {
    dict lappend groups "existing nets tapped" $name
  } else {
    dict lappend groups "register outputs, in the scan chain" $name
  }
}
note "nets routed again: [dict size $touched]"
dict for {group names} $groups { note "  $group ([llength $names]): [join [lsort -dictionary $names]]" }
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_metal_route_drc.rpt

# CHECKS
# Every cell keeps its master, place and orientation, fill included, every touched net has a wire and the
# router left no violation.
set channel [open $::env(REPORTS_DIR)/eco_metal_route_drc.rpt]
set violations [string trim [read $channel]]
close $channel
if {$violations ne ""} { error "eco metal: the router left violations, see eco_metal_route_drc.rpt" }

set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} { incr kept }
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
incr changed [expr {[dict size $cells_before] - $kept}]
note "cells added, moved, resized or removed: $changed of [dict size $cells_before]"
if {$changed} { error "eco metal: the edit changed $changed cells" }

set layers [dict create]
set unrouted {}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      dict incr layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName] vias"
    } else {
      dict incr layers "[[$shape getTechLayer] getName] wires"
    }
  }
}
if {[llength $unrouted]} { error "eco metal: nets without wires after routing: [lrange $unrouted 0 5]" }
note "layers of the changed wiring (shapes): [join [lmap {layer count} [lsort -stride 2 -index 0 $layers] { list $layer $count }] {, }]"
close $eco_report

# RESULTS
# The edit is written as 6_1_fill, so the fill is not placed again, and the final report and the GDS merge
# follow.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_RESULTS)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE_RESULTS)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
file copy -force $::env(ECO_BASE_REPORTS)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains.txt
