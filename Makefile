# Mallorca-DUC build

include tools/tools.mk
include flow/config.mk

DESIGN_JSON ?= design.json
TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

BUILD := build/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LYT := $(PLATFORM)/KLayout/asap7.lyt
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
STAMP := python3 scripts/stamp.py
FLOW_ENV := CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_WEST_GAP MACRO_HALO \
  KEEPOUT_SIZE TAP_DISTANCE RAIL_PITCH M5_STRAP_WIDTH M5_STRAP_PITCH TOP_STRAP_WIDTH TOP_STRAP_PITCH \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER SCAN_CORE_CHAINS PLACE_DENSITY PLACE_SEED SPARE_PITCH
LATE_ENV := $(FLOW_ENV) CTS_BUFFER_SIZES CTS_BUFFER_VT CTS_LEAF_BUFFER_SIZE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_GATE_CELL CTS_TOOL_ARGS \
  SRAM_CLOCK_BUFFER_SIZES SRAM_CLOCK_OFFSET SRAM_CLOCK_AIM SRAM_TAP_REACH SRAM_TAP_DEPTH SRAM_STAGE_ESTIMATE SRAM_WIRE_ESTIMATE \
  SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN ROUTING_ADJUSTMENT ROUTE_HOOK

# The layout closes the 1.25 GHz grade; the 1.125 GHz grade signs off the same database.
FLOW_SDC ?= constraints/func_1g25.sdc

export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(CURDIR)/$(BUILD)
export DESIGN_TOP := $(TOP)
export SDC_FILE := $(CURDIR)/$(FLOW_SDC)
export NETLIST := $(BUILD_DIR)/synth/$(TOP).v

.PHONY: all synth floorplan scan place timing check-floorplan check-floorplan-faults check-routed-faults \
  check-density equiv early ci ci-flow cts global-route route final picture signoff signoff-base recover signoff-recovered views \
  eco spare-picture sram-slack \
  commit-views clean-flow clock-picture

all: place

# Synthesis
synth:
	@mkdir -p $(BUILD)/synth
	@$(STAMP) $(BUILD)/synth.stamp --log $(BUILD)/synth.log \
	  --inputs tools/tools.mk tools/synth.tcl $(FLOW_SDC) $(RTL) --values "$(SYNTH_VERSION)" \
	  --outputs $(NETLIST) -- $(SYNTHESIZE) $(BUILD_DIR)/synth $(SDC_FILE) $(TOP) $(RTL)

# Floorplan with macros, keep-out, pins and power grid
floorplan: synth
	@$(STAMP) $(BUILD)/floorplan.stamp --log $(BUILD)/floorplan.log \
	  --inputs $(BUILD)/synth.stamp tools/tools.mk flow/kit.tcl flow/floorplan.tcl flow/pins.tcl $(FLOW_SDC) --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/floorplan.odb -- $(LAYOUT) flow/floorplan.tcl

# Scan flops in place of plain flops
scan: floorplan
	@$(STAMP) $(BUILD)/scan_swap.stamp --log $(BUILD)/scan_swap.log \
	  --inputs $(BUILD)/floorplan.stamp flow/kit.tcl flow/scan_swap.tcl --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/scan.odb -- $(LAYOUT) flow/scan_swap.tcl

# Global placement, spare cells, scan stitch by location, detailed placement
place: scan
	@$(STAMP) $(BUILD)/global_place.stamp --log $(BUILD)/global_place.log \
	  --inputs $(BUILD)/scan_swap.stamp flow/kit.tcl flow/global_place.tcl $(FLOW_SDC) --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/global.odb -- $(LAYOUT) flow/global_place.tcl
	@$(STAMP) $(BUILD)/spare_cells.stamp --log $(BUILD)/spare_cells.log \
	  --inputs $(BUILD)/global_place.stamp flow/kit.tcl flow/spare_cells.tcl --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/spares.odb -- $(LAYOUT) flow/spare_cells.tcl
	@$(STAMP) $(BUILD)/scan_stitch.stamp --log $(BUILD)/scan_stitch.log \
	  --inputs $(BUILD)/spare_cells.stamp flow/kit.tcl flow/scan_stitch.tcl --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/stitched.odb -- $(LAYOUT) flow/scan_stitch.tcl
	@$(STAMP) $(BUILD)/detail_place.stamp --log $(BUILD)/detail_place.log \
	  --inputs $(BUILD)/scan_stitch.stamp flow/kit.tcl flow/detail_place.tcl $(FLOW_SDC) --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/placed.v \
	  -- $(LAYOUT) flow/detail_place.tcl

