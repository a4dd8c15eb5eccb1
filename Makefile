DESIGN := cobourg_ldpc

BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
UNITS_DIR := $(BUILD)/synth_units
UNITS_NETLIST := $(UNITS_DIR)/$(DESIGN)_units.v
FLOW_BUILD := $(BUILD)/layout
RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
PLACED_DEF := $(RESULTS)/3_place.odb.def
CTS_ODB := $(RESULTS)/4_cts.odb
GRT_ODB := $(RESULTS)/5_1_grt.odb
ROUTE_ODB := $(RESULTS)/5_route.odb
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds
VIEWS_DIR := $(BUILD)/views
EARLY_DIR := $(BUILD)/early
SIGNOFF_DIR := $(BUILD)/signoff
# A whole sign-off run of this block took about three hours at four jobs, with 16 GB in the command itself.
SIGNOFF_JOBS ?= 4

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
# The core clock's period in ps for both modes' constraints; unset, they take the 1.06 GHz grade's 943.
ifdef CORE_PERIOD
export CORE_PERIOD
endif

# The RTL sources come from design.json, or from RTL_FILES on the command line.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

include tools/tools.mk

.PHONY: synth synth-units unit-cells floorplan place cts grt route final gds views picture path-report \
        path-report-place path-report-cts path-report-signoff congestion-report check-floorplan \
        check-floorplan-selftest check-targets check-targets-selftest spare-cost centre-cut early signoff clean-flow

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@test -n "$(RTL_FILES)" || { echo "no RTL: add design.json or give RTL_FILES"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(run-synthesis)

# CELLS BY UNIT
# Registers keep their names in the flat netlist and gates do not, so a gate counts for the nearest unit
# that it feeds. The unit report, a second synthesis with every module kept, names each gate after its
# module and serves as a check of that split.
SS_LIBERTY = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT SLVT, \
               $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

unit-cells: $(SYNTH_NETLIST)
	python3 scripts/unit_cells.py $(SYNTH_NETLIST) --fanout --liberty $(SS_LIBERTY)

synth-units: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@test -n "$(RTL_FILES)" || { echo "no RTL: add design.json or give RTL_FILES"; exit 1; }
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	$(run-synthesis-units)
	python3 scripts/unit_cells.py $(UNITS_NETLIST) --liberty $(SS_LIBERTY)

# FLOORPLAN
# Outline, pins, macros, taps, power grid and the scan registers.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk flow/pins.tcl flow/pin_order.txt \
                            flow/macro_place.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(run-floorplan)

# PLACEMENT
# Global placement, scan stitching, repair, detailed placement and the spare cells, then a DEF for sign-off.
place: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/detail_place_post.tcl flow/spares.tcl \
               flow/spare_cells.txt flow/spare_chains.tcl flow/netlist_walk.tcl
	$(run-place)

# CLOCK TREE
# The SRAM clocks and the spare registers' clocks come off the clock net for the tree and are hung on the
# register tree after it. The constraints are then read again and timing is repaired in both modes.
cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/layer_rc.tcl flow/cts_pre.tcl flow/sram_clock_detach.tcl \
            flow/sram_clock_attach.tcl flow/spare_clock_detach.tcl flow/spare_clock_attach.tcl flow/scan_order.tcl \
            flow/netlist_walk.tcl flow/post_cts.tcl flow/modes.tcl flow/hold_margins.tcl
	$(run-cts)

# ROUTING
# Global routing with repair and the port buffers that repair took away, then fill, detailed routing and the final report with extraction.
grt: $(GRT_ODB)

$(GRT_ODB): $(CTS_ODB) flow/global_route_pre.tcl flow/hold_margins.tcl flow/port_buffers.tcl
	$(run-global-route)

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(GRT_ODB) flow/fill_cells.tcl flow/hold_eco.tcl flow/modes.tcl
	$(run-detailed-route)

final: $(FINAL_DEF)

$(FINAL_DEF): $(ROUTE_ODB) flow/final_report.tcl
	$(run-final)

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF)
	$(run-gds)

