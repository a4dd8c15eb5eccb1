# SCAN HOPS AND CLOCK LEAVES
# Lists every hop of the scan chains: the register or port that launches it, the scan register that
# captures it, the hold buffers between them, the clock leaf of each end (the net on its CLK pin) and the
# hop's hold slack in the shift mode, with the margins that repair sees (flow/hold_margins.tcl). A hop
# needs repair where its slack is under HOLD_SLACK_MARGIN.
#
# SCAN_HOPS_DB names the database, SCAN_HOPS_SPEF its parasitics (empty: placement estimates) and
# SCAN_HOPS_REPORT the report; the hops go to the same name with .csv. With SCAN_HOPS_STRIP=1 the hold
# buffers on the scan hops are taken out first, each scan input joined to the net that fed its first
# buffer, and the timing is then from placement estimates: that gives the slack each hop had before
# repair buffered it. SCAN_HOPS_SAMPLES paths of each kind (one leaf, two leaves) are written out in full
# with their clock paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_HOPS_DB)
set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
source $flow_dir/netlist_walk.tcl
set strip [expr {[info exists ::env(SCAN_HOPS_STRIP)] && $::env(SCAN_HOPS_STRIP)}]

# Walks back from a scan input through hold buffers, port buffers and the buffers and inverters of
# repair to what launches the hop:
# {LAUNCH HOLD_BUFFERS SOURCE_NET}, where LAUNCH is a scan register or the name of an input port.
proc hop_source {si} {
  set net [$si getNet]
  set buffers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $buffers $net] }
    }
    set driver [walk::driver $net]
    if {$driver eq ""} { error "scan hops: [[$si getInst] getName]/SI has an undriven net [$net getName]" }
    set inst [$driver getInst]
    if {[walk::is_scan_register $inst]} { return [list $inst $buffers $net] }
    if {![walk::is_repeater $inst]} {
      error "scan hops: [[$si getInst] getName]/SI is fed by [$inst getName] ([[$inst getMaster] getName])"
    }
    if {[string match hold* [$inst getName]]} { lappend buffers $inst }
    set net [walk::input_net $inst]
  }
  error "scan hops: no source within 64 cells of [[$si getInst] getName]/SI"
}

# HOPS
set hops {}
foreach inst [$block getInsts] {
  if {![walk::is_scan_register $inst]} continue
  set si [$inst findITerm SI]
  lassign [hop_source $si] launch buffers source_net
  lappend hops [list $inst $launch $buffers $source_net $si]
}

# STRIP
# Each buffered hop gets its scan input back on the source net; buffers left without loads go.
if {$strip} {
  set stripped 0
  foreach hop $hops {
    lassign $hop inst launch buffers source_net si
    if {![llength $buffers]} continue
    set feed [walk::input_net [lindex $buffers end]]
    $si disconnect
    $si connect $feed
  }
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]]} continue
      set out ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
      }
      if {$out ne "" && $out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$out ne "" && $out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      incr stripped
    }
  }
  puts "scan hops: $stripped hold buffers taken out"
}

