# Project checks on the layout

CHECKS_RESULTS ?= build/flow/results/asap7/tigress_pb/base
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
SCAN_DB ?=
SLVT_DB ?= $(CHECKS_RESULTS)/6_final.odb

.PHONY: scan-shift scan-shift-selftest slvt-share slvt-share-selftest

# Flush every scan chain
# SCAN_DB, when set, is written out as the netlist by OpenROAD and wins over SCAN_NETLIST.
scan-shift:
	python3 scripts/scan_shift/scan_shift.py $(or $(SCAN_DB),$(SCAN_NETLIST))

scan-shift-selftest:
	python3 scripts/scan_shift/scan_shift.py --self-test $(or $(SCAN_DB),$(SCAN_NETLIST))

# Count SLVT cells
slvt-share:
	python3 scripts/slvt_share/slvt_share.py $(SLVT_DB)

slvt-share-selftest:
	python3 scripts/slvt_share/slvt_share.py --self-test