# The scan order's own checks, on the placed database (one clock leaf then, as no tree exists): the script
# must pass. The first fault copy searches for the scan_out joint as an earlier version did, stopping at
# the first register, which on this database makes one chain's last register take over a buffer that
# also drives functional loads: it must fail on the joint check. The second joins each register's data
# input instead of its scan input into the chain: it must fail on changed drivers. It passes by the spare
# registers, whose data inputs sit on dont_touch tie nets that the database does not let go.
SCAN_ORDER_TEST = $(BUILD)/scan_order_test
SCAN_ORDER_OLD_JOINT = s/ || $$loads != 1 || !\[walk::is_repeater \[$$feeder getInst\]\]//
.PHONY: scan-order-selftest
scan-order-selftest: $(RESULTS)/3_place.odb flow/scan_order.tcl flow/netlist_walk.tcl
	rm -rf $(SCAN_ORDER_TEST)
	mkdir -p $(SCAN_ORDER_TEST)/joint $(SCAN_ORDER_TEST)/drivers
	cp flow/netlist_walk.tcl $(SCAN_ORDER_TEST)/joint/
	cp flow/netlist_walk.tcl $(SCAN_ORDER_TEST)/drivers/
	sed '$(SCAN_ORDER_OLD_JOINT)' flow/scan_order.tcl > $(SCAN_ORDER_TEST)/joint/scan_order.tcl
	sed 's/\[$$inst findITerm SI\] connect $$previous/if {![[[$$inst findITerm D] getNet] isDoNotTouch]} { [$$inst findITerm D] connect $$previous }/' \
	  flow/scan_order.tcl > $(SCAN_ORDER_TEST)/drivers/scan_order.tcl
	! grep -q 'loads != 1' $(SCAN_ORDER_TEST)/joint/scan_order.tcl \
	  || { echo "scan-order-selftest: the joint fault copy was not made"; exit 1; }
	grep -q 'findITerm D\] connect' $(SCAN_ORDER_TEST)/drivers/scan_order.tcl \
	  || { echo "scan-order-selftest: the drivers fault copy was not made"; exit 1; }
	$(call run-scan-order,$(RESULTS)/3_place.odb,flow/scan_order.tcl,$(SCAN_ORDER_TEST)/script) \
	  || { tail -5 $(SCAN_ORDER_TEST)/script/run.log; echo "scan-order-selftest: the script failed"; exit 1; }
	grep -q 'changed: 0$$' $(SCAN_ORDER_TEST)/script/4_scan_order.txt \
	  || { echo "scan-order-selftest: the script's check did not report"; exit 1; }
	if $(call run-scan-order,$(RESULTS)/3_place.odb,$(SCAN_ORDER_TEST)/joint/scan_order.tcl,$(SCAN_ORDER_TEST)/joint); then \
	  echo "scan-order-selftest: the joint fault copy passed"; exit 1; fi
	grep -q 'before a scan_out port drives other loads too' $(SCAN_ORDER_TEST)/joint/run.log \
	  || { tail -5 $(SCAN_ORDER_TEST)/joint/run.log; echo "scan-order-selftest: the joint fault copy failed otherwise"; exit 1; }
	if $(call run-scan-order,$(RESULTS)/3_place.odb,$(SCAN_ORDER_TEST)/drivers/scan_order.tcl,$(SCAN_ORDER_TEST)/drivers); then \
	  echo "scan-order-selftest: the drivers fault copy passed"; exit 1; fi
	grep -q 'input pins changed driver' $(SCAN_ORDER_TEST)/drivers/run.log \
	  || { tail -5 $(SCAN_ORDER_TEST)/drivers/run.log; echo "scan-order-selftest: the drivers fault copy failed otherwise"; exit 1; }
	@echo "scan-order-selftest: PASS (the script passes; the fault copies fail on the joint check and on changed drivers)"

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF, the constraints as written after the tree, and a Liberty model for
# each corner. The models are written from constraints without the input driving cells, which would
# otherwise count into every arc.
views: views-base views-eco

views-base: $(VIEWS_DIR)/$(DESIGN).gds

# $(1) is the results folder, $(2) the layout variant and $(3) the views folder. A grade's views SDC sets
# its own period, so that it reads the same without the flow's environment.
define build-views
mkdir -p $(3)
{ $(if $(CORE_PERIOD),echo 'set CORE_PERIOD $(CORE_PERIOD)';) grep -v '^set_driving_cell' $(FUNC_SDC); } \
  > $(3)/$(DESIGN)_views.sdc
$(call run-views,slow,$(2),$(3))
$(call run-views,typical,$(2),$(3))
$(call run-views,fast,$(2),$(3))
cp $(1)/6_final.v $(3)/$(DESIGN).v
cp $(1)/6_final.spef $(3)/$(DESIGN).spef
cp $(1)/6_final.gds $(3)/$(DESIGN).gds
endef

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS) $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl
	$(call build-views,$(RESULTS),base,$(VIEWS_DIR))

FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/$(DESIGN)/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/$(DESIGN)/base

# Hold buffers by endpoint class and the scene that binds each class, after the tree (placement
# estimates) and on the routed layout (extracted).
.PHONY: hold-classes
hold-classes:
	@test -f $(CTS_ODB) -a -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final.spef \
	  || { echo "hold-classes: the tree's and the final database are both needed under $(RESULTS)"; exit 1; }
	$(call run-hold-classes,$(CTS_ODB),,$(FLOW_REPORTS)/hold_classes_cts.txt)
	$(call run-hold-classes,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(FLOW_REPORTS)/hold_classes_final.txt)

