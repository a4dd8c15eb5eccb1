set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/sram_clock_detach.tcl
source $flow_dir/spare_clock_detach.tcl
