# ECO READINESS
# A one-gate insertion with the nearest free spare of each flavour is read on every register D pin of the
# control units and on the enable pin of every fine gate behind the top's gate, setup at SS and hold at FF,
# in sessions of each level's sign-off kind. The layout root holds both levels' final DEF and netlist,
# their extractions and the partition's views. The verdict reads again the D pins that R46 listed as
# unable to take an insertion; an empty READINESS_REFERENCE leaves that out, and an empty
# READINESS_TOP_GATE leaves out the gate enables, for a layout without fine gates at the top.
READINESS_ROOT ?= build
READINESS_DIR ?= build/readiness
READINESS_PERIOD ?= 833.333
READINESS_TYPES ?= NAND2 NOR2 AND2 OR2 XOR2 XNOR2
READINESS_BESIDE_MASTER ?= OR2x2_ASAP7_75t_L
READINESS_BESIDE_UM ?= 3
READINESS_THREADS ?= 1
READINESS_TOP_GATE ?= u_top_gate.u_icg
READINESS_REFERENCE ?= runs/excerpts/R46_eco_readiness.txt
READINESS_SITE_UNITS ?= ring_node {^u_ring_node\.}
READINESS_TOP_UNITS ?= site_ctrl {^u_site_ctrl\.} sbuf_ctrl {^buffers\[[0-3]\]\.u_sbuf_ctrl\.} \
    align_ctrl {^u_align_ctrl\.} out_if {^u_out_if\.}
READINESS_SESSIONS = $(foreach level,site top,$(foreach corner,SS FF,$(READINESS_DIR)/$(level)_$(corner).tsv))

READINESS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(READINESS_THREADS) READINESS_PERIOD=$(READINESS_PERIOD) \
    READINESS_TYPES="$(READINESS_TYPES)" READINESS_BESIDE_MASTER=$(READINESS_BESIDE_MASTER) \
    READINESS_BESIDE_UM=$(READINESS_BESIDE_UM)
READINESS_SITE_ENV = READINESS_SESSION=site READINESS_DESIGN=dpc_site READINESS_UNITS='$(READINESS_SITE_UNITS)' \
    READINESS_DEF=$(READINESS_ROOT)/dpc_site/final/dpc_site.def READINESS_NETLIST=$(READINESS_ROOT)/dpc_site/final/dpc_site.v \
    READINESS_SPEF=$(READINESS_ROOT)/dpc_site/eco.spef
READINESS_TOP_ENV = READINESS_SESSION=top READINESS_DESIGN=dpc_top READINESS_UNITS='$(READINESS_TOP_UNITS)' \
    READINESS_TOP_GATE=$(READINESS_TOP_GATE) \
    READINESS_DEF=$(READINESS_ROOT)/dpc_top/final/dpc_top.def READINESS_NETLIST=$(READINESS_ROOT)/dpc_top/final/dpc_top.v \
    READINESS_SPEF=$(READINESS_ROOT)/dpc_top/eco.spef READINESS_PARTITION_LEF=$(READINESS_ROOT)/dpc_site/views/dpc_site.lef

# Arguments: level, corner, table, log, extra settings
define readiness_session
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@env $(READINESS_ENV) $(if $(filter site,$(1)),$(READINESS_SITE_ENV),$(READINESS_TOP_ENV) \
	    READINESS_PARTITION_LIB=$(READINESS_ROOT)/dpc_site/views/dpc_site_$(if $(filter SS,$(2)),slow,fast).lib) \
	    READINESS_CORNER=$(2) READINESS_REPORT=$(3) $(5) $(ROUTER) tests/eco/readiness.tcl > $(4) 2>&1; \
	    status=$$?; grep -E '^(eco readiness|ECO READINESS)' $(4) | grep -v ': batch '; \
	    if [ $$status -ne 0 ] || ! tail -1 $(3) 2>/dev/null | grep -qx '# end'; then \
	        grep -q '^ECO READINESS FAIL' $(4) || echo "ECO READINESS FAIL: $(1) $(2) session ended without a table ($(4))"; \
	        rm -f $(3); exit 1; \
	    fi
endef

.PHONY: eco-readiness eco-readiness-fail-demo readiness-always

# Sessions run again on every call, since the layout root lies outside make's view.
$(READINESS_DIR)/site_%.tsv: readiness-always
	$(call readiness_session,site,$*,$@,$(READINESS_DIR)/site_$*.log)

$(READINESS_DIR)/top_%.tsv: readiness-always
	$(call readiness_session,top,$*,$@,$(READINESS_DIR)/top_$*.log)

eco-readiness: $(READINESS_SESSIONS)
	@READINESS_SESSION=verdict READINESS_TABLES="$(READINESS_SESSIONS)" READINESS_REPORT=$(READINESS_DIR)/readiness.tsv \
	    READINESS_REFERENCE=$(READINESS_REFERENCE) tclsh tests/eco/readiness.tcl > $(READINESS_DIR)/verdict.log 2>&1; status=$$?; \
	    cat $(READINESS_DIR)/verdict.log; exit $$status

# FAIL DEMONSTRATION
# Partition sessions on broken inputs, each of which must stop with its own reason: a missing DEF, a DEF
# whose spare cells lost their names, a unit that matches no register, a SPEF that holds only its first 100 nets, and a
# period other than the constraints'. A top session must stop on a top gate that the layout lacks. The
# verdict must refuse a table that is cut short and a reference list that lost a pin.
READINESS_DEMO = $(READINESS_DIR)/demo
READINESS_SITE_DEF = $(READINESS_ROOT)/dpc_site/final/dpc_site.def
READINESS_SITE_SPEF = $(READINESS_ROOT)/dpc_site/eco.spef

