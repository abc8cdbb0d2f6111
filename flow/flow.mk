# Implementation flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/tigress_pb/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/tigress_pb/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/tigress_pb/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps

# Sources and constraints
FLOW_RTL = $(if $(FLOW_VERILOG_FILES),$(FLOW_VERILOG_FILES),$(FLOW_PROJECT)/rtl/tpb_pkg.sv $(filter-out %/tpb_pkg.sv,$(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))))
FLOW_CONSTRAINTS = $(if $(FLOW_SDC),$(FLOW_SDC),$(FLOW_PROJECT)/constraints/flow.sdc)

# Cells kept from synthesis and repair
# This replaces the platform's list, which bars every *xp* cell and so the HB
# delay cells that hold repair needs at the macro inputs. DFFHQx4 and DFFLQx4
# have no scan twin. The list must go on the command line, because the platform
# sets its own with '='. Synthesis bars the HB cells as well, because ABC takes
# them as buffers, and the placement hooks do the same. Synthesis also bars SLVT,
# so that logic is mapped to LVT and RVT first; repair may take SLVT later.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) HB* *_ASAP7_75t_SL

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(strip $(FLOW_DONT_USE))' \
  FLOW_VERILOG_FILES='$(strip $(FLOW_RTL))' FLOW_SDC=$(FLOW_CONSTRAINTS)
FLOW_RUN = $(FLOW_ORFS) run

# The routed-database change's three repair switches, as one word (000: all off)
FLOW_ECO_REPAIRS := $(shell sed -n 's/^export ECO_[A-Z]*_REPAIR *= *//p' $(FLOW_DIR)/config.mk | tr -d ' \n')

# Hash each stage's inputs
# A stage reruns when the content of its inputs or of an earlier stage's inputs
# changes, never on a file date. Each hash names the stamp of its stage.
FLOW_HASH = python3 $(FLOW_DIR)/scripts/stage_hash.py --config $(FLOW_DIR)/config.mk
FLOW_SCRIPTS = $(FLOW_DIR)/scripts
SYNTH_HASH := $(shell $(FLOW_HASH) --sections "Sources and constraints;Macros;Corners;Synthesis" \
  --files $(FLOW_RTL) $(FLOW_CONSTRAINTS) $(FLOW_SCRIPTS)/layer_rc.tcl $(FLOW_SCRIPTS)/keep_reset_synchronizers.tcl --text '$(FLOW_SYNTH_DONT_USE)')
FLOORPLAN_HASH := $(shell $(FLOW_HASH) --sections "Floorplan;Routing layers" --previous $(SYNTH_HASH) \
  --files $(addprefix $(FLOW_SCRIPTS)/,outline.tcl scan_swap.tcl macro_place.tcl lanes.tcl lane_blockages.tcl pdn.tcl))
GPLACE_HASH := $(shell $(FLOW_HASH) --sections "Pins;Placement" --previous $(FLOORPLAN_HASH) \
  --files $(addprefix $(FLOW_SCRIPTS)/,pins.tcl scan_stitch.tcl place_dont_use.tcl supply_connect.tcl))
PLACE_HASH := $(shell $(FLOW_HASH) --previous $(GPLACE_HASH) --files $(FLOW_SCRIPTS)/stage_report.tcl $(FLOW_SCRIPTS)/place_repair.tcl)
GROUTE_HASH := $(shell $(FLOW_HASH) --sections "Global route" --previous $(PLACE_HASH) \
  --files $(FLOW_SCRIPTS)/groute.tcl $(FLOW_SCRIPTS)/groute_images.tcl)
CTS_HASH := $(shell $(FLOW_HASH) --sections "Clock tree" --previous $(PLACE_HASH) \
  --files $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/clock_gate_split.tcl $(FLOW_SCRIPTS)/clock_core_tree.tcl $(FLOW_SCRIPTS)/clock_finish.tcl \
  $(FLOW_SCRIPTS)/stage_report.tcl)
GRT_HASH := $(shell $(FLOW_HASH) --sections "Global route" --previous $(CTS_HASH) \
  --files $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/groute_repair.tcl)
ROUTE_HASH := $(shell $(FLOW_HASH) --sections "Detailed route" --previous $(GRT_HASH))
ECO_HASH := $(shell $(FLOW_HASH) --sections "Routed-database change" --previous $(ROUTE_HASH) \
  --files $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_timing.tcl $(FLOW_SCRIPTS)/eco_report.tcl)
ECO_ROUTE_HASH := $(shell $(FLOW_HASH) --previous $(ECO_HASH) --files $(FLOW_SCRIPTS)/eco_route.tcl \
  $(FLOW_SCRIPTS)/eco_timing.tcl $(FLOW_SCRIPTS)/eco_report.tcl)
