# STRUCTURAL AND GATE-LEVEL CHECKS
CHECK_BUILD ?= build/checks
CHECK_SITE_NETLIST ?= build/dpc_site/placed.v
CHECK_SITE_DEF ?= build/dpc_site/placed.def
CHECK_SITE_DESIGN ?= designs/dpc_site.json
CHECK_TOP_NETLIST ?= build/dpc_top/placed.v
CHECK_TOP_DEF ?= build/dpc_top/placed.def
CHECK_TOP_DESIGN ?= design.json
CHECK_PARTITION_LEF ?= build/dpc_site/dpc_site.lef
GATE_SIM ?= tools/gate_sim.sh
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# LIMITS
SLVT_LIMIT = 0.35

# The top's fine gate cases need a top with fine gates, which release 2.1 has.
GATING_TOP_CASES ?= fine,sram

# PDK VIEWS
CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CHECK_PARTITION_LEF)
CHECK_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
CHECK_BLACKBOX_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

CHECK_TOP_LEFS = $(CHECK_LEFS) $(CHECK_MACRO_LEFS)
CHECK_SITE_SCAN = --netlist $(CHECK_SITE_NETLIST) --lef $(CHECK_LEFS)
CHECK_TOP_SCAN = --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SITE_NETLIST) --lef $(CHECK_TOP_LEFS)
CHECK_TOP_RESETS = core_clk ring_clk fh_clk0 fh_clk1 fh_clk2 fh_clk3

.PHONY: checks checks-top scan-site scan-top scan-reset-site scan-reset-top gating-site gating-top vt-site vt-top \
    gating-fail-demo gating-fail-demo-top scan-reset-fail-demo-top

checks: scan-site scan-reset-site gating-site vt-site xprop-site-netlist

checks-top: scan-top scan-reset-top gating-top vt-top xprop-top-netlist

# SCAN SHIFT
# Arguments: level, netlists, LEF views, scan bench options
define scan_shift
	@mkdir -p $(CHECK_BUILD)/$(1)
	python3 tests/scan/cell_models.py --liberty $(CHECK_LIBERTY) --lef $(3) --netlist $(2) --out $(CHECK_BUILD)/$(1)/cells.v
	python3 tests/scan/scan_bench.py $(4) --out $(CHECK_BUILD)/$(1)/shift
	$(GATE_SIM) $(CHECK_BUILD)/$(1)/shift/sim.log scan_tb $(CHECK_BUILD)/$(1)/cells.v $(2) $(CHECK_BUILD)/$(1)/shift/scan_tb.sv
	grep '^SCAN PASS' $(CHECK_BUILD)/$(1)/shift/sim.log
endef

scan-site:
	$(call scan_shift,dpc_site,$(CHECK_SITE_NETLIST),$(CHECK_LEFS),$(CHECK_SITE_SCAN))

scan-top:
	$(call scan_shift,dpc_top,$(CHECK_SITE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_TOP_LEFS),$(CHECK_TOP_SCAN))

# RESET AFTER SHIFT
# Every live gate on a flop's clock other than these is a fine gate.
REGION_GATES = u_core_gate u_top_gate

# Arguments: level, clock of the domain, scan bench options, simulation sources, design description
define scan_reset
	python3 tests/scan/scan_bench.py $(3) --reset $(2) --out $(CHECK_BUILD)/$(1)/reset_$(2)
	$(GATE_SIM) $(CHECK_BUILD)/$(1)/reset_$(2)/sim.log scan_tb $(CHECK_BUILD)/$(1)/cells.v $(4) \
	    $(CHECK_BUILD)/$(1)/reset_$(2)/scan_tb.sv
	python3 tests/scan/reset_check.py --design $(5) --chains $(CHECK_BUILD)/$(1)/reset_$(2)/chains.json \
	    --log $(CHECK_BUILD)/$(1)/reset_$(2)/sim.log --clock $(2) --liberty $(CHECK_BLACKBOX_LIBS) \
	    $(foreach gate,$(REGION_GATES),--region-gate $(gate))

endef

scan-reset-site: scan-site
	$(foreach clock,core_clk fh_clk ring_clk,\
	    $(call scan_reset,dpc_site,$(clock),$(CHECK_SITE_SCAN),$(CHECK_SITE_NETLIST),$(CHECK_SITE_DESIGN)))

