read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set faults {}

# PLACEMENT
if {[catch {check_placement -verbose} message]} { lappend faults "placement: $message" }

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_edges
    lassign $edges x0 y0 x1 y1
    lassign $other_edges u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { lappend faults "macros $name and $other_name overlap" }
  }
  lappend macros [list $name $edges]
}
if {[llength $macros] != 24} { lappend faults "[llength $macros] macros found, 24 expected" }

# SUPPLIES
# Every supply pin of every cell and macro sits on a supply net of its own kind, and each net is in one piece.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind || ![$net isSpecial]} {
      if {$open_pins < 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      incr open_pins
    }
  }
}
if {$open_pins > 5} { lappend faults "[expr {$open_pins - 5}] more supply pins are not on a supply net" }
foreach supply {VDD VSS} {
  if {[$block findNet $supply] eq "NULL"} {
    lappend faults "no supply net $supply"
  } elseif {[catch {check_power_grid -net $supply} message]} {
    lappend faults "grid $supply: $message"
  }
}

# VERDICT
puts "place checks: [llength $macros] macros, [llength [$block getInsts]] instances"
foreach fault $faults { puts "place checks: FAIL $fault" }
if {[llength $faults]} { error "place checks: [llength $faults] faults" }
puts "place checks: passed"
