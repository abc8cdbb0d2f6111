# Clock tree checks

SKEW_DB ?= build/flow/results/asap7/tigress_pb/base/6_final.odb

.PHONY: skew-insertion skew-insertion-selftest

# Measure skew and insertion delay
# Every mode's core clock at the slow and fast corners, against the
# specification's 80 ps of skew and 350 ps of insertion delay.
skew-insertion:
	FLOW_HOME=$(FLOW_HOME) scripts/skew_insertion/run.sh $(SKEW_DB) build/skew_insertion

# Fail on a late register
# A copy of the database with a buffer chain on one register's clock pin must
# fail the check.
skew-insertion-selftest:
	FLOW_HOME=$(FLOW_HOME) scripts/skew_insertion/selftest.sh $(SKEW_DB) build/skew_insertion_selftest

# Draw the routed layout
ROUTED_DB ?= build/flow/results/asap7/tigress_pb/base/6_final.odb
ROUTED_PNG ?= build/tigress_pb_routed_wires.png
.PHONY: routed-picture
routed-picture:
	LAYOUT_DB=$(ROUTED_DB) LAYOUT_PNG=$(ROUTED_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash scripts/routed_picture.tcl