scan-reset-top: scan-top
	$(foreach clock,$(CHECK_TOP_RESETS),\
	    $(call scan_reset,dpc_top,$(clock),$(CHECK_TOP_SCAN),$(CHECK_SITE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_TOP_DESIGN)))

# With the top's fine gates held closed, the reset after shift must miss exactly the control flops behind
# them, as the check counts them. Shift still passes, since their test enable opens them.
RESET_DEMO_TOP = $(CHECK_BUILD)/dpc_top/reset_demo

scan-reset-fail-demo-top: scan-top xprop-top-bench
	@mkdir -p $(RESET_DEMO_TOP)
	python3 tests/xprop/close_gates.py --netlist $(CHECK_TOP_NETLIST) --gates $(XPROP_TOP)/fine_gates.txt \
	    --out $(RESET_DEMO_TOP)/closed_gates.v
	python3 tests/scan/scan_bench.py --netlist $(RESET_DEMO_TOP)/closed_gates.v --netlist $(CHECK_SITE_NETLIST) \
	    --lef $(CHECK_TOP_LEFS) --reset core_clk --out $(RESET_DEMO_TOP)
	$(GATE_SIM) $(RESET_DEMO_TOP)/sim.log scan_tb $(CHECK_BUILD)/dpc_top/cells.v $(CHECK_SITE_NETLIST) \
	    $(RESET_DEMO_TOP)/closed_gates.v $(RESET_DEMO_TOP)/scan_tb.sv
	python3 tests/scan/reset_check.py --design $(CHECK_TOP_DESIGN) --chains $(RESET_DEMO_TOP)/chains.json \
	    --log $(RESET_DEMO_TOP)/sim.log --clock core_clk --liberty $(CHECK_BLACKBOX_LIBS) \
	    $(foreach gate,$(REGION_GATES),--region-gate $(gate)) > $(RESET_DEMO_TOP)/check.log 2>&1 || true
	@cat $(RESET_DEMO_TOP)/check.log
	@expected=$$(sed -n 's/^fine gates on core_clk in dpc_top itself: .*, \([0-9]*\) of them control flops$$/\1/p' \
	    $(RESET_DEMO_TOP)/check.log); \
	if [ -n "$$expected" ] && [ "$$expected" -gt 0 ] && \
	    grep -q "^RESET FAIL: $$expected control flops on core_clk not at their reset value" $(RESET_DEMO_TOP)/check.log; then \
	    echo "RESET FAIL DEMO PASS: the $$expected control flops behind the closed fine gates keep the loaded pattern"; \
	else echo "RESET FAIL DEMO FAIL: the check did not fail on exactly the control flops behind the fine gates"; exit 1; fi

# GATE COVERAGE
GATING_SITE = --lef $(CHECK_LEFS) --gate u_core_gate --exempt u_ring_node --exempt-spare "spare_ring_*_flop" \
    --spare "spare_*_flop" --first
GATING_TOP = --lef $(CHECK_TOP_LEFS) --gate u_top_gate --exempt u_ring_master --exempt-spare "spare_ring_master_*_flop" \
    --spare "spare_*_flop" --memory fakeram_256x128

gating-site:
	python3 tests/gating/gate_coverage.py --netlist $(CHECK_SITE_NETLIST) $(GATING_SITE)

gating-top:
	python3 tests/gating/gate_coverage.py --netlist $(CHECK_TOP_NETLIST) $(GATING_TOP)

# The check is run on copies of the netlists with one fault each, and must report exactly that fault and
# the flops that it moves.
# Where the top has no SRAM gates yet, its copies get them in place of the SRAMs' leaf buffers.
gating-fail-demo:
	python3 tests/gating/fail_demo.py --netlist $(CHECK_SITE_NETLIST) $(GATING_SITE) --cases fine \
	    --work $(CHECK_BUILD)/gating_demo/dpc_site

gating-fail-demo-top:
	python3 tests/gating/fail_demo.py --netlist $(CHECK_TOP_NETLIST) $(GATING_TOP) --cases $(GATING_TOP_CASES) \
	    --work $(CHECK_BUILD)/gating_demo/dpc_top

# SLVT SHARE
vt-site:
	python3 tests/vt/slvt_share.py --def $(CHECK_SITE_DEF) --lef $(CHECK_LEFS) --limit $(SLVT_LIMIT)

vt-top:
	python3 tests/vt/slvt_share.py --def $(CHECK_TOP_DEF) --lef $(CHECK_TOP_LEFS) --limit $(SLVT_LIMIT) \
	    --partition dpc_site $(CHECK_SITE_DEF)

