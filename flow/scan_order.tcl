# SCAN CHAIN ORDER BY CLOCK LEAF
# Placement stitches the chains before the clock tree exists, so consecutive registers often sit on
# different leaves of it; at the fast corner such a hop can see more capture-side skew than the
# register's clock-to-output delay, and hold repair pays with buffers. With the tree built, this step
# orders the chains again so that each clock leaf's registers follow one another:
#   - the registers of chains 0 to 14 (clk) are sorted by the mean height of their leaf, then by leaf,
#     and cut into bands of the chains' present lengths, so that a leaf is split only at a band's edge;
#   - inside a band the leaves run east along its lower half and back west along its upper half, as
#     placement's stitching does, so both ends of a chain stay towards the scan ports on the west edge;
#     through a leaf the chain goes on each time to the nearest register left;
#   - chain 15 (pclk) keeps its registers and is ordered the same way.
# Each chain keeps its scan_in and scan_out port and its length. The buffers and inverters that repair
# had put on the old scan hops go when nothing is left behind them.
set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/netlist_walk.tcl

# The driver of every input pin but the scan inputs of the scan registers: {INST/PIN DRIVER}.
proc scan_order_input_drivers {} {
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver "-"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [walk::is_scan_register $inst]} continue
      dict set drivers "[$inst getName]/$pin" $driver
    }
  }
  return $drivers
}

# Walks back from a net through repeaters to a scan register or an input port:
# {REGISTER-OR-PORT-NAME REPEATERS}.
proc scan_order_source {net} {
  set repeaters {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $repeaters] }
    }
    set driver [walk::driver $net]
    if {$driver eq ""} { error "scan order: net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[walk::is_scan_register $inst]} { return [list $inst $repeaters] }
    if {![walk::is_repeater $inst]} { error "scan order: [$inst getName] lies on a scan path" }
    lappend repeaters $inst
    set net [walk::input_net $inst]
  }
  error "scan order: no source within 64 cells of net [$net getName]"
}

# PRESENT CHAINS
# Every scan input's source, then each chain from its scan_in port to its scan_out port.
set next_of [dict create]
set first_of [dict create]
set old_repeaters [dict create]
foreach inst [$block getInsts] {
  if {![walk::is_scan_register $inst]} continue
  lassign [scan_order_source [[$inst findITerm SI] getNet]] source repeaters
  foreach repeater $repeaters { dict set old_repeaters [$repeater getName] $repeater }
  if {[string match {scan_in*} $source]} {
    dict set first_of $source $inst
  } else {
    dict set next_of [$source getName] $inst
  }
}

# The input, on the way back from a scan_out port, where the path stops serving that port alone: the
# input of the last repeater before a register's output or before a net that has other loads. The
# chain's last register is joined there, so that a buffer which the old last register shares with
# functional loads keeps them.
proc scan_order_tail {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [walk::driver $net]
    if {$driver eq ""} { error "scan order: scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {![walk::is_repeater $inst]} { error "scan order: scan_out\[$chain\] is driven by [$inst getName]" }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set in [$input getNet]
    set feeder [walk::driver $in]
    if {$feeder eq ""} { error "scan order: the path to scan_out\[$chain\] has an undriven net" }
    set loads [expr {[llength [$in getITerms]] - 1 + [llength [$in getBTerms]]}]
    if {[walk::is_scan_register [$feeder getInst]] || $loads != 1 || ![walk::is_repeater [$feeder getInst]]} {
      return $input
    }
    set net $in
  }
  error "scan order: no register within 64 cells of scan_out\[$chain\]"
}

set chains {}
set feeds {}
set tails {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port "scan_in\[$chain\]"
  if {![dict exists $first_of $port]} { error "scan order: $port feeds no register" }
  set inst [dict get $first_of $port]
  lappend feeds [[$inst findITerm SI] getNet]
  set members {}
  while {1} {
    lappend members $inst
    if {[llength $members] > 100000} { error "scan order: chain $chain does not end" }
    set name [$inst getName]
    if {![dict exists $next_of $name]} break
    set inst [dict get $next_of $name]
  }
  lappend chains $members
  lappend tails [scan_order_tail $chain]
}
set total 0
foreach members $chains { incr total [llength $members] }
set registers 0
foreach inst [$block getInsts] { incr registers [walk::is_scan_register $inst] }
if {$total != $registers} { error "scan order: the chains hold $total of $registers scan registers" }

# NEW ORDER
proc scan_order_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers with their place and leaf, and each leaf's mean place: {INST X Y LEAF}.
proc scan_order_entries {members} {
  set entries {}
  foreach inst $members {
    lassign [scan_order_centre $inst] x y
    lappend entries [list $inst $x $y [scan_order_leaf $inst]]
  }
  return $entries
}

proc scan_order_means {entries} {
  set sums [dict create]
  foreach entry $entries {
    lassign $entry inst x y leaf
    if {![dict exists $sums $leaf]} { dict set sums $leaf {0 0 0} }
    lassign [dict get $sums $leaf] n sx sy
    dict set sums $leaf [list [expr {$n + 1}] [expr {$sx + $x}] [expr {$sy + $y}]]
  }
  set means [dict create]
  dict for {leaf sum} $sums {
    lassign $sum n sx sy
    dict set means $leaf [list $n [expr {double($sx) / $n}] [expr {double($sy) / $n}]]
  }
  return $means
}

