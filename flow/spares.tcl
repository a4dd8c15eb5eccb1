set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/netlist_walk.tcl

# PLAN
set kinds [dict create]
set holds [dict create]
set regions {}
set settings [dict create]
set plan [open $flow_dir/spare_cells.txt]
while {[gets $plan line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  switch [lindex $words 0] {
    kind { dict set kinds [lindex $words 1] [lrange $words 2 end] }
    hold { dict lappend holds [lindex $words 1] [lrange $words 2 end] }
    region { lappend regions [lrange $words 1 end] }
    default { dict set settings [lindex $words 0] [lrange $words 1 end] }
  }
}
close $plan
foreach key {ties tie_inputs grant_requests grant_captures grant_flag grant_depth cluster_spacing} {
  if {![dict exists $settings $key]} { error "spares: the plan has no $key" }
}
lassign [dict get $settings ties] tie_low tie_high

# MASTERS
# Each kind's cells as {master count}, its hold buffers included, and its tie cells.
set kind_cells [dict create]
dict for {kind entry} $kinds {
  set flavour [lindex $entry 0]
  set cells {}
  foreach {cell count} [lrange $entry 1 end] { lappend cells [list ${cell}_ASAP7_75t_$flavour $count] }
  if {[dict exists $holds $kind]} {
    foreach hold [dict get $holds $kind] {
      foreach {cell count} [lrange $hold 1 end] { lappend cells [list ${cell}_ASAP7_75t_[lindex $hold 0] $count] }
    }
  }
  lappend cells [list ${tie_low}_ASAP7_75t_$flavour 0] [list ${tie_high}_ASAP7_75t_$flavour 0]
  set masters {}
  foreach entry $cells {
    lassign $entry name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend masters [list $master $count]
  }
  dict set kind_cells $kind [lrange $masters 0 end-2]
  dict set tie_masters $kind [lmap entry [lrange $masters end-1 end] { lindex $entry 0 }]
}

# Pins that take a tie: every input of a gate, and the data input of a register.
proc spare_tied_pins {master} {
  if {[$master isSequential]} { return {D} }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
  }
  return $pins
}

proc spare_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "spares: [$master getName] has no output"
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK ROOTS
# Before the tree, a clock port's net reaches the ungated registers directly.
set clock_roots [dict create]
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {!$registers} { error "spares: the $port port drives no register directly" }
  dict set clock_roots $port $net
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [walk::driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    set net [expr {$input ne "NULL" ? [$input getNet] : [walk::input_net $inst]}]
  }
  return ""
}

# FREE AREA
# Row area less cell area in square bins of eight rows, each cell counted in the bin of its centre, and
# the registers on each clock root by bin.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {8 * $row_height}]
set columns [expr {int(ceil(([$core xMax] - $core_x) / double($bin)))}]
set bin_rows [expr {int(ceil(([$core yMax] - $core_y) / double($bin)))}]
array set free {}
array set sinks {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $bin_rows} {incr j} {
    set free($i,$j) 0.0
    foreach port [dict keys $clock_roots] { set sinks($port,$i,$j) 0 }
  }
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [$box yMin] [$box xMin] [$box xMax]]
  set j [expr {([$box yMin] - $core_y) / $bin}]
  for {set i [expr {([$box xMin] - $core_x) / $bin}]} {$i * $bin + $core_x < [$box xMax]} {incr i} {
    set left [expr {max([$box xMin], $core_x + $i * $bin)}]
    set right [expr {min([$box xMax], $core_x + ($i + 1) * $bin)}]
    set free($i,$j) [expr {$free($i,$j) + ($right - $left) * double($row_height)}]
  }
}
set scan_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [spare_centre $inst] x y
  set i [expr {($x - $core_x) / $bin}]
  set j [expr {($y - $core_y) / $bin}]
  if {[info exists free($i,$j)]} {
    set free($i,$j) [expr {$free($i,$j) - [$master getWidth] * double([$master getHeight])}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      dict for {port net} $clock_roots {
        if {[$clock_pin getNet] eq $net} { incr sinks($port,$i,$j) }
      }
    }
  }
  if {[walk::is_scan_register $inst]} { lappend scan_registers [list $x $y [[$inst findITerm SE] getNet]] }
}