# Setup and hold at the slow corner on the placed design
timing: place
	@$(STAMP) $(BUILD)/timing.stamp --log $(BUILD)/timing.log \
	  --inputs $(BUILD)/detail_place.stamp flow/kit.tcl flow/timing.tcl $(FLOW_SDC) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/timing.txt -- $(LAYOUT) flow/timing.tcl
	@sed -n '/^summary/,$$p' $(BUILD)/timing.txt

# Floorplan and scan targets on the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

# Density beside the keep-out, where the composite halfbands are placed
check-density: place
	python3 scripts/placement_density.py --def $(BUILD)/placed.def

# Each planted fault must fail the floorplan check
check-floorplan-faults: place
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk --faults $(BUILD)/faults

# Each planted fault, the routing ones too, must fail the check of the routed design
check-routed-faults: final
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --config flow/config.mk --routed --faults $(BUILD)/faults_routed

# Placed netlist against the RTL
equiv: place
	@$(STAMP) $(BUILD)/equiv.stamp --log $(BUILD)/equiv.log \
	  --inputs $(BUILD)/detail_place.stamp tools/tools.mk $(EQUIVALENCE) $(RTL) --values "$(EQUIV_VERSION)" \
	  --outputs $(BUILD)/equiv/pass -- $(EQUIVALENCE) $(BUILD_DIR) $(TOP) $(RTL)

# Constraints and taps before routing
early: place
	signoff run -j $(THREADS) signoff/duc_1g25.toml --early $(BUILD)/placed.def --out build/signoff-early-1g25
	signoff run -j $(THREADS) signoff/duc.toml --early $(BUILD)/placed.def --out build/signoff-early

# Flow checks of a landing
ci-flow: place equiv early check-floorplan check-floorplan-faults check-density

# Every check of a landing
ci:
	bash tests/run_ci.sh

# Clock tree, then setup and hold repair at both corners
cts: place
	@$(STAMP) $(BUILD)/cts.stamp --log $(BUILD)/cts.log \
	  --inputs $(BUILD)/detail_place.stamp flow/kit.tcl flow/cts.tcl $(FLOW_SDC) --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/cts.odb -- $(LAYOUT) flow/cts.tcl

# Global route with repair on its wires
global-route: cts
	@$(STAMP) $(BUILD)/global_route.stamp --log $(BUILD)/global_route.log \
	  --inputs $(BUILD)/cts.stamp flow/kit.tcl flow/global_route.tcl $(FLOW_SDC) --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/grt.odb -- $(LAYOUT) flow/global_route.tcl

# Detailed route
route: global-route
	@$(STAMP) $(BUILD)/detail_route.stamp --log $(BUILD)/detail_route.log \
	  --inputs $(BUILD)/global_route.stamp flow/kit.tcl flow/detail_route.tcl $(ROUTE_HOOK) $(FLOW_SDC) \
	  --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/route.odb -- $(LAYOUT) flow/detail_route.tcl

# Fill, final database, netlist and parasitics
final: route
	@$(STAMP) $(BUILD)/final.stamp --log $(BUILD)/final.log \
	  --inputs $(BUILD)/detail_route.stamp flow/kit.tcl flow/final.tcl $(FLOW_SDC) --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef \
	  -- $(LAYOUT) flow/final.tcl
	@$(STAMP) $(BUILD)/merge_gds.stamp --log $(BUILD)/merge_gds.log \
	  --inputs $(BUILD)/final.stamp flow/merge_gds.py $(KIT_LYT) --values "$(KLAYOUT_VERSION)" \
	  --outputs $(BUILD)/final.gds -- klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/final.def \
	  -rd lyt=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd out=$(BUILD)/final.gds

