DESIGN := cobourg_ldpc

BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_BUILD := $(BUILD)/layout
RESULTS := $(FLOW_BUILD)/results/asap7/$(DESIGN)/base
PLACED_DEF := $(RESULTS)/3_place.odb.def
EARLY_DIR := $(BUILD)/early

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# The RTL sources come from design.json, or from RTL_FILES on the command line.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

include tools/tools.mk

.PHONY: synth floorplan place check-floorplan early clean-flow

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

# CHECKS
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --pin-order flow/pin_order.txt --netlist $(SYNTH_NETLIST)

# Constraints and taps of the placed design, in both modes.
early: $(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(EARLY_DIR)

clean-flow:
	rm -rf $(BUILD)/synth $(FLOW_BUILD) $(EARLY_DIR)