# Scan hops by clock leaf: what launches and captures each hop, its hold buffers and slack, on the routed
# layout (extracted) and on the tree with the scan hops' hold buffers taken out (placement estimates).
SCAN_HOPS_SAMPLES ?= 5
.PHONY: scan-hops
scan-hops:
	@test -f $(CTS_ODB) -a -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final.spef \
	  || { echo "scan-hops: the tree's and the final database are both needed under $(RESULTS)"; exit 1; }
	$(call run-scan-hops,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(FLOW_REPORTS)/scan_hops_final.txt,0)
	$(call run-scan-hops,$(CTS_ODB),,$(FLOW_REPORTS)/scan_hops_cts_stripped.txt,1)
	cat $(FLOW_REPORTS)/hold_classes_cts.txt $(FLOW_REPORTS)/hold_classes_final.txt

# PATHS AND CONGESTION BY GROUP
# Worst setup and hold paths by group at SS and FF, and the global-route congestion, of a routed layout.
# They read 6_final.odb and its SPEF as they are and never rebuild them.
PATH_COUNT ?= 3

path-report: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/path_groups.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call run-path-report,slow,$(FLOW_REPORTS)/path_groups_slow.txt)
	$(call run-path-report,fast,$(FLOW_REPORTS)/path_groups_fast.txt)

# The same report with the wires of the sign-off command's own extraction, after a sign-off run into
# SIGNOFF_DIR. The groups' totals of negative slack are in both.
path-report-signoff:
	test -f $(RESULTS)/6_final.odb -a -f $(SIGNOFF_DIR)/parasitics/SS.spef -a -f $(SIGNOFF_DIR)/parasitics/FF.spef
	$(call run-path-report,slow,$(FLOW_REPORTS)/path_groups_signoff_slow.txt,$(SIGNOFF_DIR)/parasitics/SS.spef)
	$(call run-path-report,fast,$(FLOW_REPORTS)/path_groups_signoff_fast.txt,$(SIGNOFF_DIR)/parasitics/FF.spef)

# The slow corner's setup paths by group after placement (ideal clocks) and after the tree, wires estimated.
path-report-place: $(RESULTS)/3_place.odb flow/path_groups.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call run-path-report-estimated,slow,$(FLOW_REPORTS)/path_groups_place_slow.txt,3_place,0)

path-report-cts: $(CTS_ODB) flow/path_groups.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call run-path-report-estimated,slow,$(FLOW_REPORTS)/path_groups_cts_slow.txt,4_cts,1)

congestion-report: $(FLOW_LOGS)/5_1_grt.log scripts/congestion_summary.py
	python3 scripts/congestion_summary.py --log $(FLOW_LOGS)/5_1_grt.log --reports $(FLOW_REPORTS) \
	  --output $(FLOW_REPORTS)/congestion_summary.txt

# Layout picture for the documents.
PICTURE ?= doc/layout.png

picture: $(FINAL_DEF)
	LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_PICTURE=$(abspath $(PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# ECO
# The patched RTL is synthesized on its own (ECO_BUILD), compared with the base synthesis and the routed
# netlist, and the edits go onto a copy of the routed database in the variant eco of the same layout folder.
# That stage adds and places cells and routes them on every layer. The ECO revision itself is the
# metal-only stage below, and this one stays for comparison and as a fallback.
ECO_BUILD ?= build/eco/flow
ECO_NETLIST = $(ECO_BUILD)/synth/$(DESIGN).v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_DIR = build/eco
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_WORK = $(BUILD)/eco
ECO_EDITS = $(ECO_WORK)/eco_edits.tcl
ECO_OPPOSITES = $(ECO_WORK)/eco_opposites.txt
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN)/eco
ECO_CELL_BUDGET ?= 300
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*) \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
GRANT_LOOP_VARIANT ?= $(ECO_METAL_VARIANT)

.PHONY: eco-edits eco views-base views-eco grant-loop

eco-edits: $(ECO_EDITS)

# Synthesis of the patched RTL, by the base's script and settings. Inside that make, BUILD is ECO_BUILD and
# the synthesis rule itself makes this netlist.
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_NETLIST): $(ECO_DESIGN) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"
endif

$(ECO_EDITS): $(SYNTH_NETLIST) $(ECO_NETLIST) $(RESULTS)/6_final.v scripts/eco_patch.py
	mkdir -p $(ECO_WORK)
	python3 scripts/eco_patch.py --base $(SYNTH_NETLIST) --patched $(ECO_NETLIST) --layout $(RESULTS)/6_final.v \
	  --liberty $(ECO_LIBERTY) --output $@.part --report $(ECO_WORK)/eco_patch.txt --opposites $(ECO_OPPOSITES)
	mv $@.part $@

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_EDITS) $(RESULTS)/6_final.odb flow/eco.tcl flow/eco_scan.tcl flow/final_report.tcl
	rm -f $(ECO_RESULTS)/5_route.odb
	$(call run-eco,$(RESULTS),$(ECO_EDITS))

