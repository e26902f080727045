# Mallorca-DUC build

include tools/tools.mk
include flow/config.mk

DESIGN_JSON ?= design.json
TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

BUILD := build/flow
STAMP := python3 scripts/stamp.py
FLOW_ENV := CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_WEST_GAP MACRO_HALO \
  KEEPOUT_SIZE TAP_DISTANCE RAIL_PITCH M5_STRAP_WIDTH M5_STRAP_PITCH TOP_STRAP_WIDTH TOP_STRAP_PITCH \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER SCAN_CORE_CHAINS PLACE_DENSITY PLACE_SEED

export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(CURDIR)/$(BUILD)
export DESIGN_TOP := $(TOP)
export SDC_FILE := $(CURDIR)/constraints/func.sdc
export NETLIST := $(BUILD_DIR)/synth/$(TOP).v

.PHONY: all synth floorplan scan place timing check-floorplan check-floorplan-faults equiv early ci ci-flow \
  cts route final signoff views clean-flow

all: place

# Synthesis
synth:
	@mkdir -p $(BUILD)/synth
	@$(STAMP) $(BUILD)/synth.stamp --log $(BUILD)/synth.log \
	  --inputs tools/tools.mk tools/synth.tcl constraints/func.sdc $(RTL) --values "$(SYNTH_VERSION)" \
	  --outputs $(NETLIST) -- $(SYNTHESIZE) $(BUILD_DIR)/synth $(SDC_FILE) $(TOP) $(RTL)

# Floorplan with macros, keep-out, pins and power grid
floorplan: synth
	@$(STAMP) $(BUILD)/floorplan.stamp --log $(BUILD)/floorplan.log \
	  --inputs $(BUILD)/synth.stamp tools/tools.mk flow/kit.tcl flow/floorplan.tcl constraints/func.sdc --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/floorplan.odb -- $(LAYOUT) flow/floorplan.tcl

# Scan flops in place of plain flops
scan: floorplan
	@$(STAMP) $(BUILD)/scan_swap.stamp --log $(BUILD)/scan_swap.log \
	  --inputs $(BUILD)/floorplan.stamp flow/kit.tcl flow/scan_swap.tcl --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/scan.odb -- $(LAYOUT) flow/scan_swap.tcl

# Global placement, scan stitch by location, detailed placement
place: scan
	@$(STAMP) $(BUILD)/global_place.stamp --log $(BUILD)/global_place.log \
	  --inputs $(BUILD)/scan_swap.stamp flow/kit.tcl flow/global_place.tcl constraints/func.sdc --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/global.odb -- $(LAYOUT) flow/global_place.tcl
	@$(STAMP) $(BUILD)/scan_stitch.stamp --log $(BUILD)/scan_stitch.log \
	  --inputs $(BUILD)/global_place.stamp flow/kit.tcl flow/scan_stitch.tcl --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/stitched.odb -- $(LAYOUT) flow/scan_stitch.tcl
	@$(STAMP) $(BUILD)/detail_place.stamp --log $(BUILD)/detail_place.log \
	  --inputs $(BUILD)/scan_stitch.stamp flow/kit.tcl flow/detail_place.tcl constraints/func.sdc --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/placed.v \
	  -- $(LAYOUT) flow/detail_place.tcl

# Setup and hold at the slow corner on the placed design
timing: place
	@$(STAMP) $(BUILD)/timing.stamp --log $(BUILD)/timing.log \
	  --inputs $(BUILD)/detail_place.stamp flow/kit.tcl flow/timing.tcl constraints/func.sdc \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/timing.txt -- $(LAYOUT) flow/timing.tcl
	@sed -n '/^summary/,$$p' $(BUILD)/timing.txt

# Floorplan and scan targets on the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

# Each planted fault must fail the floorplan check
check-floorplan-faults: place
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk --faults $(BUILD)/faults

# Placed netlist against the RTL
equiv: place
	@$(STAMP) $(BUILD)/equiv.stamp --log $(BUILD)/equiv.log \
	  --inputs $(BUILD)/detail_place.stamp tools/tools.mk $(EQUIVALENCE) $(RTL) --values "$(EQUIV_VERSION)" \
	  --outputs $(BUILD)/equiv/pass -- $(EQUIVALENCE) $(BUILD_DIR) $(TOP) $(RTL)

# Constraints and taps before routing
early: place
	signoff run -j $(THREADS) signoff/duc.toml --early $(BUILD)/placed.def --out build/signoff-early

# Flow checks of a landing
ci-flow: place equiv early check-floorplan check-floorplan-faults

# Every check of a landing
ci:
	bash tests/run_ci.sh

# Later stages
cts route final signoff views:
	@echo "$@: not written yet"; exit 1

clean-flow:
	rm -rf $(BUILD)
