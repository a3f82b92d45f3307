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

# The top's fine gate cases need a top with fine gates.
GATING_TOP_CASES ?= sram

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
    gating-fail-demo gating-fail-demo-top

checks: scan-site scan-reset-site gating-site vt-site xprop-site-netlist

checks-top: scan-top scan-reset-top gating-top vt-top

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
# Arguments: level, clock of the domain, scan bench options, simulation sources, design description
define scan_reset
	python3 tests/scan/scan_bench.py $(3) --reset $(2) --out $(CHECK_BUILD)/$(1)/reset_$(2)
	$(GATE_SIM) $(CHECK_BUILD)/$(1)/reset_$(2)/sim.log scan_tb $(CHECK_BUILD)/$(1)/cells.v $(4) \
	    $(CHECK_BUILD)/$(1)/reset_$(2)/scan_tb.sv
	python3 tests/scan/reset_check.py --design $(5) --chains $(CHECK_BUILD)/$(1)/reset_$(2)/chains.json \
	    --log $(CHECK_BUILD)/$(1)/reset_$(2)/sim.log --clock $(2) --liberty $(CHECK_BLACKBOX_LIBS)

endef

scan-reset-site: scan-site
	$(foreach clock,core_clk fh_clk ring_clk,\
	    $(call scan_reset,dpc_site,$(clock),$(CHECK_SITE_SCAN),$(CHECK_SITE_NETLIST),$(CHECK_SITE_DESIGN)))

scan-reset-top: scan-top
	$(foreach clock,$(CHECK_TOP_RESETS),\
	    $(call scan_reset,dpc_top,$(clock),$(CHECK_TOP_SCAN),$(CHECK_SITE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECK_TOP_DESIGN)))

# GATE COVERAGE
GATING_SITE = --lef $(CHECK_LEFS) --gate u_core_gate --exempt u_ring_node --exempt-spare "spare_ring_*_flop" --first
GATING_TOP = --lef $(CHECK_TOP_LEFS) --gate u_top_gate --exempt u_ring_master --exempt-spare "spare_ring_master_*_flop" --memory fakeram_256x128

gating-site:
	python3 tests/gating/gate_coverage.py --netlist $(CHECK_SITE_NETLIST) $(GATING_SITE)

gating-top:
	python3 tests/gating/gate_coverage.py --netlist $(CHECK_TOP_NETLIST) $(GATING_TOP)

# The check is run on copies of the netlists with one fault each, and must report exactly that fault.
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
.PHONY: xprop-site-netlist xprop-fail-demo

xprop-site-netlist: scan-site
	tools/xprop.sh dpc_site $(CHECK_BUILD)/dpc_site/cells.v $(CHECK_SITE_NETLIST)

xprop-fail-demo: scan-site
	python3 tests/xprop/close_gates.py --netlist $(CHECK_SITE_NETLIST) --out $(CHECK_BUILD)/dpc_site/closed_gates.v
	! tools/xprop.sh dpc_site $(CHECK_BUILD)/dpc_site/cells.v $(CHECK_BUILD)/dpc_site/closed_gates.v
	@echo "XPROP FAIL DEMO PASS: the four-state run fails with the fine gates closed"

# BENCH CPU TIME
# Each bench run is built as the sign-off builds it and timed alone, for the run records.
BENCH_CPU_OUT ?= build/bench_cpu
.PHONY: bench-cpu-top bench-cpu-site
bench-cpu-top:
	python3 tests/bench/cpu_times.py --design design.json --out $(BENCH_CPU_OUT)/dpc_top

bench-cpu-site:
	python3 tests/bench/cpu_times.py --design designs/dpc_site.json --out $(BENCH_CPU_OUT)/dpc_site