# METAL-ONLY ECO
# The same change on the base's spare cells. The edit list's gates are mapped onto the spare kinds of
# flow/spare_cells.txt, with the existing nets of opposite value that the edit list's rule also writes, and
# checked against the edit list on every input combination of the cone. A copy of the mapping with one gate
# bypassed must fail that check. The stage then takes the nearest free spares, wires them and routes only
# the changed nets, in the variant eco_metal of the base's layout folder. Nothing is added, moved or
# removed, so the ECO revision is a change of the metal layers alone.
ECO_METAL_VARIANT = eco_metal
ECO_METAL_RESULTS = $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(ECO_METAL_VARIANT)
ECO_SPARE_EDITS = $(ECO_WORK)/eco_spare_edits.tcl
ECO_SPARE_MAP = python3 scripts/eco_spare_map.py --edits $(ECO_EDITS) --opposites $(ECO_OPPOSITES) \
  --spares flow/spare_cells.txt --liberty $(ECO_LIBERTY)

.PHONY: eco-spare-map eco-metal

eco-spare-map: $(ECO_SPARE_EDITS)

$(ECO_SPARE_EDITS): $(ECO_EDITS) flow/spare_cells.txt scripts/eco_spare_map.py scripts/eco_patch.py
	$(ECO_SPARE_MAP) --output $@.part --report $(ECO_WORK)/eco_spare_map.txt
	if $(ECO_SPARE_MAP) --fault --output $(ECO_WORK)/eco_spare_fault.tcl --report $(ECO_WORK)/eco_spare_fault.txt \
	  > $(ECO_WORK)/eco_spare_fault.log 2>&1; then echo "eco-spare-map: the copy with a bypassed gate passed"; exit 1; fi
	grep -q 'roots differ from the edit list' $(ECO_WORK)/eco_spare_fault.txt \
	  || { cat $(ECO_WORK)/eco_spare_fault.log; echo "eco-spare-map: the fault copy failed otherwise"; exit 1; }
	@echo "eco-spare-map: the mapping passes and the copy with a bypassed gate fails"
	mv $@.part $@

eco-metal: $(ECO_METAL_RESULTS)/6_final.gds

$(ECO_METAL_RESULTS)/6_final.gds: $(ECO_SPARE_EDITS) $(RESULTS)/6_final.odb flow/eco_metal.tcl flow/final_report.tcl
	rm -f $(ECO_METAL_RESULTS)/6_1_fill.odb
	$(call run-eco-metal,$(RESULTS),$(ECO_SPARE_EDITS))

# The stage's checks on a copy of it that moves one taken spare by its own width just before them. The
# copy must stop on the cell check and write no database.
ECO_METAL_FAULT = $(ECO_WORK)/eco_metal_fault
ECO_METAL_FAULT_VARIANT = eco_metal_fault
ECO_METAL_FAULT_MOVE = s/^set changed 0$$/set moved [lindex [dict get $$place [lindex $$gates 0]] 0]; $$moved setDoNotTouch 0; \
  $$moved setPlacementStatus PLACED; \
  $$moved setLocation [expr {[lindex [$$moved getLocation] 0] + [[$$moved getMaster] getWidth]}] [lindex [$$moved getLocation] 1]; \
  set changed 0/

.PHONY: eco-metal-selftest
eco-metal-selftest: $(ECO_SPARE_EDITS) $(RESULTS)/6_final.odb flow/eco_metal.tcl flow/modes.tcl
	rm -rf $(ECO_METAL_FAULT) $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(ECO_METAL_FAULT_VARIANT)
	mkdir -p $(ECO_METAL_FAULT)
	cp flow/modes.tcl $(ECO_METAL_FAULT)/
	sed '$(ECO_METAL_FAULT_MOVE)' flow/eco_metal.tcl > $(ECO_METAL_FAULT)/eco_metal.tcl
	grep -q 'moved setLocation' $(ECO_METAL_FAULT)/eco_metal.tcl || { echo "eco-metal-selftest: the fault copy was not made"; exit 1; }
	$(call run-eco-metal-stage,$(RESULTS),$(ECO_SPARE_EDITS),$(ECO_METAL_FAULT_VARIANT),$(ECO_METAL_FAULT)/eco_metal.tcl) \
	  > $(ECO_METAL_FAULT)/run.log 2>&1 || true
	test ! -f $(FLOW_BUILD)/results/asap7/$(DESIGN)/$(ECO_METAL_FAULT_VARIANT)/6_1_fill.odb \
	  || { echo "eco-metal-selftest: the fault copy wrote a database"; exit 1; }
	grep 'eco metal: cells added' $(ECO_METAL_FAULT)/run.log
	grep -q 'the edit changed 1 cells' $(ECO_METAL_FAULT)/run.log \
	  || { tail -5 $(ECO_METAL_FAULT)/run.log; echo "eco-metal-selftest: the fault copy failed otherwise"; exit 1; }
	@echo "eco-metal-selftest: the copy with a moved spare stops on the cell check"

