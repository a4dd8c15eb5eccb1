# HOLD AFTER ROUTING
# Repair fixes hold on estimated wires with HOLD_SLACK_MARGIN to spare, and detailed routing can take more
# than that from a scan input or a port path. The routed wires are extracted here, and each endpoint still
# under ROUTED_HOLD_MARGIN in either mode gets one delay buffer beside its pin. Only the new buffers are
# placed and only their nets are routed again. repair_timing is not used: without estimates for the nets
# that it changes, it read every changed net as bare and added thousands of buffers in one trial.
set block [ord::get_db_block]
set margin $::env(ROUTED_HOLD_MARGIN)
set delay_master BUFx2_ASAP7_75t_R
set setup_reserve 30
set report [open $::env(REPORTS_DIR)/5_2_hold_eco.txt w]
set ::hold_eco_spef $::env(RESULTS_DIR)/5_2_route_hold.spef

# EXTRACTION
# The port budgets count from the mean clock arrival, so the constraints are read again once the routed
# wires are in, as the final report does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::hold_eco_spef
read_spef $::hold_eco_spef
source [file dirname [file normalize [info script]]]/modes.tcl

proc read_routed {} {
  foreach scene [get_scenes *] {
    read_spef -corner [get_name $scene] $::hold_eco_spef
  }
}

proc extract_again {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::hold_eco_spef
  read_routed
}

# Endpoints under the limit in any scene, each with its worst hold slack.
proc hold_under {limit} {
  set ends [dict create]
  foreach scene [get_scenes *] {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $limit] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $end] || $slack < [dict get $ends $end]} { dict set ends $end $slack }
    }
  }
  return $ends
}

proc setup_slack {pin} {
  set worst 1e30
  foreach scene [get_scenes *] {
    foreach path [find_timing_paths -scenes $scene -path_delay max -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

read_routed
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set ends [hold_under $margin]
  puts $report "round $round: [dict size $ends] endpoints under $margin ps"
  if {![dict size $ends]} break

  # DELAY BUFFERS
  set touched [dict create]
  set new_insts {}
  remove_fillers
  global_route -start_incremental
  dict for {end slack} $ends {
    set pin [get_pins -quiet $end]
    set setup [setup_slack $end]
    if {![llength $pin] || $setup < $setup_reserve} {
      puts $report [format "  %-70s hold %+6.1f ps, setup %+.1f ps: left" $end $slack $setup]
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    lassign [$inst getLocation] x y
    set unit [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $delay_master -load_pins $pin \
                  -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
                  -buffer_name hold_routed -net_name hold_routed]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    lappend new_insts $buffer_inst
    dict set touched [$net getName] $net
    foreach iterm [$buffer_inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
    }
    puts $report [format "  %-70s hold %+6.1f ps, setup %+.1f ps: %s" $end $slack $setup [get_full_name $buffer]]
  }
  if {![llength $new_insts]} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    break
  }
  incr added [llength $new_insts]

  # PLACEMENT AND ROUTING
  # Every existing cell stays where it is.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_again
}

set ends [hold_under $margin]
set worst [expr {[dict size $ends] ? [tcl::mathfunc::min {*}[dict values $ends]] : "none"}]
puts $report "delay buffers added: $added; endpoints still under $margin ps: [dict size $ends], worst $worst"
close $report
puts "hold eco: $added delay buffers added, [dict size $ends] endpoints still under $margin ps"