# Layout picture for the documents, from the recovered GDS that is handed off
picture: recover
	klayout -zz -r scripts/layout_image.py -rd gds=$(BUILD)/recovered.gds -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd width=800 -rd out=doc/layout.png

# Clock tree of clk over the floorplan, from the routed DEF
CLOCK_TABLE := build/clock_tree.csv
clock-picture: final
	DESIGN_DEF=$(BUILD)/final.def CLOCK_TREE_CSV=$(CLOCK_TABLE) openroad -exit -no_splash scripts/clock_tree_image.tcl
	python3 scripts/clock_tree_image.py $(CLOCK_TABLE) --out doc/clock_tree.png --title final.def

# Spare cells over the floorplan, from the recovered DEF
spare-picture: recover
	python3 scripts/spare_cells.py --def $(BUILD)/recovered.def --picture doc/spare_cells.png --title recovered.def

# Leakage recovery: threshold swaps on the routed database, which keep its wires, then a new GDS
recover: final
	@$(STAMP) $(BUILD)/recover.stamp --log $(BUILD)/recover.log \
	  --inputs $(BUILD)/final.stamp flow/kit.tcl flow/recover.tcl $(FLOW_SDC) --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/recovered.odb $(BUILD)/recovered.def $(BUILD)/recovered.v \
	  -- $(LAYOUT) flow/recover.tcl
	@$(STAMP) $(BUILD)/merge_gds_recovered.stamp --log $(BUILD)/merge_gds_recovered.log \
	  --inputs $(BUILD)/recover.stamp flow/merge_gds.py $(KIT_LYT) --values "$(KLAYOUT_VERSION)" \
	  --outputs $(BUILD)/recovered.gds -- klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/recovered.def \
	  -rd lyt=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd out=$(BUILD)/recovered.gds

# Hand-off views of the recovered design: GDS, abstract, a timing model for each corner, netlist and
# parasitics, written with the 1.25 GHz constraints, and the constraints of each grade. Each model is
# written from constraints without the driving cells, which would count into every arc.
VIEWS := build/views
HANDOFF := python3 scripts/handoff_views.py
GRADES := 1g25 1g125
views: recover
	@mkdir -p $(VIEWS)
	@for grade in $(GRADES); do \
	  sdc=constraints/func$$(test $$grade = 1g25 && echo _1g25).sdc; \
	  grep -v "^set_driving_cell" $$sdc > $(VIEWS)/views_$$grade.sdc; \
	done
	@for corner in slow fast; do \
	  suffix=$$(echo $$corner | sed 's/slow/ss/;s/fast/ff/'); \
	  $(STAMP) $(VIEWS)/views_$$corner.stamp --log $(VIEWS)/views_$$corner.log \
	    --inputs $(BUILD)/recover.stamp flow/kit.tcl flow/views.tcl $(VIEWS)/views_1g25.sdc \
	    --values "$(LAYOUT_VERSION)" $$corner --outputs $(VIEWS)/written_$$suffix.lib $(VIEWS)/arrival_$$suffix.txt \
	    -- env VIEW_SOURCE=recovered VIEW_PARASITICS=final.spef VIEW_CORNER=$$corner VIEW_WRITE=model \
	    VIEW_SDC=$(CURDIR)/$(VIEWS)/views_1g25.sdc VIEW_DIR=$(CURDIR)/$(VIEWS) $(LAYOUT) flow/views.tcl || exit 1; \
	done
	@for grade in $(GRADES); do \
	  $(STAMP) $(VIEWS)/views_sdc_$$grade.stamp --log $(VIEWS)/views_sdc_$$grade.log \
	    --inputs $(BUILD)/recover.stamp flow/kit.tcl flow/views.tcl $(VIEWS)/views_$$grade.sdc \
	    --values "$(LAYOUT_VERSION)" --outputs $(VIEWS)/written_$$grade.sdc \
	    -- env VIEW_SOURCE=recovered VIEW_PARASITICS=final.spef VIEW_CORNER=slow VIEW_WRITE=sdc \
	    VIEW_SDC=$(CURDIR)/$(VIEWS)/views_$$grade.sdc VIEW_DIR=$(CURDIR)/$(VIEWS) VIEW_GRADE=$$grade \
	    $(LAYOUT) flow/views.tcl || exit 1; \
	done
	$(HANDOFF) lib $(VIEWS)/written_ss.lib $(VIEWS)/duc_ss.lib --corner SS
	$(HANDOFF) lib $(VIEWS)/written_ff.lib $(VIEWS)/duc_ff.lib --corner FF
	$(HANDOFF) lef $(VIEWS)/written.lef $(VIEWS)/duc.lef --def $(BUILD)/recovered.def --keepout $(KEEPOUT_SIZE)
	$(HANDOFF) sdc $(VIEWS)/written_1g25.sdc $(VIEWS)/duc_1g25.sdc --grade "1.25 GHz" \
	  --slow-arrival $(VIEWS)/arrival_ss.txt --fast-arrival $(VIEWS)/arrival_ff.txt
	$(HANDOFF) sdc $(VIEWS)/written_1g125.sdc $(VIEWS)/duc.sdc --grade "1.125 GHz" \
	  --slow-arrival $(VIEWS)/arrival_ss.txt --fast-arrival $(VIEWS)/arrival_ff.txt
	cp $(BUILD)/recovered.gds $(VIEWS)/duc.gds
	cp $(BUILD)/recovered.v $(VIEWS)/duc.v
	cp $(BUILD)/final.spef $(VIEWS)/duc.spef
	@ls $(VIEWS)

