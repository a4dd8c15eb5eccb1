set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares.tcl
source $flow_dir/spare_chains.tcl
