set block [ord::get_db_block]

# DETACH
# The spare flops stay off the clock while the tree is built, and spare_clock_attach.tcl hangs each
# cluster's pair on one leaf after it. Left on, the extra sinks in places of their own changed the tree's
# shape from one trial to the next, and repair after it took 1,093 to 4,369 hold buffers (run spares-1).
set ::spare_registers {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock_iterm [$inst findITerm CLK]
  set port ""
  foreach bterm [[$clock_iterm getNet] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port eq ""} { error "spare clock: [$inst getName] is not on a clock port's net" }
  $clock_iterm disconnect
  lappend ::spare_registers [list $inst $port]
}
puts "spare clock: [llength $::spare_registers] spare flop clock pins taken off the clock nets"
