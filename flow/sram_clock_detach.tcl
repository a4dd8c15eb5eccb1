set block [ord::get_db_block]

# SRAMS AND THE REGISTERS THAT DRIVE THEM
# The registers at the start of the shortest path into each data, address and enable pin, found with
# ideal clocks while the SRAM is still clocked.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_iterm [$inst findITerm clk]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} { error "sram clock: $name has no clock net" }

  set inputs [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */clk]
  set drivers {}
  foreach path [find_timing_paths -to [get_pins $inputs] -path_delay min \
                  -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set register [get_property [get_property $path startpoint] instance]
    if {$register ne "" && [get_pins -quiet [get_full_name $register]/CLK] ne ""} {
      dict set drivers [get_full_name $register] 1
    }
  }
  if {![dict size $drivers]} { error "sram clock: no register drives $name" }
  dict set ::sram_clocks $name [dict keys $drivers]
}
if {[dict size $::sram_clocks] != 24} { error "sram clock: [dict size $::sram_clocks] SRAMs found, 24 expected" }

# DETACH
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# Their clock pins stay off the clock net while the tree is built, and sram_clock_attach.tcl hangs them
# on the register tree after it.
dict for {name drivers} $::sram_clocks {
  [[$block findInst $name] findITerm clk] disconnect
}
puts "sram clock: [dict size $::sram_clocks] SRAM clock pins taken off the clock net"
