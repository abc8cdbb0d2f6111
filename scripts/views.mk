# Hand-off views

VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_OUT ?= build/views
VIEWS_PARASITICS ?= extracted
VIEWS_CLOCK_TREE ?= 1
VIEWS_THREADS ?= 1
VIEWS_ARC_TOLERANCE_PS ?= 2
VIEWS_ARC_TOLERANCE_PCT ?= 1
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RCX_RULES_SS ?= $(VIEWS_RCX_RULES)
VIEWS_RCX_RULES_TT ?= $(VIEWS_RCX_RULES)
VIEWS_RCX_RULES_FF ?= $(VIEWS_RCX_RULES)

VIEWS_MODES := func400 func100 shift
VIEWS_CORNERS := SS TT FF
VIEWS_SCRIPTS := scripts/views
VIEWS_COMMON := $(VIEWS_SCRIPTS)/common.tcl

VIEWS_GDS_FILE := $(VIEWS_OUT)/gds/tigress_pb.gds
VIEWS_LEF := $(VIEWS_OUT)/lef/tigress_pb.lef
VIEWS_NETLIST := $(VIEWS_OUT)/verilog/tigress_pb.v
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/tigress_pb_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/sdc/tigress_pb_$(mode).sdc)
VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lib/tigress_pb_$(mode)_$(corner).lib))

# Run one OpenROAD session: log name, script, settings
# Each session logs to its own file and prints its progress lines when done.
views_session = @mkdir -p $(@D) $(VIEWS_OUT)/logs && echo "views: $(1) started" && \
  if env VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
    VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(3) \
    openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(VIEWS_SCRIPTS)/$(2) \
    > $(VIEWS_OUT)/logs/$(1).log 2>&1; then grep '^views:' $(VIEWS_OUT)/logs/$(1).log; \
  else grep '^views:\|ERROR\|^Error' $(VIEWS_OUT)/logs/$(1).log; \
    echo "views: $(1) FAILED, see $(VIEWS_OUT)/logs/$(1).log"; rm -f $@; exit 1; fi

# Map the corner names to the platform's
views_platform_corner = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))

.PHONY: views views-gds views-lef views-netlist views-spef views-sdc views-liberty views-copy

views: views-gds views-lef views-netlist views-spef views-sdc views-liberty
	@echo "views: all views are in $(VIEWS_OUT)"

views-gds: $(VIEWS_GDS_FILE)
views-lef: $(VIEWS_LEF)
views-netlist: $(VIEWS_NETLIST)
views-spef: $(VIEWS_SPEFS)
views-sdc: $(VIEWS_SDCS)
views-liberty: $(VIEWS_LIBERTY)

# Copy the GDS
$(VIEWS_GDS_FILE): $(VIEWS_DB)
	@mkdir -p $(@D)
	@if [ ! -f $(VIEWS_GDS) ]; then echo "views: FAILED: no GDS at $(VIEWS_GDS)"; exit 1; fi
	cp $(VIEWS_GDS) $@

# Write the abstract
$(VIEWS_LEF): $(VIEWS_DB) $(VIEWS_SCRIPTS)/abstract.tcl $(VIEWS_COMMON)
	$(call views_session,lef,abstract.tcl)

# Write the netlist
$(VIEWS_NETLIST): $(VIEWS_DB) $(VIEWS_SCRIPTS)/netlist.tcl $(VIEWS_COMMON)
	$(call views_session,netlist,netlist.tcl)

# List each corner's Liberty files as the flow reads them
$(VIEWS_OUT)/work/liberty_%.txt: flow/config.mk
	@mkdir -p $(@D)
	@$(FLOW_ORFS) print-$(call views_platform_corner,$*)_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  | sed 's/^[A-Z_]*: *//' | tr ' ' '\n' | grep . > $@.partial
	@echo "views: $$(wc -l < $@.partial) Liberty files at $*"
	@mv $@.partial $@

