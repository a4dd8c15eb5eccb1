set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/netlist_walk.tcl

# FREE CLOCK LEAVES
# For each clock port, the nets of its tree that are not behind a clock gate and have an even number of
# inversions from the port, and the registers on them.
proc spare_free_registers {port} {
  set registers {}
  set front [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && !$inverted} {
          lappend registers [concat [$inst getLocation] [list $net]]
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
  if {![llength $registers]} { error "spare clock: no register on the free $port tree" }
  return $registers
}

# ATTACH
# A cluster's flops share the leaf of the register nearest their midpoint, so that a change taking both
# sees the skew of one leaf.
set free_registers [dict create]
set pairs [dict create]
foreach entry $::spare_registers {
  lassign $entry inst port
  if {![dict exists $free_registers $port]} { dict set free_registers $port [spare_free_registers $port] }
  regexp {^(.*)_\d+$} [$inst getName] -> cluster
  dict lappend pairs $cluster,$port $inst
}
dict for {key insts} $pairs {
  set port [lindex [split $key ,] end]
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  set best ""
  set best_distance 1e30
  foreach register [dict get $free_registers $port] {
    lassign $register register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach inst $insts { [$inst findITerm CLK] connect $best }
}
puts "spare clock: [llength $::spare_registers] spare flops of [dict size $pairs] clusters hung on the leaves of their nearest registers"
