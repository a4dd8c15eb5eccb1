# Times in ps, loads in fF.

# CLOCKS
# CORE_PERIOD (ps) selects the speed grade: 943 (1.06 GHz) unless it is set, 869 for the 1.15 GHz grade.
# The sign-off configuration sets it as a Tcl variable, the flow in the environment.
if {[info exists CORE_PERIOD]} {
  set core_period $CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 943
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# TEST PINS
# Shift: every scan register takes its scan input, clock gates are forced open and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# CLK: STREAM PORTS AND SCAN CHAINS 0 TO 14
set core_inputs [get_ports {s_llr_tdata[*] s_llr_tvalid s_llr_tlast desc_data[*] desc_valid m_dec_tready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {s_llr_tready desc_ready m_dec_tdata[*] m_dec_tkeep[*] m_dec_tuser[*] m_dec_tlast m_dec_tvalid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# PCLK: APB AND SCAN CHAIN 15
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[15]}]
set_input_delay {*}$apb_edge -max 3000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 3000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# RESETS
# rst_n and presetn stay asynchronous inputs in shift. With the synchronizers bypassed they reach the
# registers directly, so their paths are bounded to one core clock period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n presetn}]
# The raw-reset arcs to s_llr_tready, desc_ready, m_dec_tvalid and pready take no bound in shift. Both
# resets are held inactive while the chains shift, and the output delay of 3,000 ps exceeds the
# specification's longest bound of one core period.

# CLK TO PCLK AND BACK
# The two shift clocks come from separate tester channels and are asynchronous. No chain crosses between
# them, so the remaining crossings are the functional synchronizers, bounded as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The crossings have no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
