# SCAN
# The new registers have an asynchronous reset, and no scan register of the library has one. Each gets
# a scan multiplexer in front of its data pin (AO22 with scan_en and its complement), and the three
# join the clk chain whose register lies nearest, behind that register. The chain keeps its ends, so
# only its length changes in the chain report.
set scan_mux_master [[ord::get_db] findMaster AO22x1_ASAP7_75t_R]
set scan_inv_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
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
      if {[[$iterm getMTerm] getName] eq "SI" || ([[$iterm getMTerm] getName] eq "A2" && [string match eco_scan_mux* [$load getName]])} {
        return [list $iterm {}]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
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

# Nearest scan register on clk whose output feeds another register's scan input.
lassign [[lindex $registers 0] getLocation] centre_x centre_y
set anchor ""
set anchor_distance 1e30
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[[$inst findITerm CLK] getNet] getName] ni [lmap net $leaf_nets {$net getName}]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $anchor_distance && [scan_next [[$inst findITerm QN] getNet]] ne ""} {
    set anchor $inst
    set anchor_distance $distance
  }
}
if {$anchor eq ""} { error "eco scan: no scan register to join" }
set chain [scan_chain_of $anchor]
if {$chain eq "" || $chain > 14} { error "eco scan: [$anchor getName] is on no clk chain" }

set enable [[$anchor findITerm SE] getNet]
set enable_bar [odb::dbNet_create $block eco_scan_en_n]
set inverter [odb::dbInst_create $block $scan_inv_master eco_scan_inv]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $enable_bar
lappend new_insts $inverter
dict set touched [$enable getName] $enable
dict set touched eco_scan_en_n $enable_bar

# The first new register takes the net that fed the next scan input, behind any buffers on the way, and
# the last one feeds that input.
set next_si [scan_next [[$anchor findITerm QN] getNet]]
set previous [$next_si getNet]
dict set touched [$previous getName] $previous
set index 0
foreach register $registers {
  set data [[$register findITerm D] getNet]
  set mux_out [odb::dbNet_create $block eco_scan_d[incr index]]
  set mux [odb::dbInst_create $block $scan_mux_master eco_scan_mux$index]
  [$register findITerm D] disconnect
  [$mux findITerm A1] connect $enable
  [$mux findITerm A2] connect $previous
  [$mux findITerm B1] connect $enable_bar
  [$mux findITerm B2] connect $data
  [$mux findITerm Y] connect $mux_out
  [$register findITerm D] connect $mux_out
  lappend new_insts $mux
  dict set touched [$mux_out getName] $mux_out
  set previous [[$register findITerm QN] getNet]
  dict set touched [$previous getName] $previous
}
$next_si disconnect
$next_si connect $previous
foreach inst [list $inverter {*}[lrange $new_insts end-[expr {[llength $registers] - 1}] end]] {
  lassign [$anchor getLocation] x y
  $inst setLocation $x [expr {max($spine_bottom, min($spine_top - [[$inst getMaster] getHeight], $y))}]
  $inst setPlacementStatus PLACED
}
note "scan: [llength $registers] registers join chain $chain behind [$anchor getName], before [[$next_si getInst] getName]"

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
