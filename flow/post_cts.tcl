set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/sram_clock_attach.tcl
source $flow_dir/spare_clock_attach.tcl
source $flow_dir/scan_order.tcl

# SPARE FLOPS
# Held from here on, like the other spare cells, now that the tree and the chain order have wired them.
foreach entry $::spare_registers { [lindex $entry 0] setDoNotTouch 1 }

source $flow_dir/modes.tcl
source $flow_dir/hold_margins.tcl
estimate_parasitics -placement

# REPAIR
# Setup and hold at the slow and fast corners of both modes.
set buffers_before [llength [get_cells -quiet -hierarchical hold*]]
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# HOLD BUFFERS
set hold_buffers [expr {[llength [get_cells -quiet -hierarchical hold*]] - $buffers_before}]
set report [open $::env(REPORTS_DIR)/4_hold_buffers.txt w]
puts $report "hold buffers after clock tree repair: $hold_buffers"
close $report
puts "post cts: $hold_buffers hold buffers"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_clock_skew
report_clock_skew -hold
