source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "grant loop: one corner a session, not '$corner'" }

# LOOP
# From the combiner's request flops, the load's pending flops and the arbiter's own flops, to the enable,
# write and address pins of the 16 bank macros and to the data pins of the load and combiner registers.
set block [ord::get_db_block]
set starts {}
set ends {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[regexp {^u_combiner\.g_bank\[\d\]\.request\$} $name] || [regexp {^u_load_unit\.pending\[\d\]\$} $name]
      || ([string match u_bank_arbiter.* $name] && [$master isSequential])} {
    lappend starts [get_cells [$inst getName]]
  }
  if {[regexp {^g_bank\[\d\]\.u_(comb|app)_ram\.u_macro$} $name]} {
    foreach pin {ce_in we_in addr_in*} { lappend ends {*}[get_pins -quiet [$inst getName]/$pin] }
  } elseif {[$master isSequential] && ([string match u_combiner.* $name] || [string match u_load_unit.* $name])} {
    lappend ends {*}[get_pins -quiet [$inst getName]/D]
  }
}
set macro_pins [llength [lsearch -all -glob [lmap pin $ends {get_full_name $pin}] *u_macro/*]]
puts "grant loop: [llength $starts] start registers, [llength $ends] end pins, $macro_pins of them on macros"
if {[llength $starts] < 16 || $macro_pins < 16 * 10} { error "grant loop: too few start registers or macro pins" }

set delay [dict get {slow max fast min} $corner]
set report [open $::env(REPORTS_DIR)/grant_loop_$corner.txt w]
set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1000000 \
             -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "grant loop: no path found" }
set worst [lindex $paths 0]
puts $report [format "grant loop %s %s: worst slack %.1f ps, %d ends timed" $corner \
                [dict get {max setup min hold} $delay] [get_property $worst slack] [llength $paths]]
puts $report [format "from %s to %s" [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]]
foreach path [lrange $paths 0 9] {
  puts $report [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# RULE ENDS
# The refusal count and the flag lie outside the loop but read the grants: the same starts to the data
# pins of the arbiter's registers. A metal-only ECO builds the count on spare registers, which keep their
# spare names, so the registers that its report names count too. The base ties the flag's data input, so
# no path reaches the rule ends there.
set rule_registers {}
foreach inst [$block getInsts] {
  if {[string match u_bank_arbiter.* [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
    lappend rule_registers [$inst getName]
  }
}
set eco_report $::env(REPORTS_DIR)/eco_metal.txt
if {[file exists $eco_report]} {
  set channel [open $eco_report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+)\s+\S+\s+\(.*\) um\s+register } $line -> name]} {
      if {[$block findInst $name] eq "NULL"} { error "grant loop: $name of the ECO report is not in the layout" }
      lappend rule_registers $name
    }
  }
  close $channel
}
set rule_ends [lmap name $rule_registers { get_pins $name/D }]
set rule_paths {}
if {[llength $rule_ends]} {
  set rule_paths [find_timing_paths -from $starts -to $rule_ends -path_delay $delay -group_path_count 100 \
                    -endpoint_path_count 1 -sort_by_slack]
}
if {[llength $rule_paths]} {
  set rule_worst [lindex $rule_paths 0]
  puts $report [format "rule ends %s: worst slack %.1f ps at %s, %d of %d rule ends reached" \
                  [dict get {max setup min hold} $delay] [get_property $rule_worst slack] \
                  [get_full_name [get_property $rule_worst endpoint]] [llength $rule_paths] [llength $rule_ends]]
  set spares {}
  foreach point [get_property $rule_worst points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_name [get_cells -of_objects $pin]]
    if {[string match spare_* $cell] && [lsearch -exact $spares $cell] < 0} { lappend spares $cell }
  }
  puts $report "rule ends' worst path through spares: [expr {[llength $spares] ? [join $spares {, }] : {none}}]"
} else {
  puts $report "rule ends: no path from the loop's registers to the [llength $rule_ends] rule ends"
}
close $report
report_checks -from $starts -to $ends -path_delay $delay -format full_clock_expanded -fields {slew cap fanout}
if {[llength $rule_paths]} {
  report_checks -from $starts -to $rule_ends -path_delay $delay -format full_clock_expanded -fields {slew cap fanout}
}
