# COUNTER PATCH
# The applied gate lists are generated from the base's netlist and DEF and committed. The check writes
# them again from a base folder and fails where they differ from the committed ones; every run checks
# the function of each patched counter cone first.
PATCH_BASE ?= build/base/src/build
PATCH_OUT ?= build/eco/patch
PATCH_LEVELS = dpc_site dpc_top
PATCH_COMMAND = make eco-patch-update (tests/eco/eco.mk) with flow/eco/write_patch.py
PATCH_WRITE = python3 flow/eco/write_patch.py --platform $(PLATFORM_DIR) --command "$(PATCH_COMMAND)"
PATCH_INPUTS = --netlist $(PATCH_BASE)/$(1)/final/$(1).v --def $(PATCH_BASE)/$(1)/final/$(1).def

.PHONY: eco-patch-update eco-patch-lists eco-patch-fail-demo

eco-patch-update:
	@mkdir -p $(PATCH_OUT)
	for level in $(PATCH_LEVELS); do \
	    $(PATCH_WRITE) --level $$level $(call PATCH_INPUTS,$$level) --out flow/$$level/patch.tsv \
	        --wires flow/$$level/$${level}_patch_wires.tsv --gate-list $(PATCH_OUT)/$${level}_gate_list.txt || exit 1; \
	done

# Arguments: folder of the lists just written, root of the committed ones
define patch_compare
	status=0; for level in $(PATCH_LEVELS); do \
	    for pair in "$(1)/$$level.tsv $(2)/$$level/patch.tsv" \
	        "$(1)/$${level}_patch_wires.tsv $(2)/$$level/$${level}_patch_wires.tsv"; do \
	        set -- $$pair; \
	        if cmp -s $$1 $$2; then echo "same: $$2"; else echo "DIFFERS: $$2"; diff $$2 $$1 | head -20; status=1; fi; \
	    done; \
	done
endef

eco-patch-lists:
	@mkdir -p $(PATCH_OUT)
	@for level in $(PATCH_LEVELS); do \
	    $(PATCH_WRITE) --level $$level $(call PATCH_INPUTS,$$level) --out $(PATCH_OUT)/$$level.tsv \
	        --wires $(PATCH_OUT)/$${level}_patch_wires.tsv --gate-list $(PATCH_OUT)/$${level}_gate_list.txt || exit 1; \
	done
	@$(call patch_compare,$(PATCH_OUT),flow); \
	if [ $$status -eq 0 ]; then echo "ECO PATCH LISTS PASS"; else echo "ECO PATCH LISTS FAIL"; fi; exit $$status

# FAIL DEMONSTRATION
# Each run swaps the cell of one gate, and the function check must fail on that counter.
# Arguments: level, gate=cell, counter expected to mismatch
define patch_fail_case
	@mkdir -p $(PATCH_OUT)/fail_demo
	@if $(PATCH_WRITE) --level $(1) $(call PATCH_INPUTS,$(1)) --fault $(2) > $(PATCH_OUT)/fail_demo/$(firstword $(subst =, ,$(2))).log 2>&1; then \
	    cat $(PATCH_OUT)/fail_demo/$(firstword $(subst =, ,$(2))).log; echo "ECO PATCH FAIL DEMO FAIL: $(2) passed the check"; exit 1; \
	fi
	@grep -m 2 'MISMATCH $(3) ' $(PATCH_OUT)/fail_demo/$(firstword $(subst =, ,$(2))).log || \
	    { cat $(PATCH_OUT)/fail_demo/$(firstword $(subst =, ,$(2))).log; echo "ECO PATCH FAIL DEMO FAIL: $(2) failed without a $(3) mismatch"; exit 1; }
	@echo "eco patch fail demo: $(2) caught"

endef

# The comparison must also fail on a committed list that names one other spare.
PATCH_ALTERED = $(PATCH_OUT)/fail_demo/committed

eco-patch-fail-demo: eco-patch-lists
	$(call patch_fail_case,dpc_top,mismatch_count_bit7=AND2x2_ASAP7_75t_R,u_site_ctrl.mismatch_count)
	$(call patch_fail_case,dpc_top,overrun_count_ones45=NAND2x1_ASAP7_75t_R,u_site_ctrl.overrun_count)
	$(call patch_fail_case,dpc_site,error_count_event=AO21x1_ASAP7_75t_R,u_ring_node.error_count)
	$(call patch_fail_case,dpc_site,loop_late_count_full=OR2x2_ASAP7_75t_R,u_ring_node.loop_late_count)
	@rm -rf $(PATCH_ALTERED)
	@for level in $(PATCH_LEVELS); do mkdir -p $(PATCH_ALTERED)/$$level; cp flow/$$level/patch.tsv flow/$$level/$${level}_patch_wires.tsv $(PATCH_ALTERED)/$$level/; done
	@spare=$$(awk -F'\t' '$$2 == "spare" {print $$3; exit}' $(PATCH_ALTERED)/dpc_top/patch.tsv); \
	    sed -i "0,/\t$$spare\t/s//\t$${spare}9\t/" $(PATCH_ALTERED)/dpc_top/patch.tsv
	@$(call patch_compare,$(PATCH_OUT),$(PATCH_ALTERED)) > $(PATCH_OUT)/fail_demo/compare.log; cat $(PATCH_OUT)/fail_demo/compare.log; \
	    test $$status -ne 0 && grep -q '^DIFFERS: $(PATCH_ALTERED)/dpc_top/patch.tsv$$' $(PATCH_OUT)/fail_demo/compare.log && \
	    ! grep -q '^DIFFERS: .*dpc_site' $(PATCH_OUT)/fail_demo/compare.log || \
	    { echo "ECO PATCH FAIL DEMO FAIL: the altered list went unseen"; exit 1; }
	@echo "eco patch fail demo: the altered list caught"
	@echo "ECO PATCH FAIL DEMO PASS: every swapped gate failed the function check and the altered list failed the comparison"
