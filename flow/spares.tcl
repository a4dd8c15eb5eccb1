set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set flow_dir [file dirname [file normalize [info script]]]

# PLAN
set kinds [dict create]
set regions {}
set settings [dict create]
set plan [open $flow_dir/spare_cells.txt]
while {[gets $plan line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  switch [lindex $words 0] {
    kind { dict set kinds [lindex $words 1] [lrange $words 2 end] }
    region { lappend regions [lrange $words 1 end] }
    default { dict set settings [lindex $words 0] [lrange $words 1 end] }
  }
}
close $plan
foreach key {ties tie_reference tie_pin_share} {
  if {![dict exists $settings $key]} { error "spares: the plan has no $key" }
}

# SLOW LIBERTY
# Cell groups of the slow corner's Liberty files, read once, by cell name.
proc spare_liberty_cells {names} {
  set found [dict create]
  foreach path $::env(SLOW_LIB_FILES) {
    set channel [open $path]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    foreach name $names {
      if {[dict exists $found $name]} continue
      set start [string first "cell ($name)" $text]
      if {$start < 0} continue
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      if {$end < 0} { set end [string length $text] }
      dict set found $name [string range $text $start $end]
    }
  }
  foreach name $names {
    if {![dict exists $found $name]} { error "spares: no Liberty group for $name in SLOW_LIB_FILES" }
  }
  return $found
}

# A number that a pin group of a cell gives, or "" where it gives none.
proc spare_pin_value {cell_text pin attribute} {
  set start [string first "pin ($pin)" $cell_text]
  if {$start < 0} { error "spares: no pin $pin in [lindex [split $cell_text \n] 0]" }
  set end [string first "\n    pin (" $cell_text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $cell_text] }
  if {[regexp "\\m$attribute : (\[0-9.eE+-\]+);" [string range $cell_text $start $end] -> value]} {
    return $value
  }
  return ""
}

# MASTERS
set cells_needed {}
dict for {kind entry} $kinds {
  set flavour [lindex $entry 0]
  foreach {cell count} [lrange $entry 1 end] { lappend cells_needed ${cell}_ASAP7_75t_$flavour }
  foreach cell [concat [dict get $settings ties] [lindex [dict get $settings tie_reference] 0]] {
    lappend cells_needed ${cell}_ASAP7_75t_$flavour
  }
}
set cells_needed [lsort -unique $cells_needed]
foreach name $cells_needed {
  if {[$db findMaster $name] eq "NULL"} { error "spares: no master $name" }
}
set liberty [spare_liberty_cells $cells_needed]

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

# TIE LIMITS
# The tie cell's own max_capacitance and max_fanout where the Liberty gives them. Without a capacitance
# limit the reference pin's stands in.
lassign [dict get $settings ties] tie_low tie_high
lassign [dict get $settings tie_reference] reference_cell reference_pin
set tie_limits [dict create]
dict for {kind entry} $kinds {
  set tie_name ${tie_low}_ASAP7_75t_[lindex $entry 0]
  set tie_text [dict get $liberty $tie_name]
  set output [spare_output [$db findMaster $tie_name]]
  set limit [spare_pin_value $tie_text $output max_capacitance]
  set source $tie_name/$output
  if {$limit eq ""} {
    set source ${reference_cell}_ASAP7_75t_[lindex $entry 0]/$reference_pin
    set limit [spare_pin_value [dict get $liberty [lindex [split $source /] 0]] $reference_pin max_capacitance]
  }
  if {$limit eq ""} { error "spares: neither $tie_name nor $source has a max_capacitance" }
  dict set tie_limits $kind [list $limit $source [spare_pin_value $tie_text $output max_fanout]]
}