FINISH_HASH := $(shell $(FLOW_HASH) --sections "Finish" --previous $(ECO_ROUTE_HASH) \
  --files $(FLOW_SCRIPTS)/stage_report.tcl $(FLOW_SCRIPTS)/supply_final.tcl $(FLOW_PROJECT)/scripts/layout_picture.tcl)

.PHONY: synth floorplan gplace place groute groute-tree cts grt route eco eco-route finish ci-flow flow-clean

synth: $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
gplace: $(FLOW_STAMPS)/gplace.$(GPLACE_HASH)
place: $(FLOW_STAMPS)/place.$(PLACE_HASH)
groute: $(FLOW_STAMPS)/groute.$(GROUTE_HASH)
cts: $(FLOW_STAMPS)/cts.$(CTS_HASH)
grt: $(FLOW_STAMPS)/grt.$(GRT_HASH)
route: $(FLOW_STAMPS)/route.$(ROUTE_HASH)
eco: $(FLOW_STAMPS)/eco.$(ECO_HASH)
eco-route: $(FLOW_STAMPS)/eco_route.$(ECO_ROUTE_HASH)
finish: $(FLOW_STAMPS)/finish.$(FINISH_HASH)

# Synthesize
$(FLOW_STAMPS)/synth.$(SYNTH_HASH):
	@echo "flow: synthesis, inputs $(SYNTH_HASH)"
	@mkdir -p $(FLOW_STAMPS) && rm -f $(FLOW_STAMPS)/synth.*
	$(FLOW_ORFS) DONT_USE_CELLS='$(strip $(FLOW_SYNTH_DONT_USE))' do-yosys-canonicalize do-yosys do-1_synth
	$(FLOW_RUN) RUN_LOG_NAME_STEM=1_3_synth_report RUN_SCRIPT=$(FLOW_SCRIPTS)/synth_report.tcl
	@touch $@

# Floorplan, macros, taps and grid
$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
	@echo "flow: floorplan, inputs $(FLOORPLAN_HASH)"
	@rm -f $(FLOW_STAMPS)/floorplan.*
	$(FLOW_ORFS) do-floorplan
	@touch $@

# Place globally
$(FLOW_STAMPS)/gplace.$(GPLACE_HASH): | $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
	@echo "flow: global placement, inputs $(GPLACE_HASH)"
	@rm -f $(FLOW_STAMPS)/gplace.*
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

# Repair and legalize, then report timing
$(FLOW_STAMPS)/place.$(PLACE_HASH): | $(FLOW_STAMPS)/gplace.$(GPLACE_HASH)
	@echo "flow: placement, inputs $(PLACE_HASH)"
	@rm -f $(FLOW_STAMPS)/place.*
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(FLOW_RUN) RUN_LOG_NAME_STEM=3_6_place_report RUN_SCRIPT=$(FLOW_SCRIPTS)/stage_report.tcl \
	  REPORT_STAGE=place REPORT_DB=3_place.odb REPORT_SDC=3_place.sdc REPORT_PARASITICS=placement
	@touch $@

# Route globally and draw the layout
# The GUI draws off screen, so no display is needed.
$(FLOW_STAMPS)/groute.$(GROUTE_HASH): | $(FLOW_STAMPS)/place.$(PLACE_HASH)
	@echo "flow: global route, inputs $(GROUTE_HASH)"
	@rm -f $(FLOW_STAMPS)/groute.*
	rm -f $(FLOW_BUILD)/tigress_pb_placed.png $(FLOW_BUILD)/tigress_pb_congestion.png
	QT_QPA_PLATFORM=offscreen $(FLOW_RUN) RUN_LOG_NAME_STEM=5_1_groute RUN_SCRIPT=$(FLOW_SCRIPTS)/groute.tcl
	@touch $@

# Route the design with its clock tree globally and draw its congestion map
# This draws the map that the route stage's own global route leaves no picture
# of. It always runs, and changes no stage's database.
groute-tree: | $(FLOW_STAMPS)/cts.$(CTS_HASH)
	rm -f $(FLOW_BUILD)/tigress_pb_groute_tree_placed.png $(FLOW_BUILD)/tigress_pb_groute_tree_congestion.png
	QT_QPA_PLATFORM=offscreen $(FLOW_RUN) RUN_LOG_NAME_STEM=5_1_groute_tree RUN_SCRIPT=$(FLOW_SCRIPTS)/groute.tcl \
	  GROUTE_FROM=4_cts GROUTE_NAME=groute_tree

