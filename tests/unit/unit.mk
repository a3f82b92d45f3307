# UNIT TESTBENCHES
UNIT_BUILD ?= build/unit
UNIT_SIM ?= tools/unit_sim.sh

.PHONY: unit-tests unit-site-ctrl unit-ring-node unit-fail-demo

unit-tests: unit-site-ctrl unit-ring-node

unit-site-ctrl:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/site_ctrl.f site_ctrl_tb $(UNIT_BUILD)/site_ctrl/sim.log

unit-ring-node:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/ring_node.f ring_node_tb $(UNIT_BUILD)/ring_node/sim.log

# FAIL DEMONSTRATION
# Each faulty copy must fail its bench on a count mismatch, not on a build error.
# Arguments: case, bench top, counter expected to mismatch
define unit_fail_case
	python3 tests/unit/bad_copy.py --case $(1) --out $(UNIT_BUILD)/fail_demo/$(1)
	@if SIMULATOR=$(SIMULATOR) $(UNIT_SIM) $(UNIT_BUILD)/fail_demo/$(1)/sources.f $(2) \
	    $(UNIT_BUILD)/fail_demo/$(1)/sim.log > $(UNIT_BUILD)/fail_demo/$(1)/result.txt; then \
	    echo "UNIT FAIL DEMO FAIL: $(1) passed its bench"; exit 1; \
	fi
	@grep -m 1 -w '$(3) mismatch' $(UNIT_BUILD)/fail_demo/$(1)/sim.log || \
	    { cat $(UNIT_BUILD)/fail_demo/$(1)/result.txt; echo "UNIT FAIL DEMO FAIL: $(1) failed without a $(3) mismatch"; exit 1; }
	@echo "unit fail demo: $(1) caught"

endef

unit-fail-demo:
	$(call unit_fail_case,site_ctrl_late_saturates,site_ctrl_tb,LATE_COUNT)
	$(call unit_fail_case,site_ctrl_mismatch_saturates,site_ctrl_tb,MISMATCH_COUNT)
	$(call unit_fail_case,site_ctrl_overrun_saturates,site_ctrl_tb,OVERRUN_COUNT)
	$(call unit_fail_case,site_ctrl_overrun_site3,site_ctrl_tb,OVERRUN_COUNT)
	$(call unit_fail_case,ring_node_loop_late_saturates,ring_node_tb,LOOP_LATE_COUNT)
	$(call unit_fail_case,ring_node_error_saturates,ring_node_tb,ERROR_COUNT)
	$(call unit_fail_case,ring_node_loop_late_bit5,ring_node_tb,LOOP_LATE_COUNT)
	@echo "UNIT FAIL DEMO PASS: every faulty copy failed its bench"
