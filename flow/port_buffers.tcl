# PORT BUFFERS
# Timing repair after the tree can take a port's buffer away or move a load onto the port's own net (its
# unbuffer and remap moves). Every signal port gets back a buffer of its own beside it, after the last
# repair and before detailed routing, so that the parent drives and loads one known pin.
set block [ord::get_db_block]
set port_buffer_master BUFx4f_ASAP7_75t_R
set clock_ports {clk pclk}

# A buffer or an inverter alone between a port and its logic serves as the port's buffer.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc port_location {bterm} {
  set block [ord::get_db_block]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

set missing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  set logic 0
  foreach iterm $iterms {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      if {![is_buffer [$iterm getInst]]} { incr logic }
    }
  }
  if {!$logic} continue
  lappend missing $bterm
}

global_route -start_incremental
foreach bterm $missing {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -location [port_location $bterm] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -load_pins [list $name] -buffer_cell $port_buffer_master -location [port_location $bterm] \
      -buffer_name port_buffer -net_name port_net
  }
  puts "port buffers: $name had no buffer of its own"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
write_guides $::env(RESULTS_DIR)/route.guide
puts "port buffers: [llength $missing] added"
