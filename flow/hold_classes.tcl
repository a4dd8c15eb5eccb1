# HOLD BUFFERS BY CLASS
# Counts the hold buffers of a database by the class of the endpoints that they delay, and gives each
# class's worst hold slack in every scene, so that the scene that binds each class shows. Run on any
# stage from the tree on: HOLD_CLASSES_DB names the database, HOLD_CLASSES_SPEF its parasitics (empty:
# placement estimates) and HOLD_CLASSES_REPORT the report.
#
# Classes, by the endpoint at the end of the buffer chain:
#   sram      an input pin of an SRAM macro
#   scan      the scan input SI of a scan register (timed in the shift mode alone)
#   port_in   the data input of a register fed from an input port
#   port_out  an output port
#   reg       the data input of a register fed from another register
# A buffer whose chain ends at more than one class counts under each of them, joined by "+".
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_CLASSES_DB)
source [file dirname [file normalize [info script]]]/modes.tcl
if {$::env(HOLD_CLASSES_SPEF) ne ""} {
  foreach scene [get_scenes *] {
    read_spef -corner [get_name $scene] $::env(HOLD_CLASSES_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/netlist_walk.tcl

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Whether the net is driven, through buffers, from an input port.
proc from_input_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [walk::input_net $driver]
  }
  return 0
}

# The classes of the endpoints reached from a net through combinational cells. Endpoint pins are
# recorded in the global endpoint_class array.
proc endpoint_classes {net source_net} {
  set classes {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set classes port_out 1
          set ::endpoint_class([$bterm getName]) port_out
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set name [string map {\\ {}} "[$inst getName]/$pin"]
        if {[$master isBlock]} {
          set class sram
        } elseif {[$master isSequential]} {
          if {$pin eq "SI"} {
            set class scan
          } elseif {[from_input_port $source_net]} {
            set class port_in
          } else {
            set class reg
          }
        } else {
          set out [walk::output_net $inst]
          if {$out ne "NULL"} { lappend next $out }
          continue
        }
        dict set classes $class 1
        set ::endpoint_class($name) $class
      }
    }
    set front $next
  }
  return [lsort [dict keys $classes]]
}

# CHAINS
# Each buffer is judged from the start of its chain: the net that drives the first hold buffer.
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set source [walk::input_net $inst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_hold_buffer $driver]} break
    set source [walk::input_net $driver]
  }
  set key [join [endpoint_classes [walk::output_net $inst] $source] +]
  if {$key eq ""} { set key none }
  dict incr counts $key
}

# SLACK
# The hold slack of every endpoint that a hold buffer delays, worst of all scenes, one line each in
# HOLD_CLASSES_REPORT.csv for comparing stages. The mode follows from the class: a scan input is timed
# in the shift mode alone, the other data inputs in the functional mode.
set csv [open $::env(HOLD_CLASSES_REPORT).csv w]
puts $csv "endpoint,class,slack_ps"
set slacks [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e29] {
  set name [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  if {![info exists ::endpoint_class($name)]} continue
  set class $::endpoint_class($name)
  set slack [get_property $path slack]
  puts $csv "$name,$class,[format %.2f $slack]"
  dict lappend slacks $class $slack
}
close $csv

set report [open $::env(HOLD_CLASSES_REPORT) w]
puts $report "hold buffers by endpoint class: $::env(HOLD_CLASSES_DB)"
puts $report "parasitics: [expr {$::env(HOLD_CLASSES_SPEF) eq {} ? {placement estimates} : $::env(HOLD_CLASSES_SPEF)}]"
puts $report [format "%-24s %8s" class buffers]
dict for {key count} [lsort -stride 2 -index 0 $counts] {
  puts $report [format "%-24s %8d" $key $count]
}
puts $report [format "%-24s %8d" total $total]
puts $report ""
puts $report "hold slack (ps) of the endpoints that hold buffers delay, worst of all scenes"
puts $report [format "%-10s %9s %9s %9s %9s" class endpoints worst 1st_pct median]
foreach class {sram scan port_in port_out reg} {
  if {![dict exists $slacks $class]} {
    puts $report [format "%-10s %9d %9s %9s %9s" $class 0 - - -]
    continue
  }
  set values [lsort -real [dict get $slacks $class]]
  set n [llength $values]
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f" $class $n [lindex $values 0] \
                  [lindex $values [expr {$n / 100}]] [lindex $values [expr {$n / 2}]]]
}
close $report
puts "hold classes: $total hold buffers, report in $::env(HOLD_CLASSES_REPORT)"