# Extract each corner
$(VIEWS_OUT)/spef/tigress_pb_%.spef: $(VIEWS_DB) $(VIEWS_OUT)/work/liberty_%.txt $(VIEWS_SCRIPTS)/parasitics.tcl $(VIEWS_COMMON)
	$(call views_session,spef_$*,parasitics.tcl,VIEWS_CORNER=$* VIEWS_RCX_RULES=$(VIEWS_RCX_RULES_$*) \
	  VIEWS_LIBERTY=$(VIEWS_OUT)/work/liberty_$*.txt VIEWS_LAYER_RC=flow/scripts/layer_rc.tcl)

# Write each mode's constraints for integration
$(VIEWS_OUT)/sdc/tigress_pb_%.sdc: constraints/%.sdc $(VIEWS_DB) $(VIEWS_SPEFS) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/work/liberty_$(corner).txt) $(VIEWS_SCRIPTS)/constraints.tcl $(VIEWS_COMMON)
	$(call views_session,sdc_$*,constraints.tcl,VIEWS_MODE=$* VIEWS_SDC=$< \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner)=$(VIEWS_OUT)/work/liberty_$(corner).txt \
	  VIEWS_SPEF_$(corner)=$(VIEWS_OUT)/spef/tigress_pb_$(corner).spef))

# Copy each mode's constraints for the model
# write_timing_model counts the clock port's driving cell into every arc, so
# the copy has no set_driving_cell. It also leaves test_mode free, and in shift
# scan_en as well, because OpenSTA passes no clock edge through an ASAP7 clock
# gate whose enable is held at 1. Held, test_mode leaves the APB registers
# unclocked in function and every register in shift, and scan_en the
# registers behind the unit gates in shift. The copy's case analysis on the
# gate outputs still stops the clocks that the mode does not use.
views_model_free = test_mode
views_model_free_shift = test_mode|scan_en
$(VIEWS_OUT)/work/tigress_pb_%_model.sdc: constraints/%.sdc scripts/views.mk
	@mkdir -p $(@D)
	@{ echo "# Copy of $< without its set_driving_cell lines and with $(subst |, and ,$(or $(views_model_free_$*),$(views_model_free))) free, for write_timing_model, written by make views"; \
	  sed -E -e '/^[[:space:]]*set_driving_cell/d' \
	    -e '/^[[:space:]]*set_case_analysis [01] \[get_ports ($(or $(views_model_free_$*),$(views_model_free)))\]/d' $<; } > $@
	@if grep -q '^[[:space:]]*set_driving_cell' $@; then echo "views: FAILED: $@ still sets a driving cell"; rm -f $@; exit 1; fi
	@echo "views: $$(($$(wc -l < $<) + 1 - $$(wc -l < $@))) lines of $< left out of the model's copy"

# Write each mode's model at each corner
define views_liberty_rule
$(VIEWS_OUT)/lib/tigress_pb_$(1)_$(2).lib: $(VIEWS_DB) $(VIEWS_OUT)/work/tigress_pb_$(1)_model.sdc \
  $(VIEWS_OUT)/work/liberty_$(2).txt $(VIEWS_OUT)/spef/tigress_pb_$(2).spef $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_COMMON)
	$$(call views_session,liberty_$(1)_$(2),timing_model.tcl,VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	  VIEWS_SDC=$(VIEWS_OUT)/work/tigress_pb_$(1)_model.sdc VIEWS_LIBERTY=$(VIEWS_OUT)/work/liberty_$(2).txt \
	  VIEWS_SPEF=$(VIEWS_OUT)/spef/tigress_pb_$(2).spef \
	  VIEWS_ARC_TOLERANCE_PS=$(VIEWS_ARC_TOLERANCE_PS) VIEWS_ARC_TOLERANCE_PCT=$(VIEWS_ARC_TOLERANCE_PCT))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_rule,$(mode),$(corner)))))

# Copy the built LEF and Liberty into views/ for committing
# Views from a test build, whose headers say so, are refused.
views-copy:
	@if grep -l 'not for hand-off' $(VIEWS_LEF) $(VIEWS_LIBERTY); then \
	  echo "views: FAILED: these views come from a test build"; exit 1; fi
	mkdir -p views/lef views/lib
	cp $(VIEWS_LEF) views/lef/
	cp $(VIEWS_LIBERTY) views/lib/