# A short path through one leaf's registers: from the one nearest to HERE, always on to the nearest
# one left. Returns the registers in that order and the place of the last.
proc scan_order_path {entries here} {
  lassign $here x y
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
    lassign [lrange $entry 1 2] x y
  }
  return [list $order [list $x $y]]
}

# One band: its leaves (or parts of leaves) split by mean height into a lower and an upper half of
# registers; the lower half runs east, the upper half back west.
proc scan_order_band {entries} {
  set means [scan_order_means $entries]
  set groups [dict create]
  foreach entry $entries { dict lappend groups [lindex $entry 3] $entry }
  set leaves {}
  foreach leaf [lsort [dict keys $groups]] { lappend leaves [list $leaf [lindex [dict get $means $leaf] 2]] }
  set leaves [lmap row [lsort -real -index 1 $leaves] { lindex $row 0 }]
  set half [expr {[llength $entries] / 2}]
  set count 0
  set lower {}
  set upper {}
  foreach leaf $leaves {
    set row [list $leaf [lindex [dict get $means $leaf] 1]]
    if {$count < $half} { lappend lower $row } else { lappend upper $row }
    incr count [llength [dict get $groups $leaf]]
  }
  set order {}
  set here [list -1e9 [lindex [lindex $entries 0] 2]]
  foreach row [concat [lsort -real -index 1 $lower] [lsort -real -decreasing -index 1 $upper]] {
    lassign [scan_order_path [dict get $groups [lindex $row 0]] $here] members here
    lappend order {*}$members
  }
  return $order
}

# Chains 0 to 14: all clk registers sorted by leaf height, leaf and own height, cut at the present lengths.
set core_entries [scan_order_entries [concat {*}[lrange $chains 0 14]]]
set core_means [scan_order_means $core_entries]
set keyed {}
foreach entry $core_entries {
  lassign $entry inst x y leaf
  lappend keyed [list [lindex [dict get $core_means $leaf] 2] $leaf $y $x $entry]
}
set keyed [lsort -integer -index 3 $keyed]
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -index 1 $keyed]
set keyed [lsort -real -index 0 $keyed]
set new_chains {}
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
  set length [llength [lindex $chains $chain]]
  set band [lmap row [lrange $keyed $start [expr {$start + $length - 1}]] { lindex $row 4 }]
  lappend new_chains [scan_order_band $band]
  incr start $length
}
lappend new_chains [scan_order_band [scan_order_entries [lindex $chains 15]]]

# RESTITCH
# Only scan inputs and the inputs where the chains meet their scan_out paths change; every other input
# keeps its driver, as checked at the end.
set drivers_before [scan_order_input_drivers]
foreach inst [$block getInsts] {
  if {[walk::is_scan_register $inst]} { [$inst findITerm SI] disconnect }
}
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order_report [open $::env(REPORTS_DIR)/4_scan_order.txt w]
puts $order_report [format "%-6s %7s %7s %11s %11s" chain length leaves steps_before steps_after]
foreach members $new_chains {
  set previous [lindex $feeds $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [walk::qn_net $inst]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
  puts $report "chain $chain clock [expr {$chain < 15 ? "clk" : "pclk"}] length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  set steps {}
  foreach list [list [lindex $chains $chain] $members] {
    set count 0
    set last ""
    foreach inst $list {
      set leaf [scan_order_leaf $inst]
      if {$last ne "" && $leaf ne $last} { incr count }
      set last $leaf
    }
    lappend steps $count
  }
  set leaves [llength [lsort -unique [lmap inst $members { scan_order_leaf $inst }]]]
  puts $order_report [format "%-6d %7d %7d %11d %11d" $chain [llength $members] $leaves {*}$steps]
  incr chain
}
close $report

# REPEATERS LEFT WITHOUT LOADS
set removed 0
set again 1
while {$again} {
  set again 0
  dict for {name inst} $old_repeaters {
    if {$inst eq ""} continue
    set out [walk::output_net $inst]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    dict set old_repeaters $name ""
    incr removed
    set again 1
  }
}
puts $order_report "repeaters of the old scan hops removed: $removed"

# CHECK
# Each tail repeater serves its scan_out port alone, and every other input pin has the driver it had.
set tail_pins {}
foreach tail $tails {
  set inst [$tail getInst]
  lappend tail_pins "[$inst getName]/[[$tail getMTerm] getName]"
  set out [walk::output_net $inst]
  if {[llength [$out getITerms]] + [llength [$out getBTerms]] != 2} {
    error "scan order: [$inst getName] before a scan_out port drives other loads too"
  }
}
set drivers_after [scan_order_input_drivers]
set changed {}
dict for {pin driver} $drivers_before {
  if {$pin in $tail_pins} continue
  if {![dict exists $drivers_after $pin]} {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict exists $old_repeaters $inst] && [dict get $old_repeaters $inst] eq ""} continue
    lappend changed "$pin lost its driver $driver"
  } elseif {[dict get $drivers_after $pin] ne $driver} {
    lappend changed "$pin: $driver, now [dict get $drivers_after $pin]"
  }
}
puts $order_report "input pins checked: [dict size $drivers_before], changed: [llength $changed]"
if {[llength $changed]} {
  close $order_report
  error "scan order: [llength $changed] input pins changed driver, first [lindex $changed 0]"
}
close $order_report
puts "scan order: $total registers in 16 chains ordered by clock leaf, $removed repeaters removed"
