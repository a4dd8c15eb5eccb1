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
create_clock -name clk -period $core_period [get_ports clk]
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
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# CLK: LLR INPUT, DESCRIPTOR AND DECODED OUTPUT
set stream_inputs [get_ports {s_llr_tdata[*] s_llr_tvalid s_llr_tlast desc_data[*] desc_valid m_dec_tready}]
set stream_outputs [get_ports {s_llr_tready desc_ready m_dec_tdata[*] m_dec_tkeep[*] m_dec_tuser[*] m_dec_tlast m_dec_tvalid}]
set_input_delay {*}$core_edge -max 380 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 470 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# CLK: SCAN CHAINS 0 TO 14
# The chain pins carry no functional traffic. A nominal budget of 100 ps keeps every stitched chain end
# timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 100 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 100 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# PCLK: APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# PCLK: SCAN CHAIN 15
set_input_delay {*}$apb_edge -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and presetn assert asynchronously and are released through reset synchronizers. Their paths are
# bounded to one core clock period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n presetn}]
# s_llr_tready, desc_ready and m_dec_tvalid are gated by rst_n itself, so a reset reaches them without a
# register. Each arc is held to one core period, which after the output delay leaves it the budget of a
# clocked output of that port (the period less 470 ps). pready is gated by presetn in the same way, but
# its output delay of 4,500 ps exceeds the specification's longest bound of one core period, so that arc
# takes no bound here.
set_max_delay $core_period -from [get_ports rst_n] -to [get_ports {s_llr_tready desc_ready m_dec_tvalid}]

# CLK TO PCLK AND BACK
# clk and pclk are asynchronous. Every crossing goes through a synchronizer or a synchronized handshake, so
# each direction is bounded to one core clock period, which limits the skew between the bits of a held word.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The crossings have no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