source $flow_dir/modes.tcl
source $flow_dir/hold_margins.tcl
if {!$strip && $::env(SCAN_HOPS_SPEF) ne ""} {
  foreach scene [get_scenes *] {
    read_spef -corner [get_name $scene] $::env(SCAN_HOPS_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# TIMING
# The worst hold path to every scan input, of all scenes.
array set path_of {}
foreach path [find_timing_paths -path_delay min -to [get_pins -hierarchical */SI] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 1e29] {
  set name [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  set points [get_property $path points]
  set launch_arrival [get_property [lindex $points 0] arrival]
  set data_arrival [get_property [lindex $points end] arrival]
  set path_of($name) [list [get_property $path slack] $launch_arrival $data_arrival [get_property [lindex $points end] required]]
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

set margin $::env(HOLD_SLACK_MARGIN)
set csv [open $::env(SCAN_HOPS_REPORT).csv w]
puts $csv "capture,launch,hold_buffers,capture_leaf,launch_leaf,same_leaf,distance_um,slack_ps,launch_clock_ps,data_arrival_ps,required_ps"
set counts [dict create]
set sample [dict create same {} cross {} port {}]
foreach hop $hops {
  lassign $hop inst launch buffers source_net si
  set name [string map {\\ {}} "[$inst getName]/SI"]
  if {![info exists path_of($name)]} { error "scan hops: no hold path to $name" }
  lassign $path_of($name) slack launch_arrival data_arrival required
  set capture_leaf [leaf_of $inst]
  lassign [centre $inst] cx cy
  if {[llength $launch] == 1 && [string match {scan_in*} $launch]} {
    set kind port
    set launch_name $launch
    set launch_leaf -
    set distance -
  } else {
    set launch_name [$launch getName]
    set launch_leaf [leaf_of $launch]
    set kind [expr {$launch_leaf eq $capture_leaf ? "same" : "cross"}]
    lassign [centre $launch] lx ly
    set distance [format %.1f [expr {abs($lx - $cx) + abs($ly - $cy)}]]
  }
  set short [expr {$slack < $margin}]
  dict incr counts "$kind hops"
  dict incr counts "$kind buffered" [expr {[llength $buffers] > 0}]
  dict incr counts "$kind buffers" [llength $buffers]
  dict incr counts "$kind short" $short
  if {($strip ? $short : [llength $buffers] > 0) && [llength [dict get $sample $kind]] < $::env(SCAN_HOPS_SAMPLES)} {
    dict lappend sample $kind $name
  }
  puts $csv [join [list [string map {\\ {}} [$inst getName]] [string map {\\ {}} $launch_name] [llength $buffers] \
                     $capture_leaf $launch_leaf [expr {$kind eq "same"}] $distance [format %.2f $slack] \
                     [format %.2f $launch_arrival] [format %.2f $data_arrival] [format %.2f $required]] ,]
}
close $csv

# CHAINS
# Leaves that each chain passes through, and how often it steps from one leaf to another: a chain
# ordered by leaf steps at least (its leaves - 1) times.
array set next_of {}
array set first_of {}
foreach hop $hops {
  lassign $hop inst launch
  if {[llength $launch] == 1 && [string match {scan_in*} $launch]} {
    set first_of($launch) $inst
  } else {
    set next_of([$launch getName]) $inst
  }
}

set report [open $::env(SCAN_HOPS_REPORT) w]
puts $report "scan hops and clock leaves: $::env(SCAN_HOPS_DB)"
puts $report "parasitics: [expr {!$strip && $::env(SCAN_HOPS_SPEF) ne {} ? $::env(SCAN_HOPS_SPEF) : {placement estimates}}]"
puts $report "hold buffers on scan hops taken out first: [expr {$strip ? {yes} : {no}}]"
puts $report "a hop is short when its hold slack is under $margin ps (HOLD_SLACK_MARGIN), shift mode, worst scene"
puts $report ""
puts $report [format "%-22s %8s %9s %9s %8s" kind hops buffered buffers short]
foreach kind {same cross port} label {"one leaf" "two leaves" "from scan_in"} {
  set row [list $label]
  foreach what {hops buffered buffers short} {
    lappend row [expr {[dict exists $counts "$kind $what"] ? [dict get $counts "$kind $what"] : 0}]
  }
  puts $report [format "%-22s %8d %9d %9d %8d" {*}$row]
}
puts $report ""
puts $report [format "%-6s %7s %7s %12s %12s" chain length leaves leaf_steps least_steps]
foreach port [lsort -dictionary [array names first_of]] {
  set inst $first_of($port)
  set length 0
  set steps 0
  set leaves [dict create]
  set previous ""
  while {$inst ne ""} {
    incr length
    set leaf [leaf_of $inst]
    dict set leaves $leaf 1
    if {$previous ne "" && $leaf ne $previous} { incr steps }
    set previous $leaf
    set name [$inst getName]
    set inst [expr {[info exists next_of($name)] ? $next_of($name) : ""}]
    if {$length > 100000} { error "scan hops: chain from $port does not end" }
  }
  puts $report [format "%-6s %7d %7d %12d %12d" [string map {scan_in {}} $port] $length [dict size $leaves] $steps [expr {[dict size $leaves] - 1}]]
}
close $report

# SAMPLES
set sample_file [open $::env(SCAN_HOPS_REPORT).paths w]
close $sample_file
foreach kind {same cross port} {
  foreach name [dict get $sample $kind] {
    set file [open $::env(SCAN_HOPS_REPORT).paths a]
    puts $file "\n==== [dict get {same {one leaf} cross {two leaves} port {from scan_in}} $kind]: $name"
    close $file
    report_checks -path_delay min -to [get_pins [string map {\[ \\\[ \] \\\]} $name]] -format full_clock_expanded \
      -fields {slew cap} -digits 1 >> $::env(SCAN_HOPS_REPORT).paths
  }
}
puts "scan hops: [llength $hops] hops, report in $::env(SCAN_HOPS_REPORT)"
