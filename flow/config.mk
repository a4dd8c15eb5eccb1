FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = cobourg_ldpc
export DESIGN_NICKNAME = cobourg_ldpc

# SYNTHESIS
# The netlist is made ahead of the flow, from the slow corner with all three thresholds.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/cobourg_ldpc.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform assigns this list after the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# Macros and cells at 46% of a 1.6:1 core, long edge south.
ifeq ($(CORE_PERIOD),)
export CORE_UTILIZATION = 46
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
else
# Another speed grade keeps this outline, whatever the area of its own netlist, so that the parent's
# floorplan and pin plan serve both.
export DIE_AREA = 0 0 425.074 267.171
export CORE_AREA = 2.052 2.160 423.036 265.140
endif
# Bank array: pin channel inside each facing pair, spine between the combining and APP rows.
export BANK_PIN_CHANNEL = 15
export BANK_SPINE = 8
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
# Rows stop this far from a macro. The 15 um pin channels then keep rows of 14 um, which still get taps.
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54

# POWER
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The spare cells go into free sites once the logic is placed, and their flops into the chains.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl

# REPAIR
# Hold margins by class, from the slack that each class lost between the tree and the routed layout
# (flow/hold_margins.tcl): 8 ps for the scan inputs, 15 ps for functional register and SRAM inputs.
# Each slew limit keeps 25% in hand for the routed wires.
export HOLD_SLACK_MARGIN = 8
export FUNC_HOLD_EXTRA_MARGIN = 7
export SLEW_MARGIN = 25
ifneq ($(CORE_PERIOD),)
# At 869 ps the first layout missed setup by 24 ps at m_dec_tvalid, from an RVT scan flop of the smallest
# size that repair could not touch, and the routed wires took 27 ps more than the estimate after global
# routing. Repair there may size and swap the scan flops, and the repair after global routing aims 25 ps
# above zero.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export GRT_SETUP_SLACK_MARGIN = 25
endif

# CLOCK TREE
# The SRAM clock pins come off the clock net for the tree and go back on it after, LEAD ps ahead of the
# registers that drive their inputs. The spare flops' clock pins come off too, and each cluster's pair goes
# back on the leaf of the register nearest it. The constraints are then read again with the tree built,
# and timing is repaired in both modes.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 60
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
# SLVT buffers alone. Left to choose, the builder took the LVT family in one run, for 90 ps more latency.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
  BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# ROUTING
# Signals stay on M2 to M7, so M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/port_buffers.tcl
# Fill: the platform's list stays, fillers and decaps in all three threshold flavours. The fill placer gives
# each gap the flavour of the cell on its left, so the gap continues that cell's threshold implant (every
# one of route-13's 338,311 fill cells; the kit's deck has no rule on implant width, so DRC does not show
# it). The kit's Liberty has no fill cells; from its transistor models (scripts/fill_leakage.py) the whole
# fill leaks 2.6 uW at 0.7 V 25 C, SLVT decaps 0.2 uW of it, against 46.9 mW of standard cells on the
# workload: one flavour alone would save under 0.2 uW.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill_cells.tcl
# Endpoints under 6 ps of hold on the extracted routed wires get delay buffers after detailed routing.
# Sign-off read hold 1.5 ps below the flow's own extraction on route-9 and 0.1 ps below on route-13. With
# 5 ps, the floor that this step leaves set the worst hold of route-14 (5.3 ps, against 5.7 in route-13).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hold_eco.tcl
export ROUTED_HOLD_MARGIN = 6

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
