DESIGN ?= dpc_site
DESIGN_JSON ?= designs/$(DESIGN).json
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export DESIGN THREADS PLATFORM_DIR BUILD_DIR

.DEFAULT_GOAL := place

include tools/tools.mk
include tests/unit/unit.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC = constraints/$(DESIGN)_func.sdc
FLOW_COMMON = flow/common/setup.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/extract.tcl flow/$(DESIGN)/setup.tcl $(SDC)

# STAGES
# A stage runs again only when the content of its inputs or its command has changed. Its stamp holds a
# hash of both, and a stage that fails leaves no stamp.
define run_stage
	@mkdir -p $(BUILD_DIR)
	@hash=$$( { for file in $(2); do echo "$$file"; cat "$$file" || echo missing; done; echo '$(3)'; } | sha256sum | cut -c1-40); \
	if [ -f $(BUILD_DIR)/$(1).stamp ] && [ "$$(cat $(BUILD_DIR)/$(1).stamp)" = "$$hash" ] && [ -f $(4) ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD_DIR)/$(1).stamp; \
	    echo "$(1): running, log in $(BUILD_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    if ! ( $(3) ) > $(BUILD_DIR)/$(1).log 2>&1; then tail -n 25 $(BUILD_DIR)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo "$$hash" > $(BUILD_DIR)/$(1).stamp; \
	fi
endef

.PHONY: synth floorplan global place picture routed-picture ci-checks equivalence ci-site floorplan-check clock groute route eco final views \
    versions clean-site

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL file list in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/synth
	@printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/synth/sources.new
	@cmp -s $(BUILD_DIR)/synth/sources.new $(BUILD_DIR)/synth/sources.f || mv $(BUILD_DIR)/synth/sources.new $(BUILD_DIR)/synth/sources.f
	$(call run_stage,synth,$(RTL_FILES) $(BUILD_DIR)/synth/sources.f $(SYNTHESIS_SCRIPT) $(SDC),\
	    rm -rf $(BUILD_DIR)/synth/stages && \
	    SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(BUILD_DIR)/synth SYNTH_SOURCES=$(BUILD_DIR)/synth/sources.f \
	    SYNTH_SDC=$(SDC) SYNTH_MACRO_LIBS="" $(SYNTHESIS),$(BUILD_DIR)/synth/$(DESIGN).v)

floorplan: synth
	$(call run_stage,floorplan,$(BUILD_DIR)/synth/$(DESIGN).v $(FLOW_COMMON) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl,\
	    $(ROUTER) flow/$(DESIGN)/floorplan.tcl,$(BUILD_DIR)/floorplan.odb)

global: floorplan
	$(call run_stage,global,$(BUILD_DIR)/floorplan.odb $(FLOW_COMMON) flow/$(DESIGN)/place.tcl,\
	    PLACE_STEP=global $(ROUTER) flow/$(DESIGN)/place.tcl,$(BUILD_DIR)/global.odb)

place: global
	$(call run_stage,placed,$(BUILD_DIR)/global.odb $(FLOW_COMMON) flow/$(DESIGN)/place.tcl,\
	    PLACE_STEP=repair $(ROUTER) flow/$(DESIGN)/place.tcl,$(BUILD_DIR)/placed.odb)

clock: place
	$(call run_stage,clock,$(BUILD_DIR)/placed.odb $(FLOW_COMMON) flow/$(DESIGN)/clock.tcl,\
	    $(ROUTER) flow/$(DESIGN)/clock.tcl,$(BUILD_DIR)/clock.odb)

groute: clock
	$(call run_stage,groute,$(BUILD_DIR)/clock.odb $(FLOW_COMMON) flow/$(DESIGN)/groute.tcl,\
	    $(ROUTER) flow/$(DESIGN)/groute.tcl,$(BUILD_DIR)/groute.odb)

route: groute
	$(call run_stage,route,$(BUILD_DIR)/groute.odb $(FLOW_COMMON) flow/$(DESIGN)/route.tcl,\
	    $(ROUTER) flow/$(DESIGN)/route.tcl,$(BUILD_DIR)/route.odb)

eco: route
	$(call run_stage,eco,$(BUILD_DIR)/route.odb $(FLOW_COMMON) flow/$(DESIGN)/eco.tcl,\
	    $(ROUTER) flow/$(DESIGN)/eco.tcl,$(BUILD_DIR)/eco.odb)

