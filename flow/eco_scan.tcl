# SCAN
# The new registers become scan registers of the same drive and threshold, as the scan swap does in the
# base flow, and join the clk chain of the nearest register on their leaf, behind it. The chain keeps
# its ends, so only its length changes in the chain report.
if {![llength $registers]} { error "eco scan: no new registers" }

# The scan input or scan output that a register output reaches, through the buffers and inverters that
# hold repair and the port buffers put on the scan path: {PIN {}} or {{} CHAIN}.
proc scan_reach {net} {
  set pending [list $net]
  for {set step 0} {$step < 64 && [llength $pending]} {incr step} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return [list {} $chain] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm {}]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return {{} {}}
}

proc scan_next {net} {
  return [lindex [scan_reach $net] 0]
}

# Chain number of a register, from the scan output that its chain reaches.
proc scan_chain_of {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_reach [[$inst findITerm QN] getNet]] next chain
    if {$chain ne ""} { return $chain }
    if {$next eq ""} { return "" }
    set inst [$next getInst]
  }
  return ""
}

# Nearest scan register whose output feeds another register's scan input, on the new registers' own
# clock leaf where one is there, else on any clk leaf. The chains run leaf by leaf, so joining behind a
# register of the same leaf adds no step from one leaf to another.
lassign [[lindex $registers 0] getLocation] centre_x centre_y
set own_leaf [[[lindex $registers 0] findITerm CLK] getNet]
set leaf_names [lmap net $leaf_nets {$net getName}]
set anchor ""
foreach same_leaf {1 0} {
  set anchor_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$same_leaf ? $leaf ne $own_leaf : [$leaf getName] ni $leaf_names} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $anchor_distance && [scan_next [[$inst findITerm QN] getNet]] ne ""} {
      set anchor $inst
      set anchor_distance $distance
    }
  }
  if {$anchor ne ""} break
}
if {$anchor eq ""} { error "eco scan: no scan register to join" }
set chain [scan_chain_of $anchor]
if {$chain eq "" || $chain > 14} { error "eco scan: [$anchor getName] is on no clk chain" }

set enable [[$anchor findITerm SE] getNet]

# The scan register has two more pins than the plain one, so each is made anew under the same name and
# takes over the nets and the place.
set scan_registers {}
foreach register $registers {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$register getMaster] getName] -> drive vt]} {
    error "eco scan: [$register getName] ([[$register getMaster] getName]) has no scan twin"
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$register findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  set name [$register getName]
  set location [$register getLocation]
  set position [lsearch -exact $new_insts $register]
  odb::dbInst_destroy $register
  set scan_register [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_register findITerm $pin] connect $net }
  [$scan_register findITerm SE] connect $enable
  $scan_register setLocation {*}$location
  $scan_register setPlacementStatus PLACED
  set new_insts [lreplace $new_insts $position $position $scan_register]
  lappend scan_registers $scan_register
}
set registers $scan_registers
dict set touched [$enable getName] $enable

# The first new register takes the net that fed the next scan input, behind any buffers on the way, and
# the last one feeds that input.
set next_si [scan_next [[$anchor findITerm QN] getNet]]
set previous [$next_si getNet]
dict set touched [$previous getName] $previous
foreach register $registers {
  [$register findITerm SI] connect $previous
  set previous [[$register findITerm QN] getNet]
  dict set touched [$previous getName] $previous
}
$next_si disconnect
$next_si connect $previous
note "scan: [llength $registers] registers join chain $chain behind [$anchor getName] ([expr {$same_leaf ? {their own leaf} : {another leaf}}] [[[$anchor findITerm CLK] getNet] getName]), before [[$next_si getInst] getName]"

# CHAIN REPORT
# The base report with the new length of that chain.
set in [open $::env(ECO_BASE_REPORTS)/scan_chains.txt]
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
set found 0
while {[gets $in line] >= 0} {
  if {[regexp {^chain (\d+) clock (\w+) length (\d+) (first .*)$} $line -> number clock length rest] && $number == $chain} {
    set line "chain $number clock $clock length [expr {$length + [llength $registers]}] $rest"
    incr found
  }
  puts $out $line
}
close $in
close $out
if {$found != 1} { error "eco scan: chain $chain found $found times in the base chain report" }
