# UNIT TESTBENCHES
UNIT_BUILD ?= build/unit
UNIT_SIM ?= tools/unit_sim.sh

# Release 1.2, whose counters wrap
UNIT_EARLIER_COMMIT ?= e1a8c92

.PHONY: unit-tests unit-site-ctrl unit-ring-node unit-late-timeout unit-sbuf-age unit-ingress-disable unit-tag-error \
    unit-out-spacing unit-late-join unit-join-order unit-stream-break unit-outage-join unit-group-stale unit-held-join unit-fail-demo unit-fail-earlier unit-fail-mutant-104

unit-tests: unit-site-ctrl unit-ring-node unit-late-timeout unit-sbuf-age unit-ingress-disable unit-tag-error \
    unit-out-spacing unit-late-join unit-join-order unit-stream-break unit-outage-join unit-group-stale unit-held-join

unit-site-ctrl:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/site_ctrl.f site_ctrl_tb $(UNIT_BUILD)/site_ctrl/sim.log

unit-ring-node:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/ring_node.f ring_node_tb $(UNIT_BUILD)/ring_node/sim.log

unit-late-timeout:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/late_timeout.f late_timeout_tb $(UNIT_BUILD)/late_timeout/sim.log

unit-sbuf-age:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/sbuf_age.f sbuf_age_tb $(UNIT_BUILD)/sbuf_age/sim.log

unit-ingress-disable:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/ingress_disable.f ingress_disable_tb $(UNIT_BUILD)/ingress_disable/sim.log

unit-tag-error:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/tag_error.f tag_error_tb $(UNIT_BUILD)/tag_error/sim.log

unit-out-spacing:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/out_spacing.f out_spacing_tb $(UNIT_BUILD)/out_spacing/sim.log

unit-late-join:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/late_join.f late_join_tb $(UNIT_BUILD)/late_join/sim.log

unit-join-order:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/join_order.f join_order_tb $(UNIT_BUILD)/join_order/sim.log

unit-stream-break:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/stream_break.f stream_break_tb $(UNIT_BUILD)/stream_break/sim.log

unit-outage-join:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/outage_join.f outage_join_tb $(UNIT_BUILD)/outage_join/sim.log

unit-group-stale:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/group_stale.f group_stale_tb $(UNIT_BUILD)/group_stale/sim.log

unit-held-join:
	SIMULATOR=$(SIMULATOR) $(UNIT_SIM) tests/unit/held_join.f held_join_tb $(UNIT_BUILD)/held_join/sim.log

# FAIL DEMONSTRATION
# Each faulty copy must fail its bench on a mismatch of every value named, not on a build error.
# Arguments: case, bench top, values expected to mismatch, options of the copy
define unit_fail_case
	python3 tests/unit/bad_copy.py --case $(1) $(4) --out $(UNIT_BUILD)/fail_demo/$(1)
	@if SIMULATOR=$(SIMULATOR) $(UNIT_SIM) $(UNIT_BUILD)/fail_demo/$(1)/sources.f $(2) \
	    $(UNIT_BUILD)/fail_demo/$(1)/sim.log > $(UNIT_BUILD)/fail_demo/$(1)/result.txt; then \
	    echo "UNIT FAIL DEMO FAIL: $(1) passed its bench"; exit 1; \
	fi
	@for counter in $(3); do \
	    grep -m 1 -w "$$counter mismatch" $(UNIT_BUILD)/fail_demo/$(1)/sim.log || \
	    { cat $(UNIT_BUILD)/fail_demo/$(1)/result.txt; \
	      echo "UNIT FAIL DEMO FAIL: $(1) failed without a $$counter mismatch"; exit 1; }; \
	done
	@echo "unit fail demo: $(1) caught"

endef

