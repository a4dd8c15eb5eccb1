set block [ord::get_db_block]

# DETACH
# The spare registers stay off the clock net while the tree is built, and spare_clock_attach.tcl hangs
# each on the leaf of its nearest register after it. Left on, 29 sinks in places of their own changed
# the tree's shape from one trial to the next, and repair after it took 1,093 to 4,369 hold buffers.
set ::spare_registers {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock_iterm [$inst findITerm CLK]
  if {[$clock_iterm getNet] ne [[$block findBTerm clk] getNet]} {
    error "spare clock: [$inst getName] is not clocked from clk"
  }
  $clock_iterm disconnect
  lappend ::spare_registers $inst
}
puts "spare clock: [llength $::spare_registers] spare register clock pins taken off the clock net"
