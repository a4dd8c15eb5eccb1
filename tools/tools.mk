# SYNTHESIS AND LAYOUT TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
NUM_CORES ?= 8

SYNTH_STAGES = $(SYNTH_DIR)/stages

# Synthesis: gatesyn with the project's script, at the slow corner.
define run-synthesis
rm -rf $(SYNTH_STAGES)
env SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) SYNTH_REPORTS=$(abspath $(SYNTH_DIR)) \
  SYNTH_STAGES=$(abspath $(SYNTH_STAGES)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# Unit report: the same script with every module kept, into a folder of its own.
define run-synthesis-units
env SYNTH_UNITS=1 SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
  SYNTH_NETLIST=$(abspath $(UNITS_NETLIST)) SYNTH_REPORTS=$(abspath $(UNITS_DIR)) \
  SYNTH_STAGES=$(abspath $(UNITS_DIR)/stages) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth.tcl > $(UNITS_DIR)/synth.log 2>&1 \
  || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
endef

# Hold repair in laypnr pads ends that already meet the hold margin while it has passes left; with few
# ends missing, that took some 3,000 buffers after global routing. -hold_missed_only repairs the ends
# under the margin alone. The layout scripts pass HOLD_REPAIR_ARGS to both hold repairs.
export HOLD_REPAIR_ARGS ?= -hold_missed_only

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

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. CTS_ARGS replaces the
# stock flags, which laypnr always applies, so the buffer list of flow/config.mk is given again. The
# stock flow expands it.
CTS_ARGS = -max_skew 30 -buf_list {$$(CTS_BUF_LIST)}

define run-cts
$(ORFS) CTS_ARGS='$(CTS_ARGS)' do-cts
endef

define run-global-route
$(ORFS) do-5_1_grt
endef

define run-detailed-route
$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
endef

define run-final
$(ORFS) do-finish
endef

# The GDS merge runs KLayout through the stock flow.
define run-gds
$(ORFS) do-gds
endef

# One laypnr session a corner, each with that corner's libraries alone: $(1) is slow, typical or fast, $(2) the
# layout variant and $(3) the views folder.
define run-views
$(ORFS) FLOW_VARIANT=$(2) CORNERS=$(1) VIEWS_DIR=$(abspath $(3)) VIEWS_SDC=$(abspath $(3)/$(DESIGN)_views.sdc) \
  RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$(1) run
endef

# Worst paths by group on the routed layout, one laypnr session a corner: $(1) is slow or fast, $(2) the
# report.
define run-path-report
$(ORFS) PATHS_CORNER=$(1) PATHS_DATABASE=$(abspath $(RESULTS)/6_final.odb) PATHS_SPEF=$(abspath $(or $(3),$(RESULTS)/6_final.spef)) \
  PATHS_REPORT=$(abspath $(2)) PATHS_COUNT=$(PATH_COUNT) \
  RUN_SCRIPT=$(abspath flow/path_groups.tcl) RUN_LOG_NAME_STEM=path_groups_$(1)$(if $(3),_spef) run
endef

# The same report on a placed database or one with its tree, with the wires estimated from the placement.
define run-path-report-estimated
$(ORFS) PATHS_CORNER=$(1) PATHS_DATABASE=$(abspath $(RESULTS)/$(3).odb) PATHS_SPEF= PATHS_TREE=$(4) \
  PATHS_REPORT=$(abspath $(2)) PATHS_COUNT=$(PATH_COUNT) \
  RUN_SCRIPT=$(abspath flow/path_groups.tcl) RUN_LOG_NAME_STEM=path_groups_$(3)_$(1) run
endef

# PLACED DESIGN CHECK
# Legality, macros and supplies, read from the database.
define run-place-checks
mkdir -p $(CI_DIR)
env CHECK_DATABASE=$(abspath $(RESULTS)/3_place.odb) $(LAYPNR) -no_init -exit tools/place_checks.tcl \
  > $(CI_DIR)/place_checks.log 2>&1 || { grep -E 'ERROR|Error|FAIL' $(CI_DIR)/place_checks.log; exit 1; }
grep '^place checks' $(CI_DIR)/place_checks.log
endef

# EQUIVALENCE
# eqcheck proves the placed netlist, scan chains and repairs included, against the RTL, with the synthesis
# stages as hints. It refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs in in/.
EQCHECK ?= eqcheck
EQUIV_DIR = $(BUILD)/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in
ASAP7_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(wildcard $(ASAP7_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                $(ASAP7_LIBERTY)/fakeram_256x128.lib $(ASAP7_LIBERTY)/fakeram_256x64.lib
comma := ,
EQUIV_LIBERTY_LIST = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))

define run-equiv
test -d $(SYNTH_STAGES) || { echo "equiv: no synthesis stages in $(SYNTH_STAGES)"; exit 1; }
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_INPUTS)
$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --threads $(NUM_CORES) \
  --findings $(EQUIV_INPUTS)/ref_findings.txt -o $(EQUIV_INPUTS)/ref.v $(RTL_FILES) \
  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
env EQUIV_DATABASE=$(abspath $(RESULTS)/3_place.odb) EQUIV_PLACED=$(abspath $(EQUIV_DIR)/3_place.v) \
  EQUIV_CANDIDATE=$(abspath $(EQUIV_INPUTS)/net.v) $(LAYPNR) -no_init -exit tools/equiv_netlist.tcl \
  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
cp -r $(SYNTH_STAGES) $(EQUIV_INPUTS)/stages
sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e 's|@THREADS@|$(NUM_CORES)|' \
  tools/equiv_job.yaml.in > $(EQUIV_DIR)/job.yaml