# Arguments: case, expected message, extra settings, level
define readiness_fail_case
	@if $(MAKE) --no-print-directory readiness-demo-session READINESS_DEMO_CASE=$(1) READINESS_DEMO_SETTINGS="$(3)" \
	    READINESS_DEMO_LEVEL=$(if $(4),$(4),site) \
	    > $(READINESS_DEMO)/$(1).out 2>&1; then \
	    cat $(READINESS_DEMO)/$(1).out; echo "ECO READINESS FAIL DEMO FAIL: $(1) passed"; exit 1; \
	fi
	@grep -q '^ECO READINESS FAIL: .*$(2)' $(READINESS_DEMO)/$(1).out || \
	    { cat $(READINESS_DEMO)/$(1).out; echo "ECO READINESS FAIL DEMO FAIL: $(1) failed for another reason"; exit 1; }
	@echo "fail demo $(1): $$(grep -m1 '^ECO READINESS FAIL' $(READINESS_DEMO)/$(1).out)"

endef

READINESS_DEMO_LEVEL ?= site
.PHONY: readiness-demo-session
readiness-demo-session:
	$(call readiness_session,$(READINESS_DEMO_LEVEL),SS,$(READINESS_DEMO)/$(READINESS_DEMO_CASE).tsv,$(READINESS_DEMO)/$(READINESS_DEMO_CASE).log,$(READINESS_DEMO_SETTINGS))

eco-readiness-fail-demo:
	@rm -rf $(READINESS_DEMO)
	@mkdir -p $(READINESS_DEMO)
	@sed -e 's/\bspare_/unnamed_/g' $(READINESS_SITE_DEF) > $(READINESS_DEMO)/no_spares.def
	@awk '/^\*D_NET/ { nets++ } nets > 100 { exit } { print }' $(READINESS_SITE_SPEF) > $(READINESS_DEMO)/few_nets.spef
	$(call readiness_fail_case,missing_def,no layout file,READINESS_DEF=$(READINESS_DEMO)/missing.def)
	$(call readiness_fail_case,no_spares,no free two-input spare gate,READINESS_DEF=$(READINESS_DEMO)/no_spares.def)
	$(call readiness_fail_case,no_register,no register of ring_node,READINESS_UNITS='ring_node {^u_ring_nodes\.}')
	$(call readiness_fail_case,no_parasitics,without extracted parasitics,READINESS_SPEF=$(READINESS_DEMO)/few_nets.spef)
	$(call readiness_fail_case,period,the check asks for 888.888,READINESS_PERIOD=888.888)
	$(call readiness_fail_case,no_top_gate,no top gate u_top_gates.u_icg,READINESS_TOP_GATE=u_top_gates.u_icg,top)
	@test -f $(READINESS_DIR)/site_SS.tsv || { echo "ECO READINESS FAIL DEMO FAIL: run eco-readiness first"; exit 1; }
	@head -n -1 $(READINESS_DIR)/site_SS.tsv > $(READINESS_DEMO)/cut_SS.tsv
	@if READINESS_SESSION=verdict READINESS_TABLES="$(READINESS_DEMO)/cut_SS.tsv $(READINESS_DIR)/site_FF.tsv" \
	    READINESS_REPORT=$(READINESS_DEMO)/readiness.tsv tclsh tests/eco/readiness.tcl > $(READINESS_DEMO)/cut.out 2>&1; then \
	    cat $(READINESS_DEMO)/cut.out; echo "ECO READINESS FAIL DEMO FAIL: a cut table passed"; exit 1; \
	fi
	@grep -q '^ECO READINESS FAIL: .*cut short' $(READINESS_DEMO)/cut.out || \
	    { cat $(READINESS_DEMO)/cut.out; echo "ECO READINESS FAIL DEMO FAIL: the cut table failed for another reason"; exit 1; }
	@echo "fail demo cut_table: $$(grep -m1 '^ECO READINESS FAIL' $(READINESS_DEMO)/cut.out)"
	@test -f $(READINESS_REFERENCE) || { echo "ECO READINESS FAIL DEMO FAIL: no reference $(READINESS_REFERENCE)"; exit 1; }
	@awk '/ best .* cannot/ && !dropped { dropped = 1; next } { print }' $(READINESS_REFERENCE) > $(READINESS_DEMO)/reference.txt
	@if READINESS_SESSION=verdict READINESS_TABLES="$(READINESS_DIR)/site_SS.tsv $(READINESS_DIR)/site_FF.tsv" \
	    READINESS_REPORT=$(READINESS_DEMO)/reference.tsv READINESS_REFERENCE=$(READINESS_DEMO)/reference.txt \
	    tclsh tests/eco/readiness.tcl > $(READINESS_DEMO)/reference.out 2>&1; then \
	    cat $(READINESS_DEMO)/reference.out; echo "ECO READINESS FAIL DEMO FAIL: a reference without one of its pins passed"; exit 1; \
	fi
	@grep -q '^ECO READINESS FAIL: .*against its count' $(READINESS_DEMO)/reference.out || \
	    { cat $(READINESS_DEMO)/reference.out; echo "ECO READINESS FAIL DEMO FAIL: the cut reference failed for another reason"; exit 1; }
	@echo "fail demo cut_reference: $$(grep -m1 '^ECO READINESS FAIL' $(READINESS_DEMO)/reference.out)"
	@echo "ECO READINESS FAIL DEMO PASS: every broken input stopped the check with its reason"