# KEEP-OUTS
# The spine lies between the combining macros' lower edges and the APP macros' upper edges, and belongs
# to the grant clusters. A pin channel is the gap between two macros that face each other across at most
# BANK_PIN_CHANNEL um, and rows there carry the macros' pin wiring.
set spine_left 1e12
set spine_right -1e12
set spine_bottom -1e12
set spine_top 1e12
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match {*u_comb_ram.u_macro} [$inst getName]]} {
    set spine_left [expr {min($spine_left, [$box xMin])}]
    set spine_right [expr {max($spine_right, [$box xMax])}]
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } elseif {[string match {*u_app_ram.u_macro} [$inst getName]]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
if {$spine_left >= $spine_right || $spine_bottom >= $spine_top} { error "spares: no spine between the macro rows" }
set keepouts [list [list $spine_left $spine_bottom $spine_right $spine_top]]
set channel_width [expr {($::env(BANK_PIN_CHANNEL) + 1) * $unit}]
foreach left $macros {
  foreach right $macros {
    lassign $left left_x0 left_y0 left_x1 left_y1
    lassign $right right_x0 right_y0 right_x1 right_y1
    set gap [expr {$right_x0 - $left_x1}]
    set bottom [expr {max($left_y0, $right_y0)}]
    set top [expr {min($left_y1, $right_y1)}]
    if {$gap > 0 && $gap <= $channel_width && $top > $bottom} { lappend keepouts [list $left_x1 $bottom $right_x0 $top] }
  }
}
puts "spares: spine and [expr {[llength $keepouts] - 1}] pin channels kept free of regional clusters"

# REGISTERS OF EACH REGION
# A region's spare flops take the clock of its registers that clocks the fewest registers of the block:
# pclk for the APB registers, whose other registers are on clk.
set prefix_counts [dict create]
set region_registers [dict create]
set clock_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set port [spare_clock_port [[$inst findITerm CLK] getNet]]
  dict incr clock_registers $port
  foreach region $regions {
    foreach prefix [lrange $region 3 end] {
      if {[string first $prefix $name] != 0} continue
      dict incr prefix_counts $prefix
      dict lappend region_registers [lindex $region 0] [concat [spare_centre $inst] [list $name $port]]
    }
  }
}
foreach region $regions {
  foreach prefix [lrange $region 3 end] {
    if {![dict exists $prefix_counts $prefix]} { error "spares: no register of region [lindex $region 0] begins with $prefix" }
  }
}

# GRANTS
# The pending flops drive the load requests. The load grants are the cells that lie both within
# grant_depth cells after a pending flop and within grant_depth cells before a capture flop's data input.
set depth [dict get $settings grant_depth]
set requests {}
set captures {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isSequential]} continue
  if {[string first [dict get $settings grant_requests] $name] == 0} { lappend requests $inst }
  if {[string first [dict get $settings grant_captures] $name] == 0} { lappend captures $inst }
}
set flag [$block findInst [dict get $settings grant_flag]]
if {![llength $requests] || ![llength $captures] || $flag eq "NULL"} {
  error "spares: [llength $requests] request flops, [llength $captures] capture flops, flag $flag"
}

set after [dict create]
set front $requests
for {set step 0} {$step < $depth} {incr step} {
  set next {}
  foreach inst $front {
    set net [walk::output_net $inst]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] isSequential] || [dict exists $after $load]} continue
      dict set after $load 1
      lappend next $load
    }
  }
  set front $next
}
set grant_cells {}
set front [lmap inst $captures { $inst findITerm D }]
set seen [dict create]
for {set step 0} {$step < $depth} {incr step} {
  set next {}
  foreach iterm $front {
    set driver [walk::driver [$iterm getNet]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[dict exists $after $inst]} { lappend grant_cells $inst }
    foreach input [$inst getITerms] { if {[$input isInputSignal]} { lappend next $input } }
  }
  set front $next
}
if {![llength $grant_cells]} { error "spares: no load grant cell between the request and capture flops" }
set grant_points [lmap inst [concat $requests $grant_cells] { spare_centre $inst }]

# TARGETS
# One grant cluster aims at the flag. The others share the grant points, cut along x into one group each,
# and each aims at the point nearest its group's centroid. A region's registers are sorted along the
# axis of their wider spread and cut into groups of equal count, and each cluster aims at its group's
# centroid.
proc spare_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc spare_spread {values} {
  set mean [spare_mean $values]
  return [expr {sqrt([tcl::mathop::+ 0.0 {*}[lmap value $values { expr {($value - $mean) ** 2} }]] / [llength $values])}]
}