cd "$$(realpath $(EQUIV_DIR))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep 'Verdict:' eqcheck.out; \
  if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then \
    tail -20 eqcheck.out; echo "equiv: eqcheck ended with exit $$status"; exit 1; fi; }
endef

# NETLIST SIMULATION
# Poppy runs a netlist in four states from X, with the kit's cell models and without their specify blocks.
# $(1) is the run folder, $(2) the netlist and $(3) the testbench. The include folder is the run's parent. The
# exit status is kept beside the log, and the project's Makefile judges both. A run cut off by the time
# limit ends with status 124.
POPPY ?= poppy
NETSIM_THREADS ?= 4
NETSIM_TIMEOUT ?= 3600

define run-netlist-sim
mkdir -p $(1)
timeout $(NETSIM_TIMEOUT) $(POPPY) sim tb/netlist/$(3).sv $(2) -f $(NETSIM_CELLS) +incdir+$(1)/.. -nospecify --top $(3) \
  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_status
endef

# A netlist written from 3_place.odb, without the tap cells, for a run ahead of the routed netlist.
define write-placed-netlist
mkdir -p $(dir $(1))
printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' $(abspath $(RESULTS)/3_place.odb) $(abspath $(1)) \
  > $(1).tcl
$(LAYPNR) -no_init -exit $(1).tcl > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# HOLD BUFFERS BY CLASS
# One laypnr session with both corners and both modes: $(1) is the database, $(2) its SPEF or empty for
# placement estimates, $(3) the report.
define run-hold-classes
$(ORFS) HOLD_CLASSES_DB=$(abspath $(1)) HOLD_CLASSES_SPEF=$(if $(2),$(abspath $(2))) \
  HOLD_CLASSES_REPORT=$(abspath $(3)) RUN_SCRIPT=$(abspath flow/hold_classes.tcl) \
  RUN_LOG_NAME_STEM=hold_classes_$(basename $(notdir $(1))) run > /dev/null
endef

# SCAN HOPS
# One laypnr session: $(1) is the database, $(2) its SPEF or empty for placement estimates, $(3) the report
# and $(4) 1 to take the scan hops' hold buffers out first.
define run-scan-hops
$(ORFS) SCAN_HOPS_DB=$(abspath $(1)) SCAN_HOPS_SPEF=$(if $(2),$(abspath $(2))) SCAN_HOPS_REPORT=$(abspath $(3)) \
  SCAN_HOPS_STRIP=$(4) SCAN_HOPS_SAMPLES=$(SCAN_HOPS_SAMPLES) RUN_SCRIPT=$(abspath flow/scan_hops.tcl) \
  RUN_LOG_NAME_STEM=scan_hops_$(basename $(notdir $(3))) run > /dev/null
endef

# SCAN ORDER ALONE
# One laypnr session on one thread that reads $(1) and runs the scan order script $(2), with its reports in $(3).
run-scan-order = { mkdir -p $(3) && printf 'read_db %s\nsource %s\n' $(abspath $(1)) $(abspath $(2)) > $(3)/run.tcl \
  && env REPORTS_DIR=$(abspath $(3)) $(LAYPNR) -threads 1 -no_init -exit $(3)/run.tcl > $(3)/run.log 2>&1; }

# ECO
# The ECO stage runs flow/eco.tcl in laypnr on a copy of the base's routed database, in the FLOW_VARIANT eco
# of the same layout folder, then the stock final report and GDS merge of that variant. $(1) is the base
# results folder and $(2) the edit list.
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

define run-eco
$(ECO_ORFS) ECO_BASE_RESULTS=$(abspath $(1)) ECO_BASE_REPORTS=$(abspath $(subst /results/,/reports/,$(1))) ECO_EDITS=$(abspath $(2)) ECO_CELL_BUDGET=$(ECO_CELL_BUDGET) \
  RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco run
test -f $(ECO_RESULTS)/5_route.odb || { echo "eco: no 5_route.odb written, see the eco log"; exit 1; }
$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(ECO_ORFS) do-gds
endef

# METAL-ONLY ECO
# The stage script in laypnr on the base's routed database, in a variant of the same layout folder: $(1) is
# the base results folder, $(2) the mapped edit list, $(3) the variant and $(4) the script. The stock run
# target pipes laypnr into tee, so the caller judges by the files written.
define run-eco-metal-stage
$(ORFS) FLOW_VARIANT=$(3) ECO_BASE_RESULTS=$(abspath $(1)) \
  ECO_BASE_REPORTS=$(abspath $(subst /results/,/reports/,$(1))) ECO_SPARE_EDITS=$(abspath $(2)) \
  RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=6_eco_metal run
endef

# flow/eco_metal.tcl writes 6_1_fill.odb last, after its checks, and the stock final report and GDS merge of
# the variant ECO_METAL_VARIANT follow.
define run-eco-metal
$(call run-eco-metal-stage,$(1),$(2),$(ECO_METAL_VARIANT),flow/eco_metal.tcl)
test -f $(ECO_METAL_RESULTS)/6_1_fill.odb || { echo "eco-metal: no 6_1_fill.odb written, see the eco_metal log"; exit 1; }
$(ORFS) FLOW_VARIANT=$(ECO_METAL_VARIANT) do-6_report
$(ORFS) FLOW_VARIANT=$(ECO_METAL_VARIANT) do-gds
endef

# Grant-loop timing of a routed variant, one laypnr session a corner: $(1) is slow or fast, $(2) the variant.
define run-grant-loop
$(ORFS) FLOW_VARIANT=$(2) CORNERS=$(1) RUN_SCRIPT=$(abspath flow/grant_loop.tcl) RUN_LOG_NAME_STEM=grant_loop_$(1) run
endef
