set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZERS
# Synthesis keeps sync_2ff and reset_sync as modules. Their instances are read from the netlist, and
# the layout names their registers INSTANCE/REGISTER.
set synchronizers {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(?:sync_2ff|reset_sync)\S*\s+\\?(\S+)\s*\(} $line -> name]} { lappend synchronizers $name }
}
close $netlist
if {![llength $synchronizers]} { error "scan swap: the netlist has no sync_2ff or reset_sync instance" }

# SWAP
# Every other register becomes a scan register of the same drive and threshold.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set synchronizer 0
  foreach prefix $synchronizers {
    if {[string first "$prefix/" $name] == 0} { set synchronizer 1 }
  }
  if {$synchronizer} {
    lappend kept $name
    continue
  }
  if {[string match ICG* [$master getName]]} continue
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    lappend no_twin "$name ([$master getName])"
    continue
  }

  # The scan register has two more pins than the plain one, so the instance is made anew under the
  # same name and takes over the nets.
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $no_twin]} {
  error "scan swap: [llength $no_twin] registers have no scan twin, such as [lrange $no_twin 0 4]"
}
puts "scan swap: $swapped registers made scan registers, [llength $kept] synchronizer registers kept"

# Exceptions that name registers lose the ones made anew, so the constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
