# SETTINGS
# tools.mk passes them in the environment.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set top [setting SYNTH_TOP]
set sources [setting SYNTH_SOURCES]
set sdc [setting SYNTH_SDC]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
set platform [setting PLATFORM_DIR]
set stages [setting SYNTH_STAGES]
file mkdir $reports [file dirname $netlist]

set_thread_count [setting NUM_CORES]

# LIBRARIES
# Slow corner, three thresholds. The macros come last, since the first file sets the units.
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
read_liberty {*}$libs

# Barred cells: the platform's congestion list, scan and clock-gate cells (placed by the RTL and the scan
# step only), and DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
read_rtl -top $top {*}$sources
set_flatten_separator .
# The synchronizers stay modules of their own, so that the scan step can leave their registers out.
set_keep_hierarchy sync_2ff reset_sync reset_sync_copy
# The unit report keeps every module, optimises across the borders and names each gate after its module.
# Its netlist is only counted, never laid out.
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) eq "1"}]
if {$units} { set_keep_hierarchy -all -across }
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Clock gates that the RTL ties open would be removed as buffers.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# The reset synchronizers' test bypass stays the cell of the RTL.
set reset_bypasses [get_cells -quiet -hierarchical -filter "ref_name =~ AO22x1*"]
if {[llength $reset_bypasses] != 5} { error "synth.tcl: [llength $reset_bypasses] reset bypass cells, not 5" }
set_dont_touch $reset_bypasses

# The inner stages guide the equivalence check and leave the netlist as it is.
if {$units} {
  synthesize -effort medium
} else {
  synthesize -effort medium -stages $stages
}

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
if {$units} {
  write_netlist -flat -paths $netlist
} else {
  write_netlist $netlist
}