# Setup at SS and hold at FF at each SRAM's inputs on the recovered database, in both grades
SRAM_SLACK := build/sram_slack
sram-slack: recover
	@mkdir -p $(SRAM_SLACK)
	@for grade in 1g25 1g125; do \
	  sdc=constraints/func$$(test $$grade = 1g25 && echo _1g25).sdc; \
	  for corner in slow fast; do \
	    env SRAM_CORNER=$$corner SRAM_DB=$(BUILD)/recovered.odb SRAM_SPEF=$(BUILD)/final.spef SRAM_SDC=$$sdc \
	      SRAM_REPORT=$(SRAM_SLACK)/$${grade}_$$corner.csv $(LAYOUT) scripts/sram_slack.tcl \
	      > $(SRAM_SLACK)/$${grade}_$$corner.log 2>&1 || { tail -n 5 $(SRAM_SLACK)/$${grade}_$$corner.log; exit 1; }; \
	    tail -n +2 $(SRAM_SLACK)/$${grade}_$$corner.csv | sed "s/^/$$grade,/"; \
	  done; \
	done

# Copy the released abstract, models and constraints into views/
commit-views: views
	cp $(VIEWS)/duc.lef $(VIEWS)/duc_ss.lib $(VIEWS)/duc_ff.lib $(VIEWS)/duc.sdc $(VIEWS)/duc_1g25.sdc views/

# Sign-off of the routed base and of its recovery, at 1.25 GHz and at 1.125 GHz. The two grades of a
# database run side by side, each followed by the project's own checks, which keeps the peak to two
# sign-off runs. RELEASE=1 applies the release bars.
RELEASE_FLAG := $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_THREADS := 7
SIGNOFF_RUN := signoff run -j $(SIGNOFF_THREADS) $(RELEASE_FLAG)
OWN_CHECKS := LAYOUT_COMMAND="$(LAYOUT)" bash scripts/own_checks.sh
signoff: signoff-base signoff-recovered

