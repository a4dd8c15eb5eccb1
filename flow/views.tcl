# LIBRARIES AND LAYOUT
# The stock library reader clears a variable named corner, so the names are set after it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING MODEL
# The constraints have no driving cell on the inputs, since the model would count it into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ABSTRACT AND CONSTRAINTS
# Once, from the slow session: the abstract and the constraints of both modes as read after the tree.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set_mode func
  read_sdc $::env(FUNC_SDC_FILE)
  write_sdc $views/${design}_func.sdc
  set_mode shift
  define_scene shift -mode shift -liberty $::env(SLOW_LIB_FILES)
  read_sdc $::env(SHIFT_SDC_FILE)
  write_sdc $views/${design}_shift.sdc
}