# FOUR-STATE RUN OF THE NETLIST
# The partition's four-state run, on the netlist in which the fine clock gates stand. The demo holds every
# fine gate closed, so that flops behind them never see their reset, and must fail.
.PHONY: xprop-site-netlist xprop-fail-demo xprop-top-bench xprop-top-netlist xprop-top-fail-demo

xprop-site-netlist: scan-site
	XPROP_OUT=$(CHECK_BUILD)/dpc_site/xprop tools/xprop.sh dpc_site $(CHECK_BUILD)/dpc_site/cells.v $(CHECK_SITE_NETLIST)

xprop-fail-demo: scan-site
	python3 tests/xprop/close_gates.py --netlist $(CHECK_SITE_NETLIST) --out $(CHECK_BUILD)/dpc_site/closed_gates.v
	! XPROP_OUT=$(CHECK_BUILD)/dpc_site/xprop_closed tools/xprop.sh dpc_site $(CHECK_BUILD)/dpc_site/cells.v \
	    $(CHECK_BUILD)/dpc_site/closed_gates.v
	@echo "XPROP FAIL DEMO PASS: the four-state run fails with the fine gates closed"

# The top's routed netlist runs with the partition's routed netlist in each site and the SRAM model of
# the bench. A monitor bound into the bench counts the edges of each fine gate of the top while the core
# reset is asserted and reads the flops behind them at the end. A gate with a flop of synchronous reset
# behind it must open in the reset, and each such flop must be known at the end.
XPROP_TOP = $(CHECK_BUILD)/dpc_top/xprop
XPROP_TOP_CHECK = python3 tests/xprop/fine_gates.py check --list $(XPROP_TOP)/fine_gates.json \
    --design $(CHECK_TOP_DESIGN) --liberty $(CHECK_BLACKBOX_LIBS)

xprop-top-bench:
	@mkdir -p $(XPROP_TOP)
	python3 tests/scan/cell_models.py --liberty $(CHECK_LIBERTY) --lef $(CHECK_TOP_LEFS) \
	    --netlist $(CHECK_SITE_NETLIST) $(CHECK_TOP_NETLIST) --skip fakeram_256x128 --out $(XPROP_TOP)/cells.v
	python3 tests/xprop/fine_gates.py bench --netlist $(CHECK_TOP_NETLIST) --lef $(CHECK_TOP_LEFS) --gate u_top_gate \
	    --memory fakeram_256x128 --bench dpc_top_xprop_tb --out $(XPROP_TOP)

xprop-top-netlist: xprop-top-bench
	XPROP_OUT=$(XPROP_TOP)/run tools/xprop_top.sh $(XPROP_TOP)/cells.v $(CHECK_SITE_NETLIST) $(CHECK_TOP_NETLIST) \
	    $(XPROP_TOP)/fine_gates.sv
	$(XPROP_TOP_CHECK) --log $(XPROP_TOP)/run/sim.log

# The same run with the top's fine gates held closed must find every gate with reset flops behind it closed
# through the reset and every one of those flops unknown.
xprop-top-fail-demo: xprop-top-bench
	python3 tests/xprop/close_gates.py --netlist $(CHECK_TOP_NETLIST) --gates $(XPROP_TOP)/fine_gates.txt \
	    --out $(XPROP_TOP)/closed_gates.v
	python3 tests/xprop/fail_demo_top.py --cells $(XPROP_TOP)/cells.v --site-netlist $(CHECK_SITE_NETLIST) \
	    --netlist $(XPROP_TOP)/closed_gates.v --monitor $(XPROP_TOP)/fine_gates.sv --list $(XPROP_TOP)/fine_gates.json \
	    --design $(CHECK_TOP_DESIGN) --liberty $(CHECK_BLACKBOX_LIBS) --work $(XPROP_TOP)/closed

# BENCH CPU TIME
# Each bench run is built as the sign-off builds it and timed alone, for the run records.
BENCH_CPU_OUT ?= build/bench_cpu
.PHONY: bench-cpu-top bench-cpu-site
bench-cpu-top:
	python3 tests/bench/cpu_times.py --design design.json --out $(BENCH_CPU_OUT)/dpc_top

bench-cpu-site:
	python3 tests/bench/cpu_times.py --design designs/dpc_site.json --out $(BENCH_CPU_OUT)/dpc_site