set targets {}
foreach region $regions {
  lassign $region name kind count
  if {![dict exists $kinds $kind]} { error "spares: region $name has no kind $kind" }
  if {$kind eq "grant"} {
    lappend targets [list $name 0 $kind {*}[spare_centre $flag] [spare_clock_port [[$flag findITerm CLK] getNet]]]
    set port [spare_clock_port [[[lindex $requests 0] findITerm CLK] getNet]]
    set points [lsort -integer -index 0 $grant_points]
    set groups [expr {$count - 1}]
    for {set index 0} {$index < $groups} {incr index} {
      set group [lrange $points [expr {$index * [llength $points] / $groups}] \
                   [expr {($index + 1) * [llength $points] / $groups - 1}]]
      set mean_x [spare_mean [lmap point $group { lindex $point 0 }]]
      set mean_y [spare_mean [lmap point $group { lindex $point 1 }]]
      set nearest [lindex [lsort -real -index 2 [lmap point $group {
        list {*}$point [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
      }]] 0]
      lappend targets [list $name [expr {$index + 1}] $kind [lindex $nearest 0] [lindex $nearest 1] $port]
    }
    continue
  }
  if {![dict exists $region_registers $name]} { error "spares: region $name names no register prefix" }
  set registers [dict get $region_registers $name]
  set port [lindex [lsort -integer -index 1 [lmap port [lsort -unique [lmap entry $registers { lindex $entry 3 }]] {
    list $port [dict get $clock_registers $port]
  }]] 0 0]
  if {![dict exists $clock_roots $port]} { error "spares: the registers of region $name are clocked from '$port'" }
  set axis [expr {[spare_spread [lmap entry $registers { lindex $entry 0 }]] >= \
                  [spare_spread [lmap entry $registers { lindex $entry 1 }]] ? 0 : 1}]
  set registers [lsort -real -index $axis [lsort -index 2 $registers]]
  set total [llength $registers]
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $registers [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    lappend targets [list $name $index $kind [spare_mean [lmap entry $group { lindex $entry 0 }]] \
                       [spare_mean [lmap entry $group { lindex $entry 1 }]] $port]
  }
}

# WINDOWS
# The window of two by two bins nearest to a target with room for a cluster at half density. A cluster's
# flops need two registers of their clock root in the window, since they go on the leaf of the nearest one
# after the tree. A regional cluster keeps off the spine and the pin channels, and every cluster keeps
# cluster_spacing um from the clusters placed before it.
set spacing [expr {[dict get $settings cluster_spacing] * $unit}]
set placed_centres {}
proc spare_window {x y area port keep_out} {
  foreach name {free sinks columns bin_rows bin core_x core_y keepouts placed_centres spacing} { upvar 1 $name $name }
  set best ""
  set best_distance 1e30
  for {set i 0} {$i < $columns - 1} {incr i} {
    set dx [expr {$core_x + ($i + 1) * $bin - $x}]
    if {abs($dx) >= $best_distance} continue
    for {set j 0} {$j < $bin_rows - 1} {incr j} {
      set centre_x [expr {$core_x + ($i + 1) * $bin}]
      set centre_y [expr {$core_y + ($j + 1) * $bin}]
      set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
      if {$distance >= $best_distance} continue
      set room 0.0
      set clock_sinks 0
      foreach {di dj} {0 0 1 0 0 1 1 1} {
        set room [expr {$room + $free([expr {$i + $di}],[expr {$j + $dj}])}]
        incr clock_sinks $sinks($port,[expr {$i + $di}],[expr {$j + $dj}])
      }
      if {$room < 2 * $area || $clock_sinks < 2} continue
      set crowded 0
      foreach centre $placed_centres {
        if {hypot([lindex $centre 0] - $centre_x, [lindex $centre 1] - $centre_y) < $spacing} { set crowded 1 }
      }
      if {$keep_out} {
        foreach box $keepouts {
          lassign $box x0 y0 x1 y1
          if {$centre_x - $bin < $x1 && $x0 < $centre_x + $bin && $centre_y - $bin < $y1 && $y0 < $centre_y + $bin} {
            set crowded 1
          }
        }
      }
      if {$crowded} continue
      set best [list $i $j]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no free window for a cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])" }
  return $best
}

# CLUSTERS
# A cluster's cells are cut into runs of at most tie_inputs tied inputs, each run with its tie cell in
# its middle, the two flops side by side at the head of the first run. The runs are laid along the row
# pieces of the window, and the tie high cell ends the cluster.
set tie_inputs [dict get $settings tie_inputs]
set new_insts {}
set tie_nets {}
set flops {}
set clusters {}
foreach target $targets {
  lassign $target name index kind target_x target_y port
  if {![dict exists $clock_roots $port]} { error "spares: cluster $name $index aims at a register clocked from '$port'" }
  set prefix spare_${name}_$index
  lassign [dict get $tie_masters $kind] tie_master high_master

  set cells {}
  foreach entry [dict get $kind_cells $kind] {
    lassign $entry master count
    for {set n 0} {$n < $count} {incr n} { lappend cells $master }
  }
  set head {}
  set tail {}
  foreach master $cells {
    if {[$master isSequential]} { lappend head $master } else { lappend tail $master }
  }
  set cells [concat $head $tail]
  set runs {}
  set run {}
  set pins 0
  foreach master $cells {
    set count [llength [spare_tied_pins $master]]
    if {[llength $run] && $pins + $count > $tie_inputs} {
      lappend runs $run
      set run {}
      set pins 0
    }
    lappend run $master
    incr pins $count
  }
  lappend runs $run

  set order {}
  set area [expr {[$high_master getWidth] * double($row_height)}]
  set run_index 0
  foreach members $runs {
    set middle [expr {max([llength $members] / 2, [llength [lsearch -all -exact $members [lindex $head 0]]])}]
    set net [odb::dbNet_create $block ${prefix}_low$run_index]
    lappend tie_nets $net
    foreach master [concat [lrange $members 0 [expr {$middle - 1}]] [list $tie_master] [lrange $members $middle end]] {
      lappend order [list $master $net]
      set area [expr {$area + [$master getWidth] * double($row_height)}]
    }
    incr run_index
  }
  lappend order [list $high_master ""]

  # Window
  lassign [spare_window $target_x $target_y $area $port [expr {$kind ne "grant"}]] window_i window_j
  foreach {di dj} {0 0 1 0 0 1 1 1} {
    set key [expr {$window_i + $di}],[expr {$window_j + $dj}]
    set free($key) [expr {$free($key) - $area / 4}]
  }
  set window_left [expr {$core_x + $window_i * $bin}]
  set window_bottom [expr {$core_y + $window_j * $bin}]
  lappend placed_centres [list [expr {$window_left + $bin}] [expr {$window_bottom + $bin}]]
  set spans {}
  foreach span $row_spans {
    lassign $span row_y row_left row_right
    if {$row_y < $window_bottom || $row_y >= $window_bottom + 2 * $bin} continue
    set left [expr {max($row_left, $window_left)}]
    set right [expr {min($row_right, $window_left + 2 * $bin)}]
    if {$right > $left} { lappend spans [list $row_y $left $right] }
  }
  set spans [lsort -integer -index 1 [lsort -integer -index 0 $spans]]

  # Cells
  set span_index 0
  lassign [lindex $spans 0] y x right
  set n 0
  set members {}
  foreach entry $order {
    lassign $entry master net
    while {$x + [$master getWidth] > $right} {
      incr span_index
      if {$span_index >= [llength $spans]} { error "spares: $prefix does not fit its window" }
      lassign [lindex $spans $span_index] y x right
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$n]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    lappend members $inst
    incr x [$master getWidth]
    incr n
    if {$master eq $high_master} continue
    if {$master eq $tie_master} {
      [$inst findITerm [spare_output $master]] connect $net
      continue
    }
    foreach pin [spare_tied_pins $master] { [$inst findITerm $pin] connect $net }
    if {![$master isSequential]} continue

    # A flop's clock is its region's clock root ahead of the tree, and its scan enable the enable net of
    # the nearest scan register. Its scan input and output are left to the chain step.
    lappend flops $inst
    [$inst findITerm CLK] connect [dict get $clock_roots $port]
    set nearest ""
    set nearest_distance 1e30
    foreach register $scan_registers {
      lassign $register register_x register_y enable_net
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $enable_net
        set nearest_distance $distance
      }
    }
    [$inst findITerm SE] connect $nearest
  }
  lappend clusters [list $prefix $kind $target_x $target_y $port $members [llength $runs]]
}

