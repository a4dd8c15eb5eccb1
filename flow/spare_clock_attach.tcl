set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/netlist_walk.tcl

# FREE CLOCK LEAVES
# Nets of the register tree that are not behind a clock gate, with an even number of inversions from
# the clock port, and the registers on them.
set free_registers {}
set front [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && !$inverted} {
        lappend free_registers [concat [$inst getLocation] [list $net]]
        continue
      }
      if {![walk::is_repeater $inst]} continue
      set output [walk::output_net $inst]
      if {$output eq "NULL"} continue
      lappend next [list $output [expr {[string match *INV* [$master getName]] ? !$inverted : $inverted}]]
    }
  }
  set front $next
}
if {![llength $free_registers]} { error "spare clock: no register on the free clock" }

# ATTACH
foreach inst $::spare_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach register $free_registers {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
}
puts "spare clock: [llength $::spare_registers] spare registers hung on the leaves of their nearest registers"
