# PARASITICS BY SCENE
# The stock report reads the SPEF once. Each scene reads it on its own, which is what sign-off does,
# and the shift mode is timed as well.
source [file dirname [file normalize [info script]]]/modes.tcl
foreach scene [get_scenes *] {
  read_spef -corner [get_name $scene] $::env(RESULTS_DIR)/6_final.spef
}

proc slack_sum {scene delay} {
  set worst 1e30
  set total 0.0
  set count 0
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1e29] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

# TIMING BY SCENE
set report [open $::env(REPORTS_DIR)/6_timing_by_scene.txt w]
puts $report [format "%-12s %10s %12s %8s %10s %12s %8s" scene setup_wns setup_tns failing hold_wns hold_tns failing]
foreach scene [get_scenes *] {
  set name [get_name $scene]
  lassign [slack_sum $scene max] setup_worst setup_total setup_count
  lassign [slack_sum $scene min] hold_worst hold_total hold_count
  puts $report [format "%-12s %10.1f %12.1f %8d %10.1f %12.1f %8d" $name $setup_worst $setup_total $setup_count \
                  $hold_worst $hold_total $hold_count]
}
puts $report ""

# CLOCK TREE
# Latency at the register clock pins of clk, late and early, over every scene.
set latest -1e30
set earliest 1e30
set sum 0.0
set pins [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_register_clock == 1"]
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $early)}]
  set sum [expr {$sum + $late}]
}
puts $report [format "clk: %d register clock pins, late latency mean %.1f ps, latest %.1f ps, earliest early %.1f ps" \
                [llength $pins] [expr {$sum / [llength $pins]}] $latest $earliest]
puts $report "hold buffers: [llength [get_cells -quiet -hierarchical hold*]]"

# THRESHOLD MIX
# Logic cells by threshold, without fill, decap and taps.
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} { dict incr counts $flavor }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts $report [format "cells: %d, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts R] [dict get $counts L] \
                [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
close $report

# ECO RESERVE
# The ECO rule adds logic between the request flops and the macro pins, and its cells go into the spine
# between the combining and APP rows. The loop is every path from the combiner's request flops, the
# load's pending flops and the arbiter's own flops, which only the ECO revision has.
set report [open $::env(REPORTS_DIR)/6_eco_reserve.txt w]
set block [ord::get_db_block]
set requests {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_combiner\.g_bank\[\d\]\.request\$} $name] || [regexp {^u_load_unit\.pending\[\d\]\$} $name]
      || ([string match u_bank_arbiter.* $name] && [[$inst getMaster] isSequential])} {
    lappend requests [get_cells $name]
  }
}
puts $report "grant loop: [llength $requests] start flops"
foreach scene [get_scenes *] {
  set worst 1e30
  foreach path [find_timing_paths -scenes $scene -from $requests -path_delay max -group_path_count 1] {
    if {[get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts $report [format "grant loop %s: slack %.1f ps to %s" [get_name $scene] $worst $endpoint]
}

set unit [$block getDbUnitsPerMicron]
set spine_left 1e12
set spine_right -1e12
set spine_bottom -1e12
set spine_top 1e12
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match {*u_comb_ram.u_macro} $name]} {
    set spine_left [expr {min($spine_left, [$box xMin])}]
    set spine_right [expr {max($spine_right, [$box xMax])}]
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } elseif {[string match {*u_app_ram.u_macro} $name]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set used 0.0
set logic_area 0.0
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set box [$inst getBBox]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set logic_area [expr {$logic_area + [$box getDX] * double([$box getDY])}]
    incr logic_count
  }
  set width [expr {min([$box xMax], $spine_right) - max([$box xMin], $spine_left)}]
  set height [expr {min([$box yMax], $spine_top) - max([$box yMin], $spine_bottom)}]
  if {$width > 0 && $height > 0} { set used [expr {$used + $width * double($height)}] }
}
set spine_area [expr {($spine_right - $spine_left) * double($spine_top - $spine_bottom)}]
set free [expr {($spine_area - $used) / $unit / $unit}]
set mean [expr {$logic_area / $logic_count / $unit / $unit}]
puts $report [format "spine: %.1f x %.1f um, %.1f um2 free of %.1f, room for %d cells of the mean %.3f um2" \
                [expr {($spine_right - $spine_left) / double($unit)}] [expr {($spine_top - $spine_bottom) / double($unit)}] \
                $free [expr {$spine_area / $unit / $unit}] [expr {int($free / $mean)}] $mean]
close $report

report_clock_skew
report_clock_skew -hold
report_design_area
