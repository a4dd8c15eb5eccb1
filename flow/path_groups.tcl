# SETTINGS
set corner $::env(PATHS_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
set report_file $::env(PATHS_REPORT)
set count 3
if {[info exists ::env(PATHS_COUNT)] && $::env(PATHS_COUNT) ne ""} { set count $::env(PATHS_COUNT) }
set started [clock seconds]

# DESIGN AND PARASITICS
# One corner a session. With both corners read, the fast scenes would be timed with the slow libraries.
foreach library $libraries { read_liberty $library }
read_db $::env(PATHS_DATABASE)

# Without a SPEF the wires are estimated from the placement, for judging a placed database (ideal clocks)
# or one with its tree (PATHS_TREE=1).
set spef $::env(PATHS_SPEF)
set ::clock_tree_built [expr {$spef ne "" || ([info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE) eq "1")}]
proc read_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
}
set_mode func
define_scene func_$corner -mode func -liberty $libraries
read_sdc $::env(FUNC_SDC_FILE)
set_mode shift
define_scene shift_$corner -mode shift -liberty $libraries
read_sdc $::env(SHIFT_SDC_FILE)
set_mode func
read_parasitics

# The port budgets count from the mean clock arrival, so the constraints are read again once the wires
# are in, as the final report and sign-off read them, and the parasitics after them.
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_mode func
read_parasitics
puts "path groups: design, constraints and parasitics read in [expr {[clock seconds] - $started}] s"

# GROUP MEMBERS
proc members {what objects expected} {
  set found [llength $objects]
  if {($expected > 0 && $found != $expected) || $found == 0} {
    error "path groups: $found $what, expected [expr {$expected > 0 ? $expected : {some}}]"
  }
  return $objects
}

proc name_set {objects} {
  set names [dict create]
  foreach object $objects { dict set names [get_full_name $object] 1 }
  return $names
}

# Objects of the first list that are in none of the name sets
proc except {objects args} {
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    set found 0
    foreach names $args {
      if {[dict exists $names $name]} { set found 1; break }
    }
    if {!$found} { lappend kept $object }
  }
  return $kept
}

set grant_flops [members "request and pending flops" \
                   [get_cells -quiet {u_combiner.g_bank*.request* u_load_unit.pending*}] 24]
set bank_patterns {g_bank*.u_comb_ram.u_macro g_bank*.u_app_ram.u_macro}
set grant_pins [members "enable, write enable and address pins of the bank macros" \
                  [get_pins -quiet [concat {*}[lmap macro $bank_patterns {list $macro/ce_in $macro/we_in $macro/addr_in*}]]] 160]
set bank_data_pins [members "write data pins of the bank macros" \
                      [get_pins -quiet [lmap macro $bank_patterns {string cat $macro /wd_in*}]] 1536]
set macros [members "SRAM macros" [get_cells -quiet -filter "ref_name =~ fakeram_*" *] 24]
set bank_macros [members "bank macros" [get_cells -quiet $bank_patterns] 16]
set app_macros [members "APP macros" [get_cells -quiet {g_bank*.u_app_ram.u_macro}] 8]
set combining_macros [members "combining macros" [get_cells -quiet {g_bank*.u_comb_ram.u_macro}] 8]
set shifter [members "shifter registers and clock gates" [get_cells -quiet {u_decoder.u_shifter.*}] 0]
# Lane registers of write-back stages 4 to 6, v2c to the new value, and the FIFO head read for stage 6
set lane_registers {v2c_magnitude* v2c_negative* app_negative* min1* min2* index* signs* sign_parity* check_parity*
                    final_* fifo_head* result*}
set lane_stages [members "lane registers of stages 4 to 6" \
                   [get_cells -quiet [lmap register $lane_registers {string cat u_decoder.g_lane*.u_lane. $register}]] 0]

set grant_flop_names [name_set $grant_flops]
set grant_pin_names [name_set $grant_pins]
set macro_names [name_set $macros]
set bank_macro_names [name_set $bank_macros]
set app_macro_names [name_set $app_macros]
set shifter_names [name_set $shifter]
set lane_stage_names [name_set $lane_stages]

# Every start and end of a path between registers: flops, macros and the clock gates, whose enables are
# checked against their clocks
set registers [all_registers -cells]
set register_names [name_set $registers]
set registers [concat $registers [except $macros $register_names] \
                 [except [get_cells -quiet -filter "is_clock_gate == 1" *] $register_names]]