signoff-base: final
	@mkdir -p build/signoff-logs
	@status=0; \
	$(SIGNOFF_RUN) signoff/duc_1g25.toml > build/signoff-logs/duc_1g25.log 2>&1 & first=$$!; \
	$(SIGNOFF_RUN) signoff/duc.toml > build/signoff-logs/duc.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 build/signoff-logs/duc_1g25.log build/signoff-logs/duc.log; \
	$(OWN_CHECKS) final build/signoff-own || status=1; \
	exit $$status

signoff-recovered: views
	@mkdir -p build/signoff-logs
	@status=0; \
	$(SIGNOFF_RUN) signoff/duc_1g25_recovered.toml > build/signoff-logs/duc_1g25_recovered.log 2>&1 & first=$$!; \
	$(SIGNOFF_RUN) signoff/duc_recovered.toml > build/signoff-logs/duc_recovered.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 build/signoff-logs/duc_1g25_recovered.log build/signoff-logs/duc_recovered.log; \
	$(OWN_CHECKS) recovered build/signoff-own-recovered || status=1; \
	exit $$status

# Metal-only change on the spare cells of the recovered base. ECO_EDIT names the script that rewires
# the spares and writes eco_edit.def, eco_nets.txt and eco_spares.txt into ECO_DIR; the changed nets
# are then routed with every other net held as special wiring, and their wires spliced back.
ECO := build/eco
ECO_EDIT ?=
eco: recover
	@test -n "$(ECO_EDIT)" || { echo "eco: give the edit script, make eco ECO_EDIT=FILE"; exit 1; }
	@mkdir -p $(ECO)
	@$(STAMP) $(ECO)/eco_edit.stamp --log $(ECO)/eco_edit.log \
	  --inputs $(BUILD)/recover.stamp flow/kit.tcl $(ECO_EDIT) $(FLOW_SDC) \
	  --values "$(LAYOUT_VERSION)" --outputs $(ECO)/eco_edit.def $(ECO)/eco_nets.txt $(ECO)/eco_spares.txt \
	  -- env ECO_DIR=$(CURDIR)/$(ECO) $(LAYOUT) $(ECO_EDIT)
	@$(STAMP) $(ECO)/eco_route.stamp --log $(ECO)/eco_route.log \
	  --inputs $(ECO)/eco_edit.stamp flow/kit.tcl flow/eco_route.tcl flow/global_route.tcl --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(ECO)/eco_routed.def \
	  -- env ECO_DEF=$(CURDIR)/$(ECO)/eco_edit.def ECO_NETS=$(CURDIR)/$(ECO)/eco_nets.txt \
	  ECO_ROUTED_DEF=$(CURDIR)/$(ECO)/eco_routed.def $(LAYOUT) flow/eco_route.tcl
	@$(STAMP) $(ECO)/eco_splice.stamp --log $(ECO)/eco_splice.log \
	  --inputs $(ECO)/eco_route.stamp scripts/eco_splice.py --outputs $(ECO)/eco_spliced.def \
	  -- python3 scripts/eco_splice.py --edited $(ECO)/eco_edit.def --routed $(ECO)/eco_routed.def \
	  --nets $(ECO)/eco_nets.txt --out $(ECO)/eco_spliced.def
	@$(STAMP) $(BUILD)/eco_final.stamp --log $(BUILD)/eco_final.log \
	  --inputs $(ECO)/eco_splice.stamp flow/kit.tcl flow/eco_final.tcl $(FLOW_SDC) --values "$(LAYOUT_VERSION)" \
	  --outputs $(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.spef \
	  -- env ECO_DEF=$(CURDIR)/$(ECO)/eco_spliced.def $(LAYOUT) flow/eco_final.tcl
	@$(STAMP) $(BUILD)/merge_gds_eco.stamp --log $(BUILD)/merge_gds_eco.log \
	  --inputs $(BUILD)/eco_final.stamp flow/merge_gds.py $(KIT_LYT) --values "$(KLAYOUT_VERSION)" \
	  --outputs $(BUILD)/eco.gds -- klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/eco.def \
	  -rd lyt=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd out=$(BUILD)/eco.gds

clean-flow:
	rm -rf $(BUILD)