# The GDS merges the kit's cell layouts into the routed DEF at run time.
FINAL_DIR = $(BUILD_DIR)/final
# A release is built in full from its sources (LAYOUT=full). A metal-only ECO takes its final views from the
# ECO stage on the base's database (LAYOUT=eco, and LAYOUT_TOP=eco for the top).
LAYOUT ?= full
LAYOUT_TOP ?= full
ifeq ($(LAYOUT),eco)
final: eco-site
else
final: eco
	$(call run_stage,final,$(BUILD_DIR)/eco.odb $(FLOW_COMMON) flow/common/final.tcl flow/common/merge_gds.py,\
	    mkdir -p $(FINAL_DIR) && FINAL_DIR=$(FINAL_DIR) $(ROUTER) flow/common/final.tcl && \
	    $(KLAYOUT_PYTHON) flow/common/merge_gds.py --platform $(PLATFORM_DIR) --def $(FINAL_DIR)/$(DESIGN).def \
	        --gds $(FINAL_DIR)/$(DESIGN).gds,$(FINAL_DIR)/$(DESIGN).gds)
endif

# Each corner's Liberty view comes from a session with that corner alone.
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow:SS typical:TT fast:FF
views: final
	$(call run_stage,views,$(BUILD_DIR)/eco.odb $(FLOW_COMMON) flow/common/views.tcl,\
	    mkdir -p $(VIEWS_DIR) && VIEWS_DIR=$(VIEWS_DIR) $(ROUTER) flow/common/views.tcl && \
	    for corner in $(VIEW_CORNERS); do \
	        VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$${corner%%:*} VIEW_CORNER=$${corner##*:} $(ROUTER) flow/common/views.tcl || exit 1; \
	    done,$(VIEWS_DIR)/$(DESIGN)_fast.lib)

# Pictures come from OpenROAD itself, because the router draws none.
# Spare clusters are boxed on the picture afterwards.
PICTURE_RESOLUTION ?= 0.2
PICTURE_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MARK_SPARES = $(KLAYOUT_PYTHON) flow/common/mark_spares.py --lef $(PICTURE_LEFS) --resolution $(PICTURE_RESOLUTION)

picture: place
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE=doc/images/$(DESIGN)_placed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    openroad -exit flow/common/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/picture.log; exit 1; }
	$(MARK_SPARES) --def $(BUILD_DIR)/placed.def --picture doc/images/$(DESIGN)_placed.png

routed-picture: final
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE=doc/images/$(DESIGN)_routed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    openroad -exit flow/common/picture.tcl > $(BUILD_DIR)/routed_picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/routed_picture.log; exit 1; }
	$(MARK_SPARES) --def $(FINAL_DIR)/$(DESIGN).def --picture doc/images/$(DESIGN)_routed.png \
	    $(if $(filter eco,$(LAYOUT)),--patch-nets $(BUILD_DIR)/eco_patch/patched_nets.txt --detail doc/images/$(DESIGN)_patch.png)

# CHECKS
ci-checks: global
	$(call run_stage,ci_checks,$(BUILD_DIR)/global.odb $(FLOW_COMMON) flow/common/checks.tcl $(LOG_CHECK),\
	    CHECK_STAGE=global $(ROUTER) flow/common/checks.tcl | tee $(BUILD_DIR)/checks_router.log && \
	    $(LOG_CHECK) $(BUILD_DIR)/checks_router.log,$(BUILD_DIR)/global.odb)

equivalence: global
	$(call run_stage,equivalence,$(BUILD_DIR)/global.v $(RTL_FILES) $(BUILD_DIR)/synth/sources.f $(EQUIVALENCE),\
	    $(EQUIVALENCE) $(DESIGN) $(BUILD_DIR)/synth/sources.f $(BUILD_DIR)/global.v $(BUILD_DIR)/synth/stages $(BUILD_DIR)/equivalence,\
	    $(BUILD_DIR)/global.v)

ci-site: ci-checks equivalence

floorplan-check: place
	python3 tests/floorplan_check.py --lef-dir $(PLATFORM_DIR)/lef --floorplan $(BUILD_DIR)/floorplan.def \
	    --placed $(BUILD_DIR)/placed.def --setup flow/$(DESIGN)/setup.tcl

versions:
	@$(TOOL_VERSIONS)

clean-site:
	rm -rf $(BUILD_DIR)

# CONTINUOUS INTEGRATION
-include flow/dpc_top.mk ci.mk signoff.mk tests/checks.mk tests/spares/spares.mk tests/proofs/proofs.mk scripts/timing_classes.mk
-include eco/eco.mk flow/eco/base.mk flow/eco/eco_stage.mk tests/eco/eco.mk tests/eco/slack.mk tests/eco/readiness.mk scripts/port_shares.mk scripts/area_by_unit.mk scripts/enable_table.mk tests/bench/bench.mk