set register_names [name_set $registers]
set decoder [members "decoder registers" [get_cells -quiet u_decoder.*] 0]
set decoder [except [lmap cell $decoder {if {[dict exists $register_names [get_full_name $cell]]} { set cell } else continue}] \
               $shifter_names]
set decoder_names [name_set $decoder]

puts "path groups: [llength $registers] registers, macros and clock gates, [llength $decoder] of the decoder,\
      [llength $shifter] of the shifter, [llength $lane_stages] in lane stages 4 to 6"

# GROUPS
# A path goes to the first group that takes it, in the order below. Stage 1 of the write-back, APP read
# data into the shifter, is therefore in the write-back group and not with the other SRAM reads.
set groups {
  a {grant loop: request and pending flops to ce, we and addr of the combining and APP macros}
  b {write-back: shifter registers, lane stages 4 to 6, decoder registers to the APP macros}
  c {SRAM reads: from the macro data outputs}
  d {ports: from inputs or to outputs}
  e {other register to register}
}

proc instance_name {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [get_full_name [get_property $pin instance]]
}

proc group_of {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [instance_name $start]
  set end_name [instance_name $end]
  if {[dict exists $::grant_flop_names $start_name] && [dict exists $::grant_pin_names [get_full_name $end]]} { return a }
  if {[dict exists $::shifter_names $start_name] || [dict exists $::shifter_names $end_name]
      || [dict exists $::lane_stage_names $end_name]
      || ([dict exists $::app_macro_names $end_name] && [dict exists $::decoder_names $start_name])} { return b }
  if {[dict exists $::macro_names $start_name]} { return c }
  if {[get_property $start is_port] || [get_property $end is_port]} { return d }
  return e
}

# Searches whose paths are exactly those of the group, so that the worst path of the group to each
# endpoint is found. A search may overlap another of its own group.
set plain_starts [except $registers $shifter_names $macro_names]
set plain_ends [except $registers $shifter_names $lane_stage_names]
set searches [dict create \
  a [list [list -from $grant_flops -to $grant_pins]] \
  b [list [list -from $shifter] [list -to [concat $shifter $lane_stages]] [list -from $decoder -to $app_macros]] \
  c [list [list -from $macros -to [concat $plain_ends [all_outputs]]]] \
  d [list [list -from [all_inputs] -to [concat $plain_ends [all_outputs]]] [list -from $plain_starts -to [all_outputs]]] \
  e [list [list -from $plain_starts -to [except $plain_ends $bank_macro_names]] \
          [list -from [except $plain_starts $grant_flop_names $decoder_names] -to $bank_macros] \
          [list -from $grant_flops -to $bank_data_pins] \
          [list -from $decoder -to $combining_macros]]]

# STAGES
# Delay of each cell and net along the path, largest first. The first stage of a path from a register or
# macro is its clock-to-output delay, from the arrival at its clock pin.
proc stage_delays {path delay} {
  set stages {}
  set start [get_property $path startpoint]
  set previous ""
  if {![get_property $start is_port]} {
    set clock_pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1} {
      set previous [list $clock_pin [get_property $clock_pin arrival_${delay}_rise]]
    }
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous from from_arrival
      if {[get_property $from is_port] || [get_property $pin is_port]
          || [get_full_name [get_property $from instance]] ne [get_full_name [get_property $pin instance]]} {
        set net_pin [expr {[get_property $pin is_port] ? $from : $pin}]
        set what "net [get_full_name [get_property $net_pin net]]"
      } else {
        set instance [get_property $pin instance]
        set what "[get_full_name $instance] ([get_property $instance ref_name])"
      }
      lappend stages [list [expr {$arrival - $from_arrival}] $what]
    }
    set previous [list $pin $arrival]
  }
  return [lsort -real -decreasing -index 0 $stages]
}

# SEARCH
# The worst path of the group to each endpoint, worst endpoints first. A path that another group takes
# means that the searches and group_of disagree, and stops the report.
proc worst_paths {group scene delay} {
  global count searches
  set worst [dict create]
  foreach search [dict get $searches $group] {
    foreach path [find_timing_paths -scenes $scene -path_delay $delay {*}$search -group_path_count $count \
                    -endpoint_path_count 1 -sort_by_slack] {
      set found [group_of $path]
      if {$found ne $group} {
        error "path groups: a search of group $group found a path of group $found,\
               [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
        dict set worst $end [list $slack $path]
      }
    }
  }
  return [lrange [lsort -real -index 0 [dict values $worst]] 0 [expr {$count - 1}]]
}