# SUPPLIES AND DONT TOUCH
# The supplies go on first, since a dont_touch cell's pins can no longer be connected. The flops stay free
# until the tree is built, because the clock steps and the chain steps reconnect their pins.
global_connect
foreach inst $new_insts {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }

# LEGALIZE
# The logic keeps the places that detailed placement gave it: every other cell is locked while the spare
# cells go to the free sites nearest their own. Moving the logic for them would change the clock tree and
# every repair after it (run spares-2). The tie low cells go last, each to the free site nearest the
# middle of its inputs as legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![string match spare_* [$inst getName]] || [string match ${tie_low}_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $new_insts {
  if {![string match ${tie_low}_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    continue
  }
  set loads [lmap iterm [[[$inst findITerm [spare_output [$inst getMaster]]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    spare_centre [$iterm getInst]
  }]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round([spare_mean [lmap point $loads { lindex $point 0 }]] - [[$inst getMaster] getWidth] / 2.0)}] \
    [expr {round([spare_mean [lmap point $loads { lindex $point 1 }]] - $row_height / 2.0)}]
}
detailed_placement
foreach inst [concat $locked $new_insts] { $inst setPlacementStatus PLACED }
check_placement

# REPORT
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-20s %-8s %-16s %-16s %6s %5s %5s %5s %4s %-5s %6s %6s" cluster kind centre_um target_um \
                away cells gates flops ties clock radius tie_um]
