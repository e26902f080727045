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
LATE_ENV := $(FLOW_ENV) CTS_BUFFER_SIZES CTS_BUFFER_VT CTS_LEAF_BUFFER_SIZE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TOOL_ARGS \
  SRAM_CLOCK_BUFFER_SIZES SRAM_CLOCK_OFFSET SRAM_TAP_REACH SRAM_TAP_DEPTH SRAM_STAGE_ESTIMATE SRAM_WIRE_ESTIMATE \
  SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN ROUTING_ADJUSTMENT ROUTE_HOOK

export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(CURDIR)/$(BUILD)
export DESIGN_TOP := $(TOP)
export SDC_FILE := $(CURDIR)/constraints/func.sdc
export NETLIST := $(BUILD_DIR)/synth/$(TOP).v

.PHONY: all synth floorplan scan place timing check-floorplan check-floorplan-faults check-routed-faults \
  equiv early ci ci-flow cts global-route route final picture signoff signoff-base recover signoff-recovered views \
  eco-source eco-synth eco signoff-eco spare-picture \
  commit-views clean-flow clock-picture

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

# Global placement, spare cells, scan stitch by location, detailed placement
place: scan
	@$(STAMP) $(BUILD)/global_place.stamp --log $(BUILD)/global_place.log \
	  --inputs $(BUILD)/scan_swap.stamp flow/kit.tcl flow/global_place.tcl constraints/func.sdc --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/global.odb -- $(LAYOUT) flow/global_place.tcl
	@$(STAMP) $(BUILD)/spare_cells.stamp --log $(BUILD)/spare_cells.log \
	  --inputs $(BUILD)/global_place.stamp flow/kit.tcl flow/spare_cells.tcl --env $(FLOW_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/spares.odb -- $(LAYOUT) flow/spare_cells.tcl
	@$(STAMP) $(BUILD)/scan_stitch.stamp --log $(BUILD)/scan_stitch.log \
	  --inputs $(BUILD)/spare_cells.stamp flow/kit.tcl flow/scan_stitch.tcl --env $(FLOW_ENV) \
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
	signoff run -j $(THREADS) signoff/duc.toml --early $(BUILD)/placed.def --out build/signoff-early

# Flow checks of a landing
ci-flow: place equiv early check-floorplan check-floorplan-faults

# Every check of a landing
ci:
	bash tests/run_ci.sh

# Clock tree, then setup and hold repair at both corners
cts: place
	@$(STAMP) $(BUILD)/cts.stamp --log $(BUILD)/cts.log \
	  --inputs $(BUILD)/detail_place.stamp flow/kit.tcl flow/cts.tcl constraints/func.sdc --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/cts.odb -- $(LAYOUT) flow/cts.tcl

# Global route with repair on its wires
global-route: cts
	@$(STAMP) $(BUILD)/global_route.stamp --log $(BUILD)/global_route.log \
	  --inputs $(BUILD)/cts.stamp flow/kit.tcl flow/global_route.tcl constraints/func.sdc --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/grt.odb -- $(LAYOUT) flow/global_route.tcl

# Detailed route
route: global-route
	@$(STAMP) $(BUILD)/detail_route.stamp --log $(BUILD)/detail_route.log \
	  --inputs $(BUILD)/global_route.stamp flow/kit.tcl flow/detail_route.tcl $(ROUTE_HOOK) constraints/func.sdc \
	  --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/route.odb -- $(LAYOUT) flow/detail_route.tcl

# Fill, final database, netlist and parasitics
final: route
	@$(STAMP) $(BUILD)/final.stamp --log $(BUILD)/final.log \
	  --inputs $(BUILD)/detail_route.stamp flow/kit.tcl flow/final.tcl constraints/func.sdc --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef \
	  -- $(LAYOUT) flow/final.tcl
	@$(STAMP) $(BUILD)/merge_gds.stamp --log $(BUILD)/merge_gds.log \
	  --inputs $(BUILD)/final.stamp flow/merge_gds.py $(KIT_LYT) --values "$(KLAYOUT_VERSION)" \
	  --outputs $(BUILD)/final.gds -- klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/final.def \
	  -rd lyt=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd out=$(BUILD)/final.gds

# Layout picture for the documents, from the ECO'd GDS that is handed off
picture: eco
	klayout -zz -r scripts/layout_image.py -rd gds=$(BUILD)/eco.gds -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd width=800 -rd out=doc/layout.png

# Clock tree of clk over the floorplan, from the routed DEF
CLOCK_TABLE := build/clock_tree.csv
clock-picture: final
	DESIGN_DEF=$(BUILD)/final.def CLOCK_TREE_CSV=$(CLOCK_TABLE) openroad -exit -no_splash scripts/clock_tree_image.tcl
	python3 scripts/clock_tree_image.py $(CLOCK_TABLE) --out doc/clock_tree.png --title final.def

# Sign-off of the routed base design and of its leakage recovery; RELEASE=1 applies the release bars
RELEASE_FLAG := $(if $(filter 1,$(RELEASE)),--release)
signoff: signoff-base signoff-recovered signoff-eco

# Sign-off of the routed design, then the project's own checks on it
signoff-base: final
	@mkdir -p build/signoff-own
	signoff run -j $(THREADS) $(RELEASE_FLAG) signoff/duc.toml; status=$$?; \
	python3 scripts/check_floorplan.py --def $(BUILD)/final.def --config flow/config.mk --routed \
	  > build/signoff-own/floorplan.log 2>&1 || status=1; \
	grep "FAIL\|passed" build/signoff-own/floorplan.log; \
	for corner in SS FF; do \
	  CORNER=$$corner DESIGN_NETLIST=$(BUILD)/final.v DESIGN_SPEF=$(BUILD)/final.spef $(LAYOUT) scripts/clock_tree.tcl \
	    > build/signoff-own/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep "^clock_tree:" build/signoff-own/clock_tree_$$corner.log; \
	done; \
	DESIGN_NETLIST=$(BUILD)/final.v DESIGN_SPEF=$(BUILD)/final.spef $(LAYOUT) scripts/power_groups.tcl \
	  > build/signoff-own/power_groups.log 2>&1 || status=1; \
	grep "^power_groups:" build/signoff-own/power_groups.log; \
	python3 scripts/ndr_spacing.py --def $(BUILD)/final.def > build/signoff-own/ndr_spacing.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own/ndr_spacing.log; \
	python3 scripts/hold_buffers.py $(BUILD)/final.v > build/signoff-own/hold_buffers.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own/hold_buffers.log; \
	python3 scripts/spare_cells.py --def $(BUILD)/final.def > build/signoff-own/spare_cells.log 2>&1 || status=1; \
	tail -n 2 build/signoff-own/spare_cells.log; \
	for corner in TT SS; do \
	  CORNER=$$corner DESIGN_NETLIST=$(BUILD)/final.v $(LAYOUT) scripts/vt_leakage.tcl \
	    > build/signoff-own/vt_leakage_$$corner.log 2>&1 || status=1; \
	  grep "^vt_leakage:" build/signoff-own/vt_leakage_$$corner.log; \
	done; \
	tools/scan_check.sh $(BUILD)/final.v $(BUILD)/final.def > build/signoff-own/scan.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own/scan.log; \
	tools/reset_check.sh > build/signoff-own/reset.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own/reset.log; \
	exit $$status

# Leakage recovery: threshold swaps on the routed database, which keep its wires, then a new GDS
recover: final
	@$(STAMP) $(BUILD)/recover.stamp --log $(BUILD)/recover.log \
	  --inputs $(BUILD)/final.stamp flow/kit.tcl flow/recover.tcl constraints/func.sdc --env $(LATE_ENV) \
	  --values "$(LAYOUT_VERSION)" --outputs $(BUILD)/recovered.odb $(BUILD)/recovered.def $(BUILD)/recovered.v \
	  -- $(LAYOUT) flow/recover.tcl
	@$(STAMP) $(BUILD)/merge_gds_recovered.stamp --log $(BUILD)/merge_gds_recovered.log \
	  --inputs $(BUILD)/recover.stamp flow/merge_gds.py $(KIT_LYT) --values "$(KLAYOUT_VERSION)" \
	  --outputs $(BUILD)/recovered.gds -- klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/recovered.def \
	  -rd lyt=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd out=$(BUILD)/recovered.gds

# Sign-off of the recovered design, then the project's own checks on it. The clock tree check reads
# the final parasitics, since the recovery changes no wire.
signoff-recovered: recover
	@mkdir -p build/signoff-own-recovered
	signoff run -j $(THREADS) $(RELEASE_FLAG) signoff/duc_recovered.toml; status=$$?; \
	python3 scripts/check_floorplan.py --def $(BUILD)/recovered.def --config flow/config.mk --routed \
	  > build/signoff-own-recovered/floorplan.log 2>&1 || status=1; \
	grep "FAIL\|passed" build/signoff-own-recovered/floorplan.log; \
	for corner in SS FF; do \
	  CORNER=$$corner DESIGN_NETLIST=$(BUILD)/recovered.v DESIGN_SPEF=$(BUILD)/final.spef $(LAYOUT) scripts/clock_tree.tcl \
	    > build/signoff-own-recovered/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep "^clock_tree:" build/signoff-own-recovered/clock_tree_$$corner.log; \
	done; \
	DESIGN_NETLIST=$(BUILD)/recovered.v DESIGN_SPEF=$(BUILD)/final.spef $(LAYOUT) scripts/power_groups.tcl \
	  > build/signoff-own-recovered/power_groups.log 2>&1 || status=1; \
	grep "^power_groups:" build/signoff-own-recovered/power_groups.log; \
	for corner in TT SS; do \
	  for stage in final recovered; do \
	    CORNER=$$corner DESIGN_NETLIST=$(BUILD)/$$stage.v $(LAYOUT) scripts/vt_leakage.tcl \
	      > build/signoff-own-recovered/vt_leakage_$${stage}_$$corner.log 2>&1 || status=1; \
	    grep "^vt_leakage:" build/signoff-own-recovered/vt_leakage_$${stage}_$$corner.log; \
	  done; \
	done; \
	python3 scripts/spare_cells.py --def $(BUILD)/recovered.def > build/signoff-own-recovered/spare_cells.log 2>&1 || status=1; \
	tail -n 2 build/signoff-own-recovered/spare_cells.log; \
	tools/scan_check.sh $(BUILD)/recovered.v $(BUILD)/recovered.def > build/signoff-own-recovered/scan.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own-recovered/scan.log; \
	exit $$status

# Functional ECO. The patch in eco/ is applied to a copy of the sources, whose synthesis is the reference.
ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := eco/dac_format.patch
ECO_RTL = $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO)/design.json'))['files']))")
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests design.json $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SOURCE) --out $(ECO)/design.json

