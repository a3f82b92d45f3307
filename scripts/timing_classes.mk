# TIMING CLASSES
# Slack by class of path, one session a level and corner, func mode, setup read at SS and hold at FF.
# CLASS_ROOT holds dpc_site/ and dpc_top/: the sign-off's folders (CLASS_STAGE=signoff) or the flow's
# build folders (CLASS_STAGE=final, eco, route, groute or placed). CLASS_PERIOD sets core_period before
# the constraints are read, and is left empty for their own.
CLASS_ROOT ?= build/signoff
CLASS_STAGE ?= signoff
CLASS_VIEWS ?= build/dpc_site/views
CLASS_DIR ?= build/timing_classes
CLASS_PERIOD ?=
CLASS_JOBS ?= 4
CLASS_LEVELS ?= site top flat
CLASS_TOP_GATE ?= u_top_gate.u_icg
CLASS_LIBERTY = $(CLASS_DIR)/liberty
CLASS_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(CLASS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# Placed and routed stages have no extraction, so their parasitics are estimated from the placement.
CLASS_PARASITICS ?= $(if $(filter placed groute route,$(CLASS_STAGE)),estimate,spef)
CLASS_CLOCKS ?= $(if $(filter placed,$(CLASS_STAGE)),ideal,propagated)

ifeq ($(CLASS_STAGE),signoff)
class_netlist = $(CLASS_ROOT)/$(1)/layout/final.v
class_spef = $(CLASS_ROOT)/$(1)/parasitics/$(2).spef
class_def = $(CLASS_ROOT)/$(1)/layout/final.def
else ifeq ($(CLASS_STAGE),final)
class_netlist = $(CLASS_ROOT)/$(1)/final/$(1).v
class_spef = $(CLASS_ROOT)/$(1)/eco.spef
class_def = $(CLASS_ROOT)/$(1)/final/$(1).def
else
class_netlist = $(CLASS_ROOT)/$(1)/$(CLASS_STAGE).v
class_spef = $(CLASS_ROOT)/$(1)/$(CLASS_STAGE).spef
class_def = $(CLASS_ROOT)/$(1)/$(CLASS_STAGE).def
endif
class_view = $(CLASS_VIEWS)/dpc_site_$(if $(filter SS,$(1)),slow,fast).lib

class_level = $(word 1,$(subst _, ,$(1)))
class_corner = $(word 2,$(subst _, ,$(1)))
class_design = $(if $(filter site,$(call class_level,$(1))),dpc_site,dpc_top)
class_env = CLASS_LEVEL=$(call class_level,$(1)) CLASS_CORNER=$(call class_corner,$(1)) CLASS_OUT=$(CLASS_DIR)/$(1) \
    CLASS_PERIOD=$(CLASS_PERIOD) CLASS_TOP_GATE=$(CLASS_TOP_GATE) CLASS_LIBERTY=$(CLASS_LIBERTY) CLASS_PARASITICS=$(CLASS_PARASITICS) CLASS_CLOCKS=$(CLASS_CLOCKS) \
    CLASS_NETLIST=$(call class_netlist,$(call class_design,$(1))) \
    CLASS_SPEF=$(call class_spef,$(call class_design,$(1)),$(call class_corner,$(1))) \
    CLASS_DEF=$(call class_def,$(call class_design,$(1))) \
    CLASS_PARTITION_NETLIST=$(call class_netlist,dpc_site) \
    CLASS_PARTITION_SPEF=$(call class_spef,dpc_site,$(call class_corner,$(1))) \
    CLASS_PARTITION_LEF=$(CLASS_VIEWS)/dpc_site.lef CLASS_PARTITION_LIB=$(call class_view,$(call class_corner,$(1)))

CLASS_SESSIONS = $(foreach level,$(CLASS_LEVELS),$(foreach corner,SS FF,$(level)_$(corner)))

.PHONY: timing-classes timing-classes-fail-demo

# A run-time copy of the sequential views without the condition on the clock gates' clock arc, which
# OpenSTA reads as no clock edge where an enable is tied high (the always-enabled gates).
$(CLASS_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(CLASS_LIBERTY)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "FAIL timing classes: no clock gate condition in $<"; exit 1; }
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Sessions run side by side, one thread each, at most CLASS_JOBS at once. A session that fails leaves no
# table, and the summary then fails on it.
timing-classes: $(CLASS_SEQ_LIBS)
	@mkdir -p $(CLASS_DIR)
	@rm -f $(foreach session,$(CLASS_SESSIONS),$(CLASS_DIR)/$(session).tsv)
	@printf '%s\n' $(foreach session,$(CLASS_SESSIONS),"$(call class_env,$(session)) $(ROUTER) scripts/timing_classes.tcl > $(CLASS_DIR)/$(session).log 2>&1; grep -E '^(timing classes|FAIL)' $(CLASS_DIR)/$(session).log") | \
	    xargs -d '\n' -P $(CLASS_JOBS) -I{} env THREADS=1 bash -c '{}' || true
	python3 scripts/timing_classes.py --dir $(CLASS_DIR) --levels $(CLASS_LEVELS) > $(CLASS_DIR)/classes.txt; \
	    status=$$?; cat $(CLASS_DIR)/classes.txt; exit $$status

# The partition's SS session on a SPEF with one loaded net taken out and on a missing netlist, the
# summary on a folder without the FF session, the top's SS session with a top gate that the netlist lacks,
# and the summary on the top's tables of a timing-classes run without the SS hold row of the top fine gate
# enables. Each must fail.
CLASS_DEMO = $(CLASS_DIR)/fail_demo
timing-classes-fail-demo: $(CLASS_SEQ_LIBS)
	@mkdir -p $(CLASS_DEMO)
	@rm -f $(CLASS_DEMO)/*.tsv
	python3 scripts/timing_classes.py --drop-net $(call class_spef,dpc_site,SS) $(CLASS_DEMO)/site_SS.spef
	@status=0; \
	THREADS=1 $(call class_env,site_SS) CLASS_OUT=$(CLASS_DEMO)/net CLASS_SPEF=$(CLASS_DEMO)/site_SS.spef \
	    $(ROUTER) scripts/timing_classes.tcl > $(CLASS_DEMO)/net.log 2>&1 && status=1; \
	grep '^FAIL' $(CLASS_DEMO)/net.log || status=1; \
	THREADS=1 $(call class_env,site_SS) CLASS_OUT=$(CLASS_DEMO)/file CLASS_NETLIST=$(CLASS_DEMO)/missing.v \
	    $(ROUTER) scripts/timing_classes.tcl > $(CLASS_DEMO)/file.log 2>&1 && status=1; \
	grep '^FAIL' $(CLASS_DEMO)/file.log || status=1; \
	THREADS=1 $(call class_env,site_SS) CLASS_OUT=$(CLASS_DEMO)/site_SS $(ROUTER) scripts/timing_classes.tcl > $(CLASS_DEMO)/site_SS.log 2>&1 || status=1; \
	python3 scripts/timing_classes.py --dir $(CLASS_DEMO) --levels site > $(CLASS_DEMO)/corner.txt 2>&1 && status=1; \
	grep '^FAIL' $(CLASS_DEMO)/corner.txt || status=1; \
	THREADS=1 $(call class_env,top_SS) CLASS_OUT=$(CLASS_DEMO)/top_gate CLASS_TOP_GATE=u_top_gates.u_icg \
	    $(ROUTER) scripts/timing_classes.tcl > $(CLASS_DEMO)/top_gate.log 2>&1 && status=1; \
	grep '^FAIL.*no top gate' $(CLASS_DEMO)/top_gate.log || status=1; \
	mkdir -p $(CLASS_DEMO)/top_hold; \
	if [ -f $(CLASS_DIR)/top_SS.tsv ] && [ -f $(CLASS_DIR)/top_FF.tsv ]; then \
	    python3 scripts/timing_classes.py --drop-class $(CLASS_DIR)/top_SS.tsv $(CLASS_DEMO)/top_hold/top_SS.tsv gate_top hold && \
	    cp $(CLASS_DIR)/top_FF.tsv $(CLASS_DEMO)/top_hold/top_FF.tsv && \
	    { python3 scripts/timing_classes.py --dir $(CLASS_DEMO)/top_hold --levels top > $(CLASS_DEMO)/top_hold.txt 2>&1 && status=1; \
	      grep '^FAIL.*no hold row of class gate_top' $(CLASS_DEMO)/top_hold.txt || status=1; } || status=1; \
	else echo "FAIL timing classes fail demo: run timing-classes first, for the top's tables"; status=1; fi; \
	if [ $$status = 0 ]; then echo "timing classes fail demo: every bad input failed"; else echo "FAIL timing classes fail demo: a bad input passed"; fi; \
	exit $$status
