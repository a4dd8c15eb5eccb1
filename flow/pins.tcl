# READ THE PIN ORDER
set edges {south {} west {}}
set order [open $::env(PIN_ORDER_FILE)]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line edge port
  if {![dict exists $edges $edge]} { error "pin order: unknown edge '$edge' in '$line'" }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} { dict lappend edges $edge "$bus\[$bit\]" }
  } else {
    dict lappend edges $edge $port
  }
}
close $order

# Every port exactly once.
set block [ord::get_db_block]
set listed [concat {*}[dict values $edges]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [lsearch -all -exact $listed $name]] != 1} {
    error "pin order: port $name is listed [llength [lsearch -all -exact $listed $name]] times"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} { error "pin order: $name is no port of the design" }
}

# EDGE SPANS
# The row-state stacks stand against the west and east edges from the south edge up, so the south pins
# lie between them and the west pins above the west stack.
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($unit)}]
set die_height [expr {[$die dy] / double($unit)}]
set row_master [[ord::get_db] findMaster fakeram_256x128]
set stack_width [expr {2 * [$row_master getWidth] / double($unit) + $::env(BANK_PIN_CHANNEL)}]
set stack_height [expr {2 * [$row_master getHeight] / double($unit)}]
set clearance 10.0

# SOUTH EDGE
set ports [dict get $edges south]
set low [expr {$stack_width + $clearance}]
set step [expr {($die_width - 2 * $low) / [llength $ports]}]
set x [expr {$low + $step / 2}]
foreach port $ports {
  place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# WEST EDGE
set ports [dict get $edges west]
set top [expr {$die_height - $clearance}]
set step [expr {($top - $stack_height - $clearance) / [llength $ports]}]
set y [expr {$top - $step / 2}]
foreach port $ports {
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $step}]
}
