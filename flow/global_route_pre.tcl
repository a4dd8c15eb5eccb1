source [file dirname [file normalize [info script]]]/modes.tcl
source [file dirname [file normalize [info script]]]/hold_margins.tcl

# TEST PIN TREES
# scan_en and test_mode hold one value in each mode, so the timer gives their nets no slew and repair
# passes them by. Sign-off holds them to the slew limits all the same. The case analysis is lifted in
# the functional mode, where neither port has a budget, so that the repair after global routing sees
# their trees on routed wires and no path from them is timed.
unset_case_analysis [get_ports {scan_en test_mode}]

# REPAIR OPTIONS
# The repair after global routing takes the tool's options for hold repair, HOLD_REPAIR_ARGS, as the one
# after the tree does. GRT_SETUP_SLACK_MARGIN, where set, is its setup margin alone: the same margin after
# the tree moved enough cells to overflow global routing tenfold.
if {![llength [info procs stock_repair_timing_helper]]} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper {args} {
    if {[info exists ::env(GRT_SETUP_SLACK_MARGIN)]} {
      set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
    }
    stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
