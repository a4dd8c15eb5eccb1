set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master $::env(SRAM_CLOCK_BUFFER)

# TAPS
# Every net of the register tree that is not behind a clock gate, with an even number of inversions
# from the clock port, is a place where an SRAM clock may be taken off.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set taps {}
set front [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master kind]} continue
      set output [output_iterm $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set flipped [expr {$kind eq "BUF" ? $inverted : !$inverted}]
      if {!$flipped} { lappend taps [list [$output getNet] $inst] }
      lappend next [list [$output getNet] $flipped]
    }
  }
  set front $next
}
if {![llength $taps]} { error "sram clock: the clock tree has no buffer" }

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc sta_name {odb_name} {
  return [get_full_name [get_cells [string map {\\ {}} $odb_name]]]
}

proc driver_pin {inst} {
  return "[sta_name [$inst getName]]/[[[output_iterm $inst] getMTerm] getName]"
}

# Taps are judged by the late arrival at the driver's output, as the slow corner reads it, by the
# driver's place and by the box around the driver and loads.
set tap_times {}
foreach tap $taps {
  lassign $tap net inst
  set box {1e9 1e9 -1e9 -1e9}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lassign $box left bottom right top
    set box [list [expr {min($left, $x / double($unit))}] [expr {min($bottom, $y / double($unit))}] \
                  [expr {max($right, $x / double($unit))}] [expr {max($top, $y / double($unit))}]]
  }
  lassign [$inst getLocation] x y
  lappend tap_times [list $net [arrival [driver_pin $inst]] [expr {$x / double($unit)}] [expr {$y / double($unit)}] {*}$box]
  set tap_driver($net) [driver_pin $inst]
}

# TARGETS
# Each SRAM is clocked LEAD ps ahead of the mean clock arrival at the registers that drive its inputs.
set targets {}
dict for {name drivers} $::sram_clocks {
  set total 0.0
  foreach register $drivers { set total [expr {$total + [arrival $register/CLK]}] }
  dict set targets $name [expr {$total / [llength $drivers] - $lead}]
}

proc clock_pin_location {inst} {
  set box [[$inst findITerm clk] getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# A tap is chosen for its arrival plus the delay to the pin: the buffer's own, and the wire's at a
# slope in ps per um of the way from the tap's driver. Only nets that pass within 60 um of the pin take
# part at first, so that no long branch loads the tree. The reach doubles while no tap comes within
# 10 ps of the target: the row-state macros at the die's corner otherwise took late leaves, 20 to 30 ps
# after their registers.
proc box_distance {entry x y} {
  lassign $entry net time driver_x driver_y left bottom right top
  return [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
}

proc driver_distance {entry x y} {
  lassign $entry net time driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

proc best_tap {tap_times target buffer_delay slope x y} {
  set best ""
  set best_error 1e30
  for {set reach 60.0} {$reach < 2000.0} {set reach [expr {2 * $reach}]} {
    foreach entry $tap_times {
      if {[box_distance $entry $x $y] > $reach} continue
      set time [expr {[lindex $entry 1] + $slope * [driver_distance $entry $x $y] + $buffer_delay}]
      set error [expr {abs($time - $target)}]
      if {$error < $best_error} {
        set best [lindex $entry 0]
        set best_error $error
      }
    }
    if {$best ne "" && $best_error <= 10.0} { return $best }
  }
  if {$best ne ""} { return $best }
  error "sram clock: no tap near ($x, $y)"
}

proc tap_entry {tap_times tap} {
  foreach entry $tap_times {
    if {[lindex $entry 0] eq $tap} { return $entry }
  }
}

# ATTACH
# Each SRAM gets a buffer of its own beside its clock pin, so that its pin load stays off the tree. The
# first choice takes a guess at the delays. Two rounds then move each buffer to the tap that fits best
# by its own measured buffer delay and the wire slope measured over all of them.
set buffer_delays {}
set slope 0.2
set buffers {}
dict for {name target} $targets {
  set inst [$block findInst $name]
  lassign [clock_pin_location $inst] x y
  set net [best_tap $tap_times $target 25.0 $slope $x $y]
  [$inst findITerm clk] connect $net
  set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins [sta_name $name]/clk] \
                -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  dict set buffers $name [get_full_name $buffer]
}
detailed_placement
estimate_parasitics -placement

set moved 0
for {set round 0} {$round < 2} {incr round} {
  set wire_delay 0.0
  set wire_length 0.0
  dict for {name buffer_name} $buffers {
    set net [[[$block findInst $buffer_name] findITerm A] getNet]
    lassign [clock_pin_location [$block findInst $name]] x y
    set input_time [arrival $buffer_name/A]
    dict set buffer_delays $name [expr {[arrival [sta_name $name]/clk] - $input_time}]
    set wire_delay [expr {$wire_delay + $input_time - [arrival $tap_driver($net)]}]
    set wire_length [expr {$wire_length + [driver_distance [tap_entry $tap_times $net] $x $y]}]
  }
  if {$wire_length > 0} { set slope [expr {max(0.0, $wire_delay / $wire_length)}] }

  dict for {name buffer_name} $buffers {
    set buffer_input [[$block findInst $buffer_name] findITerm A]
    lassign [clock_pin_location [$block findInst $name]] x y
    set net [best_tap $tap_times [dict get $targets $name] [dict get $buffer_delays $name] $slope $x $y]
    if {[$buffer_input getNet] ne $net} {
      $buffer_input disconnect
      $buffer_input connect $net
      incr moved
    }
  }
  estimate_parasitics -placement
}

# REPORT
set report [open $::env(REPORTS_DIR)/sram_clocks.txt w]
puts $report [format "%-34s %-28s %7s %9s %9s %7s" macro tap tap_ps registers_ps sram_ps lead_ps]
dict for {name buffer_name} $buffers {
  set pin [sta_name $name]/clk
  set registers [expr {[dict get $targets $name] + $lead}]
  set time [arrival $pin]
  set tap [[[[$block findInst $buffer_name] findITerm A] getNet] getName]
  set tap_time [arrival $tap_driver([[[$block findInst $buffer_name] findITerm A] getNet])]
  puts $report [format "%-34s %-28s %7.1f %9.1f %9.1f %7.1f" [string map {\\ {}} $name] $tap $tap_time $registers $time \
                  [expr {$registers - $time}]]
}
close $report
puts "sram clock: [dict size $buffers] SRAM clock pins hung on the register tree, $moved moves after measuring"
