# MODES
# The constraints are read afresh with the tree built, so that port budgets count from the mean clock
# arrival at the registers. Naming the first mode drops all that the session read before.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC_FILE)

# Shift runs at 10 ns, so it adds hold checks only: the scan paths with every clock gate forced open
# and the reset synchronizers bypassed. Its two scenes let hold repair see them beside the functional
# ones. They exist before its constraints are read, so that the port budgets find the tree.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC_FILE)
set_mode func
