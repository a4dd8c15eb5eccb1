# SYNTHESIS AND LAYOUT TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
NUM_CORES ?= 8

# Synthesis: gatesyn with the project's script, at the slow corner.
define run-synthesis
env SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) SYNTH_REPORTS=$(abspath $(SYNTH_DIR)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# Layout: the stock flow on laypnr, from the synthesized netlist. The do- targets run a stage
# unconditionally; the project's Makefile decides which stages are stale.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

define run-floorplan
mkdir -p $(RESULTS)
cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
$(ORFS) do-1_synth do-floorplan
endef

define run-place
$(ORFS) do-place
$(ORFS) 3_place.odb.def
endef