ECO_VIEWS_DIR = $(BUILD)/views_eco

views-eco: $(ECO_VIEWS_DIR)/$(DESIGN).gds

$(ECO_VIEWS_DIR)/$(DESIGN).gds: $(ECO_METAL_RESULTS)/6_final.gds $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl
	$(call build-views,$(ECO_METAL_RESULTS),$(ECO_METAL_VARIANT),$(ECO_VIEWS_DIR))

# Setup at the slow corner and hold at the fast one, each in a session of its own.
grant-loop:
	$(call run-grant-loop,slow,$(GRANT_LOOP_VARIANT))
	$(call run-grant-loop,fast,$(GRANT_LOOP_VARIANT))
	cat $(FLOW_BUILD)/reports/asap7/$(DESIGN)/$(GRANT_LOOP_VARIANT)/grant_loop_*.txt

# CHECKS
FLOORPLAN_CHECK_ARGS = --config flow/config.mk --pin-order flow/pin_order.txt --netlist $(SYNTH_NETLIST) \
  --spares flow/spare_cells.txt $(if $(SPARES_TAKEN),--spares-taken $(SPARES_TAKEN))

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) $(FLOORPLAN_CHECK_ARGS)

# The same check must fail on a DEF with every cell SLVT, on one with a pin on the wrong edge, and on
# copies with a spare cluster removed, with a tie net over its inputs, with a regional cluster in the spine
# and with the APB cluster's flop on clk.
check-floorplan-selftest: $(PLACED_DEF)
	scripts/check_floorplan_selftest.sh $(PLACED_DEF) $(FLOORPLAN_CHECK_ARGS)

# The same fault copies of the routed DEF.
check-targets-selftest: $(FINAL_DEF)
	scripts/check_floorplan_selftest.sh $(FINAL_DEF) $(FLOORPLAN_CHECK_ARGS)

# Area, leakage and clock power of the spare field, from the Liberty.
spare-cost: flow/spare_cells.txt scripts/spare_cost.py
	python3 scripts/spare_cost.py --plan flow/spare_cells.txt --period-ps 943 869 10000

# Routed wires across the vertical centre line, by band and layer, against the raw tracks there.
centre-cut: $(FINAL_DEF)
	python3 scripts/centre_cut.py --def $(FINAL_DEF) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Targets that the sign-off command does not measure, on the routed layout: SLVT share, utilization,
# outline, pin sides and order, signal layers, chains and the spare cells. On the metal-only ECO's layout
# (SPARES_TAKEN, in ECO_CHECK_VARS) the spares that its report names are logic and need no tie.
check-targets: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) $(FLOORPLAN_CHECK_ARGS)

# Constraints and taps of the placed design, in both modes.
early: $(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) -j $(NUM_CORES) --out $(EARLY_DIR)

# SIGN-OFF
# Everything from synthesis on is rebuilt, then the sign-off command and the project's own checks run.
# Both revisions from a clean build: the base's layout and views, the ECO by its stage on the base's routed
# database and its views, then the sign-off command and the project's own checks on each. The two sign-off
# runs go one after the other, since each needs about 20 GB.
OWN_CHECKS = check-targets scan-shift netlist-reset
SIGNOFF_ECO_DIR := $(BUILD)/signoff_eco
ECO_METAL_REPORTS = $(FLOW_BUILD)/reports/asap7/$(DESIGN)/$(ECO_METAL_VARIANT)
ECO_CHECK_VARS = FINAL_DEF=$(ECO_METAL_RESULTS)/6_final.def NETSIM_NETLIST=$(ECO_METAL_RESULTS)/6_final.v \
  SCAN_CHAINS=$(ECO_METAL_REPORTS)/scan_chains.txt SPARES_TAKEN=$(ECO_METAL_REPORTS)/eco_metal.txt NETSIM_DIR=$(BUILD)/netsim_eco \
  -o $(ECO_METAL_RESULTS)/6_final.def -o $(ECO_METAL_RESULTS)/6_final.v

.PHONY: signoff-build signoff-base signoff-eco

signoff:
	$(MAKE) clean-flow
	$(MAKE) signoff-build
	$(MAKE) -k signoff-base signoff-eco

signoff-build:
	$(MAKE) gds views-base
	$(MAKE) eco-metal views-eco

signoff-base:
	status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

signoff-eco:
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_ECO_DIR) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || { echo "signoff: $$check of the ECO failed"; status=1; }; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(FLOW_BUILD) $(EARLY_DIR) $(VIEWS_DIR) $(ECO_VIEWS_DIR) $(ECO_WORK) $(ECO_DIR) \
	  $(BUILD)/netsim $(BUILD)/netsim_eco