unit-fail-demo: unit-fail-earlier unit-fail-mutant-104 unit-fail-release unit-fail-release-22 unit-fail-release-23 \
    unit-fail-release-24
	$(call unit_fail_case,site_ctrl_late_wraps,site_ctrl_tb,LATE_COUNT)
	$(call unit_fail_case,site_ctrl_mismatch_wraps,site_ctrl_tb,MISMATCH_COUNT)
	$(call unit_fail_case,site_ctrl_overrun_wraps,site_ctrl_tb,OVERRUN_COUNT)
	$(call unit_fail_case,site_ctrl_late_hold_at_top,site_ctrl_tb,LATE_COUNT)
	$(call unit_fail_case,site_ctrl_mismatch_hold_at_top,site_ctrl_tb,MISMATCH_COUNT)
	$(call unit_fail_case,site_ctrl_overrun_hold_at_top,site_ctrl_tb,OVERRUN_COUNT)
	$(call unit_fail_case,site_ctrl_overrun_site3,site_ctrl_tb,OVERRUN_COUNT)
	$(call unit_fail_case,ring_node_loop_late_wraps,ring_node_tb,LOOP_LATE_COUNT)
	$(call unit_fail_case,ring_node_error_wraps,ring_node_tb,ERROR_COUNT)
	$(call unit_fail_case,ring_node_loop_late_bit5,ring_node_tb,LOOP_LATE_COUNT)
	$(call unit_fail_case,site_ctrl_timer2_bit3,late_timeout_tb,SITE_ACTIVE LATE_COUNT)
	$(call unit_fail_case,sbuf_ctrl_age_last_bit0,sbuf_age_tb,AGE)
	$(call unit_fail_case,ingress_ready_full_while_waiting,tag_error_tb,TREADY)
	$(call unit_fail_case,chan_est_scale_964,tag_error_tb,ESTIMATE_DATA)
	$(call unit_fail_case,cest_ctrl_group_at_count,group_stale_tb,SITES SITE_ACTIVE OVERRUN_COUNT OUTPUT)
	$(call unit_fail_case,align_sent_forget_unquiet,held_join_tb,ORDER JOIN)
	$(call unit_fail_case,align_hold_behind_sent,held_join_tb,JOIN)
	$(call unit_fail_case,align_backlog_ignored,held_join_tb,LAG SITES)
	$(call unit_fail_case,align_restart_keeps_lead,held_join_tb,LAG SITES)
	$(call unit_fail_case,align_measure_always_proves,held_join_tb,LAG)
	$(call unit_fail_case,align_measure_never_proves,held_join_tb,JOIN)
	$(call unit_fail_case,align_idle_keeps_lead,held_join_tb,LAG)
	@echo "UNIT FAIL DEMO PASS: every faulty copy failed its bench"

# Release 1.2's modules must fail the saturation tests on every counter.
unit-fail-earlier:
	$(call unit_fail_case,site_ctrl_earlier,site_ctrl_tb,LATE_COUNT MISMATCH_COUNT OVERRUN_COUNT,--commit $(UNIT_EARLIER_COMMIT))
	$(call unit_fail_case,ring_node_earlier,ring_node_tb,LOOP_LATE_COUNT ERROR_COUNT,--commit $(UNIT_EARLIER_COMMIT))
	@echo "UNIT FAIL EARLIER PASS: release 1.2's counters fail the saturation tests"

# dpc_top mutant 104 counts and writes a beat dropped in the first cycle of a disable, so its copy must fail
# the ingress bench on both.
MUTANT_104_DEMO = $(UNIT_BUILD)/fail_demo/ingress_mutant_104
unit-fail-mutant-104:
	python3 tests/unit/ingress_mutant.py --out $(MUTANT_104_DEMO)
	@if SIMULATOR=$(SIMULATOR) $(UNIT_SIM) $(MUTANT_104_DEMO)/sources.f ingress_disable_tb $(MUTANT_104_DEMO)/sim.log \
	    > $(MUTANT_104_DEMO)/result.txt; then \
	    echo "UNIT FAIL DEMO FAIL: ingress_mutant_104 passed its bench"; exit 1; \
	fi
	@for counter in WRITE_POINTER ERROR_COUNT; do \
	    grep -m 1 -w "$$counter mismatch" $(MUTANT_104_DEMO)/sim.log || \
	    { cat $(MUTANT_104_DEMO)/result.txt; \
	      echo "UNIT FAIL DEMO FAIL: ingress_mutant_104 failed without a $$counter mismatch"; exit 1; }; \
	done
	@echo "unit fail demo: ingress_mutant_104 caught"

