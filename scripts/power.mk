# Supply bumps and IR drop per bump cell

IR_BUMPS_DB ?= build/flow/results/asap7/tigress_pb/base/6_final.odb
IR_BUMPS_LIST ?= scripts/ir_bumps/bumps.csv
IR_BUMPS_BAD_LIST ?= tests/cases/ir_bumps/bumps_without_link_cells.csv
IR_BUMPS_LOGIC_MW ?= 50
IR_BUMPS_BUILD ?= build/ir_bumps
IR_BUMPS_CHECK = FLOW_HOME=$(FLOW_HOME) python3 scripts/ir_bumps/ir_bumps.py --db $(IR_BUMPS_DB) \
  --logic-mw $(IR_BUMPS_LOGIC_MW)

.PHONY: ir-bumps ir-bumps-selftest ir-bumps-list

# Check the drop in every bump cell
# The two nets run side by side, one thread each.
ir-bumps:
	$(IR_BUMPS_CHECK) --bumps $(IR_BUMPS_LIST) --out $(IR_BUMPS_BUILD)/main

# Check that the bump list without the centre's bumps fails
ir-bumps-selftest:
	@echo "ir_bumps: self-test with $(IR_BUMPS_BAD_LIST), which must fail on the drop"
	@$(IR_BUMPS_CHECK) --bumps $(IR_BUMPS_BAD_LIST) --out $(IR_BUMPS_BUILD)/selftest; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "ir_bumps: self-test PASS, the check failed on the missing bumps"; \
	else \
	  echo "ir_bumps: self-test FAIL, the check ended with status $$status instead of a drop failure"; \
	  exit 1; \
	fi

# Regenerate the bump list and signoff's power sources
ir-bumps-list:
	@mkdir -p $(IR_BUMPS_BUILD)
	BUMP_DB=$(IR_BUMPS_DB) BUMP_LIST=$(IR_BUMPS_LIST) BUMP_TOML=$(IR_BUMPS_BUILD)/power_sources.toml \
	  openroad -exit -no_splash scripts/ir_bumps/bumps.tcl