# EQUIVALENCE
# The placed netlist, scan chains and repairs included, against the RTL.
.PHONY: equiv
equiv: $(PLACED_DEF)
	$(run-equiv)

# 1.15 GHZ GRADE
# The base revision laid out again at 869 ps, in a build folder of its own. CORE_PERIOD sets the period in
# both modes' constraints, and the grade's sign-off configuration passes the same value to the sign-off
# command. Its ECO stage runs only as a check of the flow and is not signed off. The sign-off compares its
# outline and pins with the base's routed layout, which signoff-fast therefore builds first.
FAST_DIR = build/fast
FAST_PERIOD = 869
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_DIR)/flow CORE_PERIOD=$(FAST_PERIOD) \
  ECO_DIR=$(FAST_DIR)/eco ECO_BUILD=$(FAST_DIR)/eco/flow

.PHONY: fast-design fast fast-eco fast-footprint signoff-fast

fast-design: $(FAST_DIR)/design.json

$(FAST_DIR)/design.json: design.json
	mkdir -p $(FAST_DIR)
	python3 scripts/design_grade.py --period-ps $(FAST_PERIOD) design.json > $@.part
	mv $@.part $@

fast: fast-design
	$(FAST_MAKE) gds views-base

fast-eco: fast
	$(FAST_MAKE) eco-metal grant-loop

# Outline, rows, macro placement, pins and supply grid equal to the base's. A copy with one macro moved by
# one site must fail.
FAST_DEF = $(FAST_DIR)/flow/layout/results/asap7/$(DESIGN)/base/6_final.def

fast-footprint: $(FINAL_DEF) $(FAST_DEF) scripts/same_footprint.py
	python3 scripts/same_footprint.py --reference $(FINAL_DEF) --layout $(FAST_DEF) \
	  --fault-copy $(FAST_DIR)/footprint_fault.def
	! python3 scripts/same_footprint.py --reference $(FINAL_DEF) --layout $(FAST_DIR)/footprint_fault.def \
	  > $(FAST_DIR)/footprint_fault.log
	grep -q 'FAIL macros' $(FAST_DIR)/footprint_fault.log
	@echo "footprint: the copy with a moved macro fails, as it must"