# EARLIER RELEASE FAIL DEMONSTRATION
# Each port-level test of a mend must fail on the RTL of the release before it, on a mismatch of every value
# named. Release 2.1 (1b6cdb5) is the base of release 2.2's mends, release 2.2 (bb1bb0d) that of release 2.3's,
# release 2.3 (c1af1b0) that of release 2.4's, and release 2.4 (75a50a6) that of release 2.5's.
# Arguments: commit, release, bench top, file list, values expected to mismatch
UNIT_RELEASE_COMMIT ?= 1b6cdb5
UNIT_RELEASE_22_COMMIT ?= bb1bb0d
UNIT_RELEASE_23_COMMIT ?= c1af1b0
UNIT_RELEASE_24_COMMIT ?= 75a50a6
define unit_fail_release_at
	python3 tests/unit/release_copy.py --commit $(1) --list $(4) --out $(UNIT_BUILD)/fail_release_$(2)/$(3)
	@if SIMULATOR=$(SIMULATOR) $(UNIT_SIM) $(UNIT_BUILD)/fail_release_$(2)/$(3)/sources.f $(3) \
	    $(UNIT_BUILD)/fail_release_$(2)/$(3)/sim.log > $(UNIT_BUILD)/fail_release_$(2)/$(3)/result.txt; then \
	    echo "UNIT FAIL RELEASE FAIL: $(3) passed on release $(2)"; exit 1; \
	fi
	@for value in $(5); do \
	    grep -m 1 -w "$$value mismatch" $(UNIT_BUILD)/fail_release_$(2)/$(3)/sim.log || \
	    { cat $(UNIT_BUILD)/fail_release_$(2)/$(3)/result.txt; \
	      echo "UNIT FAIL RELEASE FAIL: $(3) failed on release $(2) without a $$value mismatch"; exit 1; }; \
	done
	@echo "unit fail release: $(3) fails on release $(2)"

endef

unit_fail_release = $(call unit_fail_release_at,$(UNIT_RELEASE_COMMIT),2.1,$(1),$(2),$(3))

.PHONY: unit-fail-release
unit-fail-release:
	$(call unit_fail_release,tag_error_tb,tests/unit/tag_error.f,ESTIMATE_TAG ESTIMATE_COUNT RE ERROR_PULSES ERROR_COUNT)
	$(call unit_fail_release,out_spacing_tb,tests/unit/out_spacing.f,SPACING)
	$(call unit_fail_release,late_join_tb,tests/unit/late_join.f,LATE_COUNT SITE_ACTIVE OUTPUT)
	$(call unit_fail_release,join_order_tb,tests/unit/join_order.f,ORDER)
	$(call unit_fail_release,sbuf_age_tb,tests/unit/sbuf_age.f,AGE TAG)
	$(call unit_fail_release,stream_break_tb,tests/unit/stream_break.f,SITES OVERRUN_COUNT TLAST)
	@echo "UNIT FAIL RELEASE PASS: every test of a release 2.2 mend fails on release 2.1"

.PHONY: unit-fail-release-22
unit-fail-release-22:
	$(call unit_fail_release_at,$(UNIT_RELEASE_22_COMMIT),2.2,group_stale_tb,tests/unit/group_stale.f,SITES OVERRUN_COUNT)
	$(call unit_fail_release_at,$(UNIT_RELEASE_22_COMMIT),2.2,outage_join_tb,tests/unit/outage_join.f,JOIN SLOT SITE_ACTIVE)
	@echo "UNIT FAIL RELEASE PASS: every test of a release 2.3 mend fails on release 2.2"

.PHONY: unit-fail-release-23
unit-fail-release-23:
	$(call unit_fail_release_at,$(UNIT_RELEASE_23_COMMIT),2.3,held_join_tb,tests/unit/held_join.f,ORDER JOIN)
	@echo "UNIT FAIL RELEASE PASS: every test of a release 2.4 mend fails on release 2.3"

.PHONY: unit-fail-release-24
unit-fail-release-24:
	$(call unit_fail_release_at,$(UNIT_RELEASE_24_COMMIT),2.4,held_join_tb,tests/unit/held_join.f,LAG SITES)
	@echo "UNIT FAIL RELEASE PASS: every test of a release 2.5 mend fails on release 2.4"