set totals [dict create]
foreach cluster $clusters {
  lassign $cluster prefix kind target_x target_y port members runs
  set points [lmap inst $members { spare_centre $inst }]
  set centre_x [spare_mean [lmap point $points { lindex $point 0 }]]
  set centre_y [spare_mean [lmap point $points { lindex $point 1 }]]
  set radius [tcl::mathfunc::max {*}[lmap point $points {
    expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}
  }]]
  set tie_distance 0
  set gates 0
  set cluster_flops 0
  foreach inst $members {
    set master [$inst getMaster]
    if {[string match ${tie_low}_* [$master getName]]} {
      lassign [spare_centre $inst] tie_x tie_y
      foreach iterm [[[$inst findITerm [spare_output $master]] getNet] getITerms] {
        lassign [spare_centre [$iterm getInst]] load_x load_y
        set tie_distance [expr {max($tie_distance, abs($load_x - $tie_x) + abs($load_y - $tie_y))}]
      }
    } elseif {[$master isSequential]} {
      incr cluster_flops
    } elseif {![string match ${tie_high}_* [$master getName]]} {
      incr gates
    }
  }
  puts $report [format "%-20s %-8s (%5.1f, %5.1f) (%5.1f, %5.1f) %6.1f %5d %5d %5d %4d %-5s %6.1f %6.1f" $prefix $kind \
                  [expr {$centre_x / $unit}] [expr {$centre_y / $unit}] [expr {$target_x / $unit}] \
                  [expr {$target_y / $unit}] [expr {hypot($centre_x - $target_x, $centre_y - $target_y) / $unit}] \
                  [llength $members] $gates $cluster_flops [expr {$runs + 1}] $port [expr {$radius / $unit}] \
                  [expr {$tie_distance / double($unit)}]]
  set area 0.0
  foreach inst $members { set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}] }
  foreach {key value} [list clusters 1 cells [llength $members] gates $gates flops $cluster_flops ties [expr {$runs + 1}] \
                         area [expr {$area / $unit / $unit}]] {
    dict set totals $kind $key [expr {([dict exists $totals $kind $key] ? [dict get $totals $kind $key] : 0) + $value}]
  }
}
puts $report ""
puts $report [format "%-8s %8s %6s %6s %6s %5s %9s" kind clusters cells gates flops ties area_um2]
dict for {kind sums} $totals {
  puts $report [format "%-8s %8d %6d %6d %6d %5d %9.2f" $kind [dict get $sums clusters] [dict get $sums cells] \
                  [dict get $sums gates] [dict get $sums flops] [dict get $sums ties] [dict get $sums area]]
}
puts $report ""
puts $report "grant points: [llength $requests] request flops and [llength $grant_cells] load grant cells, flag at\
              ([join [lmap value [spare_centre $flag] { format %.1f [expr {$value / double($unit)}] }] {, }])"
puts $report "region prefixes and their registers:"
foreach region $regions {
  foreach prefix [lrange $region 3 end] {
    puts $report [format "  %-12s %-26s %6d" [lindex $region 0] $prefix [dict get $prefix_counts $prefix]]
  }
}
close $report
puts "spares: [llength $new_insts] cells in [llength $clusters] clusters, [llength $tie_nets] tie nets"