signoff-fast:
	$(FAST_MAKE) clean-flow
	rm -f $(FAST_DIR)/design.json
	$(MAKE) gds
	$(MAKE) fast
	status=0; \
	signoff run signoff/$(DESIGN)_fast.toml -D build=$(FAST_DIR)/flow -D fast=$(FAST_DIR) -D base=$(BUILD) \
	  -j $(SIGNOFF_JOBS) --record --out $(FAST_DIR)/flow/signoff || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(FAST_MAKE) $$check || { echo "signoff: $$check of the 1.15 GHz grade failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory fast-footprint || { echo "signoff: the footprint check failed"; status=1; }; \
	exit $$status

# CI
# The steps run side by side as far as they allow: the model, case and function checks need no layout, and
# the checks of the placed design wait for placement alone. Every step runs to its end and writes its own
# log, and the run fails if any step fails or could not start. The function checks of the base and the ECO
# configurations share CI_JOBS cores, and the ECO's take the larger half for their four extra bench runs.
# Synthesis, placement, the equivalence check and the early sign-off take NUM_CORES each, and three steps one.
CI_DIR = $(BUILD)/ci
CI_STEP_DIR = $(CI_DIR)/steps
CI_SIGNOFF ?= build/signoff/ci
CI_JOBS ?= 4
CI_BASE_JOBS := $(shell echo $$(($(CI_JOBS) / 2)))
CI_ECO_JOBS := $(shell echo $$(($(CI_JOBS) - $(CI_JOBS) / 2)))
CI_CORES ?= 15
CASES ?= tests/cases
CI_AFTER_PLACE = ci-place-checks check-floorplan ci-selftests ci-early equiv
CI_STEPS = ci-model ci-cases ci-function ci-eco-function place $(CI_AFTER_PLACE)
CI_STEP_TARGETS = $(addprefix ci-step-,$(CI_STEPS))

.PHONY: ci $(filter ci-%,$(CI_STEPS)) $(CI_STEP_TARGETS)

ci:
	@test $(CI_BASE_JOBS) -ge 1 || { echo "ci: CI_JOBS=$(CI_JOBS) leaves the base's function checks no core"; exit 1; }
	@cores=$$(($(CI_JOBS) + 2 * $(NUM_CORES) + 3)); test $$cores -le $(CI_CORES) \
	  || { echo "ci: CI_JOBS=$(CI_JOBS) and NUM_CORES=$(NUM_CORES) take $$cores cores, over CI_CORES=$(CI_CORES)"; exit 1; }
	@rm -rf $(CI_STEP_DIR)
	@mkdir -p $(CI_STEP_DIR)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(CI_STEP_TARGETS); status=$$?; \
	  scripts/ci_summary.sh $(CI_STEP_DIR) $$(($$(date +%s) - start)) $(CI_STEPS) > $(CI_DIR)/summary.txt; \
	  summary=$$?; cat $(CI_DIR)/summary.txt; test $$summary -eq 0 -a $$status -eq 0

# Each step is a make of its own, one job at a time and stopping at its first error, as when run by hand.
# The checks after placement run side by side, so none of them may remake the placed design.
$(addprefix ci-step-,$(CI_AFTER_PLACE)): ci-step-place

$(CI_STEP_TARGETS): ci-step-%:
	@scripts/ci_step.sh $(CI_STEP_DIR) $* $(MAKE) --no-print-directory -j 1 -S \
	  $(if $(filter $*,$(CI_AFTER_PLACE)),-o $(PLACED_DEF)) $*

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

# The floorplan check's and the scan order's own checks on their fault copies, one after the other.
ci-selftests:
	$(MAKE) --no-print-directory -o $(PLACED_DEF) check-floorplan-selftest
	$(MAKE) --no-print-directory -o $(PLACED_DEF) scan-order-selftest

# The generator must give back the committed cases exactly. README.rst is written by hand.
ci-cases:
	rm -rf $(CI_DIR)/cases
	mkdir -p $(CI_DIR)
	python3 model/gen_cases.py --output $(CI_DIR)/cases > $(CI_DIR)/gen_cases.log
	diff -r -x README.rst $(CI_DIR)/cases $(CASES)

# The 1.15 GHz grade's configuration gets its lock and design checks after the base's function checks.
ci-function:
	mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_BASE_JOBS) --out $(CI_SIGNOFF) \
	  > $(CI_DIR)/function.log 2>&1; status=$$?; \
	  scripts/signoff_partial.sh $(CI_DIR)/function.log && \
	  test $$status -eq 0
	$(MAKE) --no-print-directory fast-design
	signoff run signoff/$(DESIGN)_fast.toml --only lock,design -j 1 --out $(CI_SIGNOFF)_fast \
	  > $(CI_DIR)/function_fast.log 2>&1; status=$$?; \
	  scripts/signoff_partial.sh $(CI_DIR)/function_fast.log && \
	  test $$status -eq 0

# The ECO configuration's function checks, its extra benches included, on the sources of eco-rtl.
ci-eco-function: eco-rtl
	mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_ECO_JOBS) \
	  --out $(CI_SIGNOFF)_eco > $(CI_DIR)/function_eco.log 2>&1; status=$$?; \
	  scripts/signoff_partial.sh $(CI_DIR)/function_eco.log && \
	  test $$status -eq 0

ci-place-checks: $(PLACED_DEF)
	$(run-place-checks)

ci-early:
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory early > $(CI_DIR)/early.log 2>&1; status=$$?; \
	  scripts/signoff_partial.sh $(CI_DIR)/early.log && \
	  test $$status -eq 0

# ECO REVISION
# The patches in eco/ are applied to a copy of rtl/ and tb/ under build/eco, with its own design description,
# so the base sources and everything built from them stay as they are. A patch that no longer applies exactly
# stops the target.
ECO_SIGNOFF ?= build/so_eco
ECO_JOBS ?= 3
ECO_PATCHES = eco/rtl.patch eco/tb.patch
BASE_BENCH_FILES = tb/cobourg_ldpc_port_monitor.sv tb/cobourg_ldpc_tb.sv

.PHONY: eco-rtl eco-bench

eco-rtl: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) design.json $(RTL_FILES) $(BASE_BENCH_FILES) scripts/eco_design.py
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_DIR) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py --root $(ECO_DIR) --extra-file tb/bank_arbiter_tb.sv \
	  --extra-file tb/rmw_win_probe.sv --output $@

eco-bench: $(ECO_DESIGN)
	signoff run signoff/$(DESIGN)_eco.toml --only bench,coverage -j $(ECO_JOBS) --out $(ECO_SIGNOFF) \
	  > $(ECO_DIR)/bench.log 2>&1; status=$$?; \
	  scripts/signoff_partial.sh $(ECO_DIR)/bench.log && \
	  test $$status -eq 0