set clock_net [[$block findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 1000} { error "spares: the clk port does not drive the register clock net" }

# FREE AREA
# Row area less cell area in square bins of eight rows, each cell counted in the bin of its centre.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bin [expr {8 * $row_height}]
set columns [expr {int(ceil(([$core xMax] - $core_x) / double($bin)))}]
set bin_rows [expr {int(ceil(([$core yMax] - $core_y) / double($bin)))}]
array set free {}
array set sinks {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $bin_rows} {incr j} {
    set free($i,$j) 0.0
    set sinks($i,$j) 0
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
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set i [expr {($x - $core_x) / $bin}]
  set j [expr {($y - $core_y) / $bin}]
  if {[info exists free($i,$j)]} {
    set free($i,$j) [expr {$free($i,$j) - [$master getWidth] * double([$master getHeight])}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $clock_net} { incr sinks($i,$j) }
  }
  if {[string match SDFH* [$master getName]]} { lappend scan_registers [list $x $y [[$inst findITerm SE] getNet]] }
}

# The window of two by two bins nearest to a point with room for AREA at half density, as its lower
# left bin. A cluster with registers also needs two sinks of the free clock in the window, since its
# registers are hung on the leaf of the nearest one after the tree.
proc spare_window {free_name sinks_name x y area clocked columns bin_rows bin core_x core_y} {
  upvar 1 $free_name free $sinks_name sinks
  set best ""
  set best_distance 1e30
  for {set i 0} {$i < $columns - 1} {incr i} {
    set dx [expr {$core_x + ($i + 1) * $bin - $x}]
    if {abs($dx) >= $best_distance} continue
    for {set j 0} {$j < $bin_rows - 1} {incr j} {
      set dy [expr {$core_y + ($j + 1) * $bin - $y}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance >= $best_distance} continue
      set room [expr {$free($i,$j) + $free([expr {$i + 1}],$j) + $free($i,[expr {$j + 1}]) \
                        + $free([expr {$i + 1}],[expr {$j + 1}])}]
      if {$room < 2 * $area} continue
      if {$clocked && $sinks($i,$j) + $sinks([expr {$i + 1}],$j) + $sinks($i,[expr {$j + 1}]) \
                      + $sinks([expr {$i + 1}],[expr {$j + 1}]) < 2} continue
      set best [list $i $j]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no free window for a cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])" }
  return $best
}

# REGISTERS OF EACH REGION
set region_registers [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master_name]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  foreach region $regions {
    if {[regexp [lindex $region 3] $name]} {
      dict lappend region_registers [lindex $region 0] \
        [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    }
  }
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
if {$spine_left >= $spine_right || $spine_bottom >= $spine_top} { error "spares: no spine between the macro rows" }

# TARGETS
# Grant clusters are spread evenly over the part of the spine that the start registers span. A region's
# registers are sorted along the axis of their wider spread and cut into shares of equal count, one for
# each of its clusters, and a cluster aims at its share's centroid.
proc spare_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc spare_spread {values} {
  set mean [spare_mean $values]
  return [expr {sqrt([tcl::mathop::+ 0.0 {*}[lmap value $values { expr {($value - $mean) ** 2} }]] / [llength $values])}]
}

set targets {}
foreach region $regions {
  lassign $region name kind count pattern
  if {![dict exists $kinds $kind]} { error "spares: region $name has no kind $kind" }
  if {![dict exists $region_registers $name]} { error "spares: no register matches $pattern of region $name" }
  set registers [dict get $region_registers $name]
  if {$kind eq "grant"} {
    set xs [lmap entry $registers { lindex $entry 0 }]
    set left [expr {max($spine_left, [tcl::mathfunc::min {*}$xs])}]
    set right [expr {min($spine_right, [tcl::mathfunc::max {*}$xs])}]
    if {$left >= $right} { error "spares: the grant loop's start registers do not span the spine" }
    for {set index 0} {$index < $count} {incr index} {
      lappend targets [list $name $index $kind [expr {$left + ($index + 0.5) * ($right - $left) / $count}] \
                         [expr {($spine_bottom + $spine_top) / 2.0}]]
    }
    continue
  }
  set axis [expr {[spare_spread [lmap entry $registers { lindex $entry 0 }]] >= \
                  [spare_spread [lmap entry $registers { lindex $entry 1 }]] ? 0 : 1}]
  set registers [lsort -real -index $axis [lsort -index 2 $registers]]
  set total [llength $registers]
  for {set index 0} {$index < $count} {incr index} {
    set share [lrange $registers [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    lappend targets [list $name $index $kind [spare_mean [lmap entry $share { lindex $entry 0 }]] \
                       [spare_mean [lmap entry $share { lindex $entry 1 }]]]
  }
}

# CLUSTERS
# A cluster's cells are cut into runs of about equal tied load, each run with its own tie cell in its
# middle, and laid run by run along the row pieces of the window. Detailed placement legalizes them.
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-20s %-8s %-16s %-16s %6s %5s %5s %5s %4s %9s" cluster kind centre_um target_um moved \
                cells gates flops ties worst_fF]
set totals [dict create]
set new_insts {}
set tie_nets {}
foreach target $targets {
  lassign $target name index kind target_x target_y
  set prefix spare_${name}_$index
  set flavour [lindex [dict get $kinds $kind] 0]
  set tie_master [$db findMaster ${tie_low}_ASAP7_75t_$flavour]
  set high_master [$db findMaster ${tie_high}_ASAP7_75t_$flavour]
  lassign [dict get $tie_limits $kind] limit limit_source fanout_limit
  set pin_share [dict get $settings tie_pin_share]
  set budget [expr {$limit * $pin_share}]
  set pin_budget [expr {$fanout_limit eq "" ? 1e9 : $fanout_limit * $pin_share}]

  # Cells and their tied load
  set cells {}
  set total_load 0.0
  set area 0.0
  foreach {cell count} [lrange [dict get $kinds $kind] 1 end] {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    set load 0.0
    foreach pin [spare_tied_pins $master] {
      set capacitance [spare_pin_value [dict get $liberty [$master getName]] $pin capacitance]
      if {$capacitance eq ""} { error "spares: no capacitance for [$master getName]/$pin" }
      set load [expr {$load + $capacitance}]
    }
    for {set n 0} {$n < $count} {incr n} { lappend cells [list $master $load [llength [spare_tied_pins $master]]] }
    set total_load [expr {$total_load + $count * $load}]
    set area [expr {$area + $count * [$master getWidth] * double([$master getHeight])}]
  }

  # Runs, as few as the limits allow
  for {set ties [expr {max(1, int(ceil($total_load / $budget)))}]} {1} {incr ties} {
    set runs {}
    set run {}
    set run_load 0.0
    set run_pins 0
    set done 0.0
    foreach cell $cells {
      lassign $cell master load pins
      if {[llength $run] && $done + $load > ([llength $runs] + 1) * $total_load / $ties + 1e-6} {
        lappend runs [list $run $run_load $run_pins]
        set run {}
        set run_load 0.0
        set run_pins 0
      }
      lappend run $master
      set run_load [expr {$run_load + $load}]
      incr run_pins $pins
      set done [expr {$done + $load}]
    }
    lappend runs [list $run $run_load $run_pins]
    if {[tcl::mathfunc::max {*}[lmap entry $runs { lindex $entry 1 }]] <= $budget
        && [tcl::mathfunc::max {*}[lmap entry $runs { lindex $entry 2 }]] <= $pin_budget} break
  }
  set area [expr {$area + ([llength $runs] * [$tie_master getWidth] + [$high_master getWidth]) * double($row_height)}]

  # Order along the rows: each run with its tie net, the tie high cell last
  set order {}
  set run_index 0
  foreach entry $runs {
    set members [lindex $entry 0]
    set middle [expr {[llength $members] / 2}]
    set net [odb::dbNet_create $block ${prefix}_low$run_index]
    lappend tie_nets $net
    foreach master [concat [lrange $members 0 [expr {$middle - 1}]] [list $tie_master] [lrange $members $middle end]] {
      lappend order [list $master $net]
    }
    incr run_index
  }
  lappend order [list $high_master ""]

  # Window
  set clocked [expr {[llength [lsearch -all -exact [lmap cell $cells { [lindex $cell 0] isSequential }] 1]] > 0}]
  lassign [spare_window free sinks $target_x $target_y $area $clocked $columns $bin_rows $bin $core_x $core_y] \
    window_i window_j
  foreach i [list $window_i [expr {$window_i + 1}]] {
    foreach j [list $window_j [expr {$window_j + 1}]] { set free($i,$j) [expr {$free($i,$j) - $area / 4}] }
  }
  set window_left [expr {$core_x + $window_i * $bin}]
  set window_bottom [expr {$core_y + $window_j * $bin}]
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
  set sum_x 0.0
  set sum_y 0.0
  set gates 0
  set flops 0
  foreach entry $order {
    lassign $entry master net
    while {$x + [$master getWidth] > $right} {
      incr span_index
      if {$span_index >= [llength $spans]} { error "spares: $prefix does not fit its window" }
      lassign [lindex $spans $span_index] y x right
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$n]
    $inst setLocation [expr {$core_x + (($x - $core_x) / $site_width) * $site_width}] $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    set sum_x [expr {$sum_x + $x + [$master getWidth] / 2.0}]
    set sum_y [expr {$sum_y + $y + $row_height / 2.0}]
    incr x [$master getWidth]
    incr n
    if {$master eq $high_master} continue
    if {$master eq $tie_master} {
      [$inst findITerm [spare_output $master]] connect $net
      continue
    }
    foreach pin [spare_tied_pins $master] { [$inst findITerm $pin] connect $net }
    if {![$master isSequential]} {
      incr gates
      continue
    }

    # A register's clock is the core clock net ahead of the tree, and its scan enable the enable net of
    # the nearest scan register. Its scan input and output are left to scan stitching.
    incr flops
    [$inst findITerm CLK] connect $clock_net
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

  set centre_x [expr {$sum_x / $n / $unit}]
  set centre_y [expr {$sum_y / $n / $unit}]
  set ties [expr {[llength $runs] + 1}]
  puts $report [format "%-20s %-8s (%5.1f, %5.1f) (%5.1f, %5.1f) %6.1f %5d %5d %5d %4d %9.2f" $prefix $kind \
                  $centre_x $centre_y [expr {$target_x / $unit}] [expr {$target_y / $unit}] \
                  [expr {hypot($centre_x - $target_x / $unit, $centre_y - $target_y / $unit)}] $n $gates $flops \
                  $ties [tcl::mathfunc::max {*}[lmap entry $runs { lindex $entry 1 }]]]
  foreach {key value} [list clusters 1 cells $n gates $gates flops $flops ties $ties area [expr {$area / $unit / $unit}]] {
    dict set totals $kind $key [expr {([dict exists $totals $kind $key] ? [dict get $totals $kind $key] : 0) + $value}]
  }
}

# TOTALS
puts $report ""
puts $report [format "%-8s %8s %6s %6s %6s %5s %9s" kind clusters cells gates flops ties area_um2]
dict for {kind sums} $totals {
  puts $report [format "%-8s %8d %6d %6d %6d %5d %9.2f" $kind [dict get $sums clusters] [dict get $sums cells] \
                  [dict get $sums gates] [dict get $sums flops] [dict get $sums ties] [dict get $sums area]]
}
dict for {kind limit} $tie_limits {
  puts $report [format "tie net limit, %s: %s fF of %s, pin load at most %.2f fF" $kind [lindex $limit 0] \
                  [lindex $limit 1] [expr {[lindex $limit 0] * [dict get $settings tie_pin_share]}]]
}
close $report

# SUPPLIES AND DONT TOUCH
# The supplies go on first, since a dont_touch cell's pins can no longer be connected. The spare
# registers stay free: the clock steps and scan stitching reconnect their pins, and the tree builder
# stops at a dont_touch register.
global_connect
foreach inst $new_insts {
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "spares: [llength $new_insts] cells in [llength $targets] clusters, [llength $tie_nets] tie nets"
