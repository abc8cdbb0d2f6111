# Tigress-PB build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/tigress_pb.toml
PLACED_DB := build/flow/results/asap7/tigress_pb/base/3_3_place_gp.odb

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/clock.mk
include scripts/views.mk

.PHONY: help lint bench function early ci signoff

help:
	@echo "make lint       Verilator lint of the RTL"
	@echo "make bench      the bench on the RTL under signoff"
	@echo "make function   lock, design, bench and mutants under signoff"
	@echo "make model      the Murphi models of the protocol and the pipeline"
	@echo "make synth | floorplan | gplace | place | groute | cts | grt | route | eco | eco-route | finish"
	@echo "make views      the hand-off views from the final database, under build/views"
	@echo "make signoff    rebuild to GDS, then the views, signoff and the project's own checks"
	@echo "make early      signoff's early checks on the placed database"
	@echo "make routed-picture  draw the routed layout"
	@echo "make ci         what CI runs"

# Lint the RTL
LINT_FILES := rtl/tpb_pkg.sv $(filter-out rtl/tpb_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/macros/*.sv
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tigress_pb \
	  scripts/lint.vlt $(LINT_FILES) $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,\
	  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

# Run the bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Judge the placed database early
early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff/early

ci:
	scripts/ci.sh

# Rebuild everything and judge it
signoff:
	scripts/signoff_all.sh
