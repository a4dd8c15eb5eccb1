# HOLD MARGINS BY CLASS
# Repair takes one hold margin, HOLD_SLACK_MARGIN, which serves the scan inputs: they are timed in the
# shift mode alone, on short wires between neighbours, and lost at most 6.8 ps of hold slack in 999 of
# 1,000 endpoints from the tree to the routed layout (route-4, make hold-classes). The functional mode's
# register and SRAM inputs lost up to 8.1 and 13.5 ps, so for repair the functional hold uncertainty is
# raised FUNC_HOLD_EXTRA_MARGIN ps above the constraints' own. The timer also checks the scan inputs'
# hold in the functional mode, where scan_en is 0 and SI is not read, on the same paths as in the shift
# mode; for repair they are left to the shift mode and its margin, or they would take the functional
# one. Sign-off and the final report read the constraints unchanged.
set sdc [open $::env(FUNC_SDC_FILE)]
set text [read $sdc]
close $sdc
if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) } $text -> hold_uncertainty]} {
  error "hold margins: no hold uncertainty in $::env(FUNC_SDC_FILE)"
}
set_mode func
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(FUNC_HOLD_EXTRA_MARGIN)}] [get_clocks {clk pclk}]
set scan_inputs [get_pins -hierarchical */SI]
if {![llength $scan_inputs]} { error "hold margins: no scan input found" }
set_false_path -hold -to $scan_inputs
puts "hold margins: $::env(HOLD_SLACK_MARGIN) ps in both modes, functional hold uncertainty\
 [expr {$hold_uncertainty + $::env(FUNC_HOLD_EXTRA_MARGIN)}] ps for repair, [llength $scan_inputs] scan inputs\
 left to the shift mode"