# Endpoints of the group below zero, and the sum of their worst slacks
proc negative_total {group scene delay} {
  global searches
  set worst [dict create]
  foreach search [dict get $searches $group] {
    foreach path [find_timing_paths -scenes $scene -path_delay $delay {*}$search -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $end] || $slack < [dict get $worst $end]} { dict set worst $end $slack }
    }
  }
  set total 0.0
  foreach slack [dict values $worst] { set total [expr {$total + $slack}] }
  return [list [dict size $worst] $total]
}

proc design_worst {scene delay} {
  set worst ""
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $path] }
  }
  return $worst
}

# REPORT
set report [open $report_file w]
puts $report "Worst $count setup and hold paths by group, $corner corner, one path an endpoint"
puts $report "database [file tail $::env(PATHS_DATABASE)], parasitics [expr {$spef ne {} ? [file tail $spef] : {estimated from the placement}}], clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $report "libraries: [join [lmap library $libraries {file tail $library}] {, }]"
puts $report "slack and delays in ps; stages: the three largest cell or net delays"

set checks {func max setup shift max setup func min hold shift min hold}
set failures {}
set group_worst [dict create]
foreach {group title} $groups {
  puts $report "\n($group) $title"
  foreach {mode delay check} $checks {
    set paths [worst_paths $group [get_scenes ${mode}_$corner] $delay]
    puts $report "  $mode $check, $corner"
    if {[llength $paths] == 0} {
      puts $report "    no path found"
      lappend failures "($group) $mode $check: no path found"
      continue
    }
    set slack [lindex $paths 0 0]
    lassign [negative_total $group [get_scenes ${mode}_$corner] $delay] below total
    puts $report [format "    worst %+.1f, total negative %+.1f on %d endpoints" $slack $total $below]
    if {![dict exists $group_worst $mode$check] || $slack < [lindex [dict get $group_worst $mode$check] 0]} {
      dict set group_worst $mode$check [list $slack $group]
    }
    foreach entry $paths {
      lassign $entry slack path
      puts $report [format "    %+8.1f  %s" $slack [get_full_name [get_property $path startpoint]]]
      puts $report [format "              -> %s" [get_full_name [get_property $path endpoint]]]
      set stages [lmap stage [lrange [stage_delays $path $delay] 0 2] {
        lassign $stage stage_delay what
        format "%.1f %s" $stage_delay $what
      }]
      puts $report "              stages: [join $stages {; }]"
    }
  }
}

# WHOLE DESIGN
# The worst path of the design, searched without groups, must be the worst of some group.
puts $report "\nworst of the design"
foreach {mode delay check} $checks {
  lassign [design_worst [get_scenes ${mode}_$corner] $delay] slack path
  lassign [dict get $group_worst $mode$check] group_slack group
  set line [format "  %-11s %+8.1f, group (%s)" "$mode $check" $slack [group_of $path]]
  if {abs($slack - $group_slack) > 0.05} {
    append line [format ", but the groups give %+.1f" $group_slack]
    lappend failures "$mode $check: the design's worst slack $slack is in no group's list"
  }
  puts $report $line
}
# RESET ARCS
# The raw resets gate four handshake outputs without a register. The SDC bounds the three on clk in the
# functional mode. The others are unbounded and are listed with their delay alone.
puts $report "\nreset arcs, setup (delay from the reset pin to the port, and slack where bounded)"
foreach mode {func shift} {
  foreach {reset ports} {rst_n {s_llr_tready desc_ready m_dec_tvalid} presetn {pready}} {
    foreach port $ports {
      set scene [get_scenes ${mode}_$corner]
      set path [find_timing_paths -scenes $scene -path_delay max -from [get_ports $reset] -to [get_ports $port]]
      set bound [expr {[llength $path] > 0}]
      if {!$bound} {
        set path [find_timing_paths -scenes $scene -path_delay max -from [get_ports $reset] -to [get_ports $port] \
                    -unconstrained]
      }
      if {![llength $path]} {
        puts $report "  $mode $reset -> $port: no path found"
        lappend failures "$mode $reset -> $port: no path found"
        continue
      }
      set delay [get_property [lindex [get_property $path points] end] arrival]
      set slack [expr {$bound ? [format "slack %+8.1f" [get_property $path slack]] : "no bound"}]
      puts $report [format "  %-5s %-7s -> %-12s delay %7.1f  %s" $mode $reset $port $delay $slack]
    }
  }
}
close $report

puts "path groups: $corner corner written to $report_file in [expr {[clock seconds] - $started}] s"
if {[llength $failures] > 0} {
  error "path groups: [join $failures {, }]"
}