# NETLIST SIMULATION
# Scan shift through every chain, and a reset from the unknown state, on the routed netlist. Each target
# also runs a copy of the netlist with one fault, which must fail. NETSIM_NETLIST=build/flow/netsim/3_place.v
# runs both on the placed design, before the routed netlist exists.
NETSIM_DIR = $(BUILD)/netsim
NETSIM_NETLIST ?= $(RESULTS)/6_final.v
NETSIM_CELLS = $(NETSIM_DIR)/cells.f
SCAN_CHAINS = $(FLOW_BUILD)/reports/asap7/$(DESIGN)/base/scan_chains.txt
ASAP7_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SRAM_MODELS = rtl/sim/fakeram_256x128.v rtl/sim/fakeram_256x64.v
SCAN_FAULT_CHAIN ?= 7
RESET_FAULT_PORT ?= m_dec_tlast

.PHONY: scan-shift netlist-reset

# The kit models its RVT cells alone. The LVT and SLVT cells have the same functions, so renamed copies of
# the RVT models stand in for them.
$(NETSIM_CELLS): $(SRAM_MODELS)
	@test -n "$(ASAP7_CELL_MODELS)" || { echo "netsim: no ASAP7 cell models under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(NETSIM_DIR)/cells
	rm -f $@.part
	for model in $(ASAP7_CELL_MODELS); do \
	  echo $$model >> $@.part; \
	  for vt in L SL; do \
	    copy=$(abspath $(NETSIM_DIR))/cells/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy && echo $$copy >> $@.part || exit 1; \
	  done; \
	done
	$(foreach model,$(SRAM_MODELS),echo $(abspath $(model)) >> $@.part;)
	mv $@.part $@

$(NETSIM_DIR)/3_place.v: $(RESULTS)/3_place.odb
	$(call write-placed-netlist,$@)

# The netlist must pass, and the copy with a fault must fail on the line it was made for. $(1) is the run
# folder, $(2) the first words of the testbench's summary and $(3) the line expected to fail.
define netsim-verdict
@grep -E 'PASS|FAIL' $(1)/netlist/sim.log || true
@test "$$(cat $(1)/netlist/exit_status)" = 0 && grep -q '^$(2) PASS' $(1)/netlist/sim.log \
  || { tail -5 $(1)/netlist/sim.log; echo "$(2): the netlist failed, see $(1)/netlist/sim.log"; exit 1; }
@grep -E '$(3)' $(1)/fault/sim.log || true
@test "$$(cat $(1)/fault/exit_status)" != 0 && grep -q '^$(2) FAIL' $(1)/fault/sim.log \
  && grep -Eq '$(3)' $(1)/fault/sim.log \
  || { tail -5 $(1)/fault/sim.log; echo "$(2): the fault copy did not fail, see $(1)/fault/sim.log"; exit 1; }
@echo "$(2): the netlist passes and the fault copy fails"
endef

scan-shift: $(NETSIM_NETLIST) $(SCAN_CHAINS) $(NETSIM_CELLS) tb/netlist/scan_shift_tb.sv \
            scripts/scan_chain_params.py scripts/netlist_fault.py
	rm -rf $(NETSIM_DIR)/scan_shift
	mkdir -p $(NETSIM_DIR)/scan_shift/fault
	python3 scripts/scan_chain_params.py --chains $(SCAN_CHAINS) --netlist $(NETSIM_NETLIST) \
	  --output $(NETSIM_DIR)/scan_shift/scan_chains.svh > $(NETSIM_DIR)/scan_shift/chains.log
	python3 scripts/netlist_fault.py --netlist $(NETSIM_NETLIST) --break-chain $(SCAN_FAULT_CHAIN) \
	  --output $(NETSIM_DIR)/scan_shift/fault/netlist.v
	$(call run-netlist-sim,$(NETSIM_DIR)/scan_shift/netlist,$(NETSIM_NETLIST),scan_shift_tb)
	$(call run-netlist-sim,$(NETSIM_DIR)/scan_shift/fault,$(NETSIM_DIR)/scan_shift/fault/netlist.v,scan_shift_tb)
	$(call netsim-verdict,$(NETSIM_DIR)/scan_shift,scan shift,^chain +$(SCAN_FAULT_CHAIN) .*FAIL)

netlist-reset: $(NETSIM_NETLIST) $(NETSIM_CELLS) tb/netlist/reset_x_tb.sv scripts/netlist_fault.py
	rm -rf $(NETSIM_DIR)/reset_x
	mkdir -p $(NETSIM_DIR)/reset_x/fault
	python3 scripts/netlist_fault.py --netlist $(NETSIM_NETLIST) --drop-reset $(RESET_FAULT_PORT) \
	  --output $(NETSIM_DIR)/reset_x/fault/netlist.v
	$(call run-netlist-sim,$(NETSIM_DIR)/reset_x/netlist,$(NETSIM_NETLIST),reset_x_tb)
	$(call run-netlist-sim,$(NETSIM_DIR)/reset_x/fault,$(NETSIM_DIR)/reset_x/fault/netlist.v,reset_x_tb)
	$(call netsim-verdict,$(NETSIM_DIR)/reset_x,reset from X,^$(RESET_FAULT_PORT) .*FAIL)
