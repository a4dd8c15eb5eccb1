DESIGN := cobourg_ldpc

BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_BUILD := $(BUILD)/layout
RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
PLACED_DEF := $(RESULTS)/3_place.odb.def
CTS_ODB := $(RESULTS)/4_cts.odb
GRT_ODB := $(RESULTS)/5_1_grt.odb
ROUTE_ODB := $(RESULTS)/5_route.odb
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds
VIEWS_DIR := $(BUILD)/views
VIEWS_SDC := $(VIEWS_DIR)/$(DESIGN)_views.sdc
EARLY_DIR := $(BUILD)/early
SIGNOFF_DIR := $(BUILD)/signoff
# A whole sign-off run of this block takes about 36 GB at four jobs.
SIGNOFF_JOBS ?= 4

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# The RTL sources come from design.json, or from RTL_FILES on the command line.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

include tools/tools.mk

.PHONY: synth floorplan place cts grt route final gds views picture check-floorplan early signoff clean-flow

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@test -n "$(RTL_FILES)" || { echo "no RTL: add design.json or give RTL_FILES"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(run-synthesis)

# FLOORPLAN
# Outline, pins, macros, taps, power grid and the scan registers.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk flow/pins.tcl flow/pin_order.txt \
                            flow/macro_place.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(run-floorplan)

# PLACEMENT
# Global placement, scan stitching, repair and detailed placement, then a DEF for sign-off.
place: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(run-place)

# CLOCK TREE
# The SRAM clocks come off the clock net for the tree and are hung on the register tree after it. The
# constraints are then read again and timing is repaired in both modes.
cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) flow/layer_rc.tcl flow/sram_clock_detach.tcl \
            flow/sram_clock_attach.tcl flow/post_cts.tcl flow/modes.tcl
	$(run-cts)

# ROUTING
# Global routing with repair, then fill, detailed routing and the final report with extraction.
grt: $(GRT_ODB)

$(GRT_ODB): $(CTS_ODB) flow/global_route_pre.tcl
	$(run-global-route)

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(GRT_ODB) flow/fill_cells.tcl
	$(run-detailed-route)

final: $(FINAL_DEF)

$(FINAL_DEF): $(ROUTE_ODB) flow/final_report.tcl
	$(run-final)

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF)
	$(run-gds)

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF, the constraints as written after the tree, and a Liberty model for
# each corner. The models are written from constraints without the input driving cells, which would
# otherwise count into every arc.
views: $(VIEWS_DIR)/$(DESIGN).gds

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS) $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS_SDC)
	$(call run-views,slow)
	$(call run-views,typical)
	$(call run-views,fast)
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN).gds

# Layout picture for the documents.
picture: $(FINAL_DEF)
	LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_PICTURE=$(abspath doc/layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# CHECKS
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --pin-order flow/pin_order.txt --netlist $(SYNTH_NETLIST)

# Constraints and taps of the placed design, in both modes.
early: $(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(EARLY_DIR)

# SIGN-OFF
# Everything from synthesis on is rebuilt, then the sign-off command and the project's own checks run.
signoff:
	$(MAKE) clean-flow
	$(MAKE) gds views
	status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(FLOW_BUILD) $(EARLY_DIR) $(VIEWS_DIR)

# EQUIVALENCE
# The placed netlist, scan chains and repairs included, against the RTL.
.PHONY: equiv
equiv: $(PLACED_DEF)
	$(run-equiv)

# CI
# The steps run in this order and the first failure ends the run.
CI_DIR = $(BUILD)/ci
CI_SIGNOFF ?= build/signoff/ci
CI_JOBS ?= 8
CASES ?= tests/cases
CI_STEPS = ci-model ci-cases ci-function place ci-place-checks check-floorplan ci-early equiv

.PHONY: ci $(filter ci-%,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); echo "CI $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "CI $$step failed after $$(($$(date +%s) - start)) s"; exit 1; }; \
	  echo "CI $$step passed in $$(($$(date +%s) - start)) s"; \
	done

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

# The generator must give back the committed cases exactly. README.rst is written by hand.
ci-cases:
	rm -rf $(CI_DIR)/cases
	mkdir -p $(CI_DIR)
	python3 model/gen_cases.py --output $(CI_DIR)/cases > $(CI_DIR)/gen_cases.log
	diff -r -x README.rst $(CI_DIR)/cases $(CASES)

ci-function:
	mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_SIGNOFF) \
	  > $(CI_DIR)/function.log 2>&1; status=$$?; \
	  scripts/signoff_partial.sh $(CI_DIR)/function.log && \
	  test $$status -eq 0

ci-place-checks: $(PLACED_DEF)
	$(run-place-checks)

ci-early:
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory early > $(CI_DIR)/early.log 2>&1; status=$$?; \
	  scripts/signoff_partial.sh $(CI_DIR)/early.log && \
	  test $$status -eq 0