# Build the clock tree and repair after it
$(FLOW_STAMPS)/cts.$(CTS_HASH): | $(FLOW_STAMPS)/place.$(PLACE_HASH)
	@echo "flow: clock tree, inputs $(CTS_HASH)"
	@rm -f $(FLOW_STAMPS)/cts.* $(FLOW_STAMPS)/grt.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/finish.*
	$(FLOW_ORFS) do-4_1_cts do-4_cts
	$(FLOW_RUN) RUN_LOG_NAME_STEM=4_2_cts_report RUN_SCRIPT=$(FLOW_SCRIPTS)/stage_report.tcl \
	  REPORT_STAGE=cts REPORT_DB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_PARASITICS=placement
	@touch $@

# Route globally and repair on the route's parasitics
# A stage of its own, so that a detailed route that is stopped starts again
# from the global route's database.
$(FLOW_STAMPS)/grt.$(GRT_HASH): | $(FLOW_STAMPS)/cts.$(CTS_HASH)
	@echo "flow: global route, inputs $(GRT_HASH)"
	@rm -f $(FLOW_STAMPS)/grt.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/eco_route.* $(FLOW_STAMPS)/finish.*
	$(FLOW_ORFS) do-5_1_grt
	@touch $@

# Route in detail, and fill
$(FLOW_STAMPS)/route.$(ROUTE_HASH): | $(FLOW_STAMPS)/grt.$(GRT_HASH)
	@echo "flow: detailed route, inputs $(ROUTE_HASH)"
	@rm -f $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/eco_route.* $(FLOW_STAMPS)/finish.*
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_base.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_base.sdc
	@touch $@

# Repair what the route left, on its database, and route the change globally
$(FLOW_STAMPS)/eco.$(ECO_HASH): | $(FLOW_STAMPS)/route.$(ROUTE_HASH)
	@echo "flow: routed-database change, inputs $(ECO_HASH)"
	@rm -f $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/eco_route.* $(FLOW_STAMPS)/finish.*
	$(FLOW_RUN) RUN_LOG_NAME_STEM=5_4_eco_before RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_report.tcl \
	  ECO_REPORT_DB=5_route_base.odb ECO_REPORT_SDC=5_route_base.sdc ECO_REPORT_SPEF=5_eco_before.spef ECO_REPORT_LABEL=before
	$(FLOW_RUN) RUN_LOG_NAME_STEM=5_4_eco RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl
	@touch $@

# Route the change in detail
$(FLOW_STAMPS)/eco_route.$(ECO_ROUTE_HASH): | $(FLOW_STAMPS)/eco.$(ECO_HASH)
	@echo "flow: routed-database change, detailed route, inputs $(ECO_ROUTE_HASH)"
	@rm -f $(FLOW_STAMPS)/eco_route.* $(FLOW_STAMPS)/finish.*
	$(FLOW_RUN) RUN_LOG_NAME_STEM=5_5_eco_route RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl
	if [ "$(FLOW_ECO_REPAIRS)" != 000 ]; then \
	  $(FLOW_RUN) RUN_LOG_NAME_STEM=5_5_eco_after RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_report.tcl \
	    ECO_REPORT_DB=5_route.odb ECO_REPORT_SDC=5_route.sdc ECO_REPORT_SPEF=5_eco_after.spef ECO_REPORT_LABEL=after; \
	fi
	@touch $@

# Write the final database, netlist and GDS
$(FLOW_STAMPS)/finish.$(FINISH_HASH): | $(FLOW_STAMPS)/eco_route.$(ECO_ROUTE_HASH)
	@echo "flow: final database and GDS, inputs $(FINISH_HASH)"
	@rm -f $(FLOW_STAMPS)/finish.*
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_ORFS) do-gds
	$(FLOW_RUN) RUN_LOG_NAME_STEM=6_3_final_report RUN_SCRIPT=$(FLOW_SCRIPTS)/stage_report.tcl \
	  REPORT_STAGE=final REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_PARASITICS=spef
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb LAYOUT_PNG=$(FLOW_BUILD)/tigress_pb_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash $(FLOW_PROJECT)/scripts/layout_picture.tcl
	@touch $@

# Check the placed design
# This always runs, so a CI run reports on the database it has. The bad
# settings case must fail, which shows that the floorplan check can fail.
ci-flow: gplace
	@echo "flow: checking the globally placed design"
	$(FLOW_RUN) RUN_LOG_NAME_STEM=3_7_ci_checks RUN_SCRIPT=$(FLOW_SCRIPTS)/ci_checks.tcl
	FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit \
	  $(FLOW_PROJECT)/scripts/check_floorplan.tcl
	@echo "flow: checking that the bad settings case fails"
	@if FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_SETTINGS=$(FLOW_PROJECT)/tests/cases/floorplan_bad_settings.mk \
	  openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/check_floorplan.tcl; then \
	  echo "flow: the bad settings case passed the floorplan check"; exit 1; \
	else echo "flow: the bad settings case failed the floorplan check, as it must"; fi

flow-clean:
	rm -rf $(FLOW_BUILD)