eco-synth: eco-source
	@mkdir -p $(ECO)/synth
	@$(STAMP) $(ECO)/synth.stamp --log $(ECO)/synth.log \
	  --inputs tools/tools.mk tools/synth.tcl constraints/func.sdc $(ECO_PATCH) $(ECO_RTL) --values "$(SYNTH_VERSION)" \
	  --outputs $(ECO)/synth/$(TOP).v -- $(SYNTHESIZE) $(CURDIR)/$(ECO)/synth $(SDC_FILE) $(TOP) $(ECO_RTL)

# Metal-only change on the recovered base: rewire spare cells, route the changed nets with every other net
# held, splice their wires back, then write the database, netlist, parasitics and GDS
eco: recover eco-synth
	@$(STAMP) $(ECO)/eco_edit.stamp --log $(ECO)/eco_edit.log \
	  --inputs $(BUILD)/recover.stamp flow/kit.tcl flow/eco.tcl constraints/func.sdc $(ECO)/synth/$(TOP).v \
	  --values "$(LAYOUT_VERSION)" --outputs $(ECO)/eco_edit.def $(ECO)/eco_nets.txt $(ECO)/eco_spares.txt \
	  -- env ECO_DIR=$(CURDIR)/$(ECO) ECO_REFERENCE=$(CURDIR)/$(ECO)/synth/$(TOP).v $(LAYOUT) flow/eco.tcl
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
	  --inputs $(ECO)/eco_splice.stamp flow/kit.tcl flow/eco_final.tcl constraints/func.sdc --values "$(LAYOUT_VERSION)" \
	  --outputs $(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.spef \
	  -- env ECO_DEF=$(CURDIR)/$(ECO)/eco_spliced.def $(LAYOUT) flow/eco_final.tcl
	@$(STAMP) $(BUILD)/merge_gds_eco.stamp --log $(BUILD)/merge_gds_eco.log \
	  --inputs $(BUILD)/eco_final.stamp flow/merge_gds.py $(KIT_LYT) --values "$(KLAYOUT_VERSION)" \
	  --outputs $(BUILD)/eco.gds -- klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/eco.def \
	  -rd lyt=$(KIT_LYT) -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd out=$(BUILD)/eco.gds

# Sign-off of the ECO'd design, then the project's own checks on it
signoff-eco: views
	@mkdir -p build/signoff-own-eco
	signoff run -j $(THREADS) $(RELEASE_FLAG) signoff/duc_eco.toml; status=$$?; \
	LAYOUT_COMMAND="$(LAYOUT)" python3 scripts/check_views.py --source eco --table build/signoff-own-eco/views.csv \
	  > build/signoff-own-eco/views.log 2>&1 || status=1; \
	grep "FAIL\|check_views: PASS" build/signoff-own-eco/views.log; \
	LAYOUT_COMMAND="$(LAYOUT)" python3 scripts/check_views.py --source eco --self-test \
	  > build/signoff-own-eco/views_faults.log 2>&1 || status=1; \
	grep "self-test" build/signoff-own-eco/views_faults.log; \
	python3 scripts/check_floorplan.py --def $(BUILD)/eco.def --config flow/config.mk --routed \
	  > build/signoff-own-eco/floorplan.log 2>&1 || status=1; \
	grep "FAIL\|passed" build/signoff-own-eco/floorplan.log; \
	python3 scripts/spare_cells.py --def $(BUILD)/eco.def --eco --renamed $(ECO)/eco_spares.txt \
	  > build/signoff-own-eco/spare_cells.log 2>&1 || status=1; \
	tail -n 2 build/signoff-own-eco/spare_cells.log; \
	for corner in SS FF; do \
	  CORNER=$$corner DESIGN_NETLIST=$(BUILD)/eco.v DESIGN_SPEF=$(BUILD)/eco.spef ECO_SPARES=$(ECO)/eco_spares.txt \
	    $(LAYOUT) scripts/eco_paths.tcl \
	    > build/signoff-own-eco/eco_paths_$$corner.log 2>&1 || status=1; \
	  grep "rewired spare cells\|eco_paths: FAIL" build/signoff-own-eco/eco_paths_$$corner.log; \
	done; \
	for corner in SS FF; do \
	  CORNER=$$corner DESIGN_NETLIST=$(BUILD)/eco.v DESIGN_SPEF=$(BUILD)/eco.spef $(LAYOUT) scripts/clock_tree.tcl \
	    > build/signoff-own-eco/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep "^clock_tree:" build/signoff-own-eco/clock_tree_$$corner.log; \
	done; \
	DESIGN_NETLIST=$(BUILD)/eco.v DESIGN_SPEF=$(BUILD)/eco.spef $(LAYOUT) scripts/power_groups.tcl \
	  > build/signoff-own-eco/power_groups.log 2>&1 || status=1; \
	grep "^power_groups:" build/signoff-own-eco/power_groups.log; \
	for corner in TT SS; do \
	  CORNER=$$corner DESIGN_NETLIST=$(BUILD)/eco.v $(LAYOUT) scripts/vt_leakage.tcl \
	    > build/signoff-own-eco/vt_leakage_$$corner.log 2>&1 || status=1; \
	  grep "^vt_leakage:" build/signoff-own-eco/vt_leakage_$$corner.log; \
	done; \
	python3 scripts/ndr_spacing.py --def $(BUILD)/eco.def > build/signoff-own-eco/ndr_spacing.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own-eco/ndr_spacing.log; \
	python3 scripts/hold_buffers.py $(BUILD)/eco.v > build/signoff-own-eco/hold_buffers.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own-eco/hold_buffers.log; \
	tools/scan_check.sh $(BUILD)/eco.v $(BUILD)/eco.def > build/signoff-own-eco/scan.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own-eco/scan.log; \
	DESIGN_JSON=$(ECO)/design.json tools/reset_check.sh > build/signoff-own-eco/reset.log 2>&1 || status=1; \
	tail -n 1 build/signoff-own-eco/reset.log; \
	exit $$status

# Spare cells over the floorplan, with those that the ECO used, from the ECO'd DEF
spare-picture: eco
	python3 scripts/spare_cells.py --def $(BUILD)/eco.def --eco --renamed $(ECO)/eco_spares.txt \
	  --picture doc/spare_cells.png --title eco.def

# Hand-off views of the ECO'd design: GDS, abstract, a timing model for each corner, netlist, parasitics
# and constraints. Each model is written from constraints without the driving cells, which would count
# into every arc.
VIEWS := build/views
HANDOFF := python3 scripts/handoff_views.py
views: eco
	@mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEWS)/duc_views.sdc
	@for corner in slow fast; do \
	  suffix=$$(echo $$corner | sed 's/slow/ss/;s/fast/ff/'); \
	  $(STAMP) $(VIEWS)/views_$$corner.stamp --log $(VIEWS)/views_$$corner.log \
	    --inputs $(BUILD)/eco_final.stamp flow/kit.tcl flow/views.tcl $(VIEWS)/duc_views.sdc \
	    --values "$(LAYOUT_VERSION)" $$corner --outputs $(VIEWS)/written_$$suffix.lib $(VIEWS)/arrival_$$suffix.txt \
	    -- env VIEW_SOURCE=eco VIEW_PARASITICS=eco.spef VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/$(VIEWS) $(LAYOUT) flow/views.tcl || exit 1; \
	done
	$(HANDOFF) lib $(VIEWS)/written_ss.lib $(VIEWS)/duc_ss.lib --corner SS
	$(HANDOFF) lib $(VIEWS)/written_ff.lib $(VIEWS)/duc_ff.lib --corner FF
	$(HANDOFF) lef $(VIEWS)/written.lef $(VIEWS)/duc.lef --def $(BUILD)/eco.def --keepout $(KEEPOUT_SIZE)
	$(HANDOFF) sdc $(VIEWS)/written.sdc $(VIEWS)/duc.sdc \
	  --slow-arrival $(VIEWS)/arrival_ss.txt --fast-arrival $(VIEWS)/arrival_ff.txt
	cp $(BUILD)/eco.gds $(VIEWS)/duc.gds
	cp $(BUILD)/eco.v $(VIEWS)/duc.v
	cp $(BUILD)/eco.spef $(VIEWS)/duc.spef
	@ls $(VIEWS)

# Copy the released abstract, models and constraints into views/
commit-views: views
	cp $(VIEWS)/duc.lef $(VIEWS)/duc_ss.lib $(VIEWS)/duc_ff.lib $(VIEWS)/duc.sdc views/

clean-flow:
	rm -rf $(BUILD)
