# METAL-ONLY ECO
# The base's routed database takes the gate list's connections, the patched nets alone are routed again,
# and the result is written where the flow leaves a level's eco.odb, eco.spef and final views.
ECO_BASE ?= build/base/src/build
ECO_PATCH_SITE ?= flow/dpc_site/patch.tsv
ECO_PATCH_TOP ?= flow/dpc_top/patch.tsv
ECO_BUILD_SITE ?= build/dpc_site
ECO_BUILD_TOP ?= build/dpc_top

# The top reads the partition's views of the base, whose pins the patch does not move, and merges the
# patched partition's GDS.
ECO_PARTITION_VIEWS ?= $(ECO_BASE)/dpc_site/views
ECO_PARTITION_GDS ?= $(ECO_BUILD_SITE)/final/dpc_site.gds

ECO_SCRIPTS = flow/common/eco_patch.tcl flow/eco/def_entries.py flow/eco/splice.py
ECO_WORK = $(BUILD_DIR)/eco_patch
ECO_COMPARE = python3 flow/eco/compare_base.py --base $(ECO_BASE)/$(DESIGN)/final/$(DESIGN).def \
    --new $(BUILD_DIR)/final/$(DESIGN).def --patch $(ECO_PATCH)

.PHONY: eco-site eco-top eco-compare-site eco-compare-top eco-fail-demo-site eco-fail-demo-top

eco-site eco-compare-site eco-fail-demo-site: DESIGN = dpc_site
eco-site eco-compare-site eco-fail-demo-site: BUILD_DIR = $(ECO_BUILD_SITE)
eco-site eco-compare-site eco-fail-demo-site: ECO_PATCH = $(ECO_PATCH_SITE)
eco-top eco-compare-top eco-fail-demo-top: DESIGN = dpc_top
eco-top eco-compare-top eco-fail-demo-top: BUILD_DIR = $(ECO_BUILD_TOP)
eco-top eco-compare-top eco-fail-demo-top: ECO_PATCH = $(ECO_PATCH_TOP)
eco-top eco-fail-demo-top: export PARTITION_LEF = $(ECO_PARTITION_VIEWS)/dpc_site.lef
eco-top eco-fail-demo-top: export PARTITION_LIB = $(ECO_PARTITION_VIEWS)/dpc_site_slow.lib
eco-top eco-fail-demo-top: export PARTITION_LIB_FAST = $(ECO_PARTITION_VIEWS)/dpc_site_fast.lib

ECO_TOP_VIEWS = $(ECO_PARTITION_VIEWS)/dpc_site.lef $(ECO_PARTITION_VIEWS)/dpc_site_slow.lib \
    $(ECO_PARTITION_VIEWS)/dpc_site_fast.lib

# STAGES
# Apply checks the gate list against the base and writes the patched DEF, route holds every other net and
# routes the patched ones, and splice puts their wiring into the patched DEF, from which the database, its
# extraction and the final views are written.
define eco_stages
	@test -f $(ECO_PATCH) || { echo "eco: no gate list $(ECO_PATCH)"; exit 1; }
	$(call run_stage,eco_apply,$(ECO_BASE)/$(DESIGN)/eco.odb $(ECO_PATCH) $(ECO_SCRIPTS) $(FLOW_COMMON) $(1),\
	    ECO_STEP=apply ECO_WORK=$(ECO_WORK) ECO_BASE_ODB=$(ECO_BASE)/$(DESIGN)/eco.odb ECO_PATCH=$(ECO_PATCH) \
	        $(ROUTER) flow/common/eco_patch.tcl,$(ECO_WORK)/patched.def)
	$(call run_stage,eco_route,$(ECO_WORK)/patched.def $(ECO_WORK)/patched_nets.txt $(ECO_SCRIPTS) $(FLOW_COMMON) $(1),\
	    ECO_STEP=route ECO_WORK=$(ECO_WORK) $(ROUTER) flow/common/eco_patch.tcl,$(ECO_WORK)/routed.def)
	@grep -E '^eco route' $(BUILD_DIR)/eco_route.log
	$(call run_stage,eco_splice,$(ECO_WORK)/patched.def $(ECO_WORK)/routed.def $(ECO_WORK)/dont_touch.txt $(ECO_SCRIPTS) \
	    $(FLOW_COMMON) $(1),\
	    python3 flow/eco/splice.py --patched $(ECO_WORK)/patched.def --routed $(ECO_WORK)/routed.def \
	        --nets $(ECO_WORK)/patched_nets.txt --out $(ECO_WORK)/spliced.def && \
	    ECO_STEP=final ECO_WORK=$(ECO_WORK) ECO_SPLICED_DEF=$(ECO_WORK)/spliced.def $(ROUTER) flow/common/eco_patch.tcl,\
	    $(BUILD_DIR)/eco.odb)
endef

# The final views are written from the patched database as the flow's final stage writes them.
eco-site:
	$(call eco_stages)
	$(call run_stage,eco_final,$(BUILD_DIR)/eco.odb $(FLOW_COMMON) flow/common/final.tcl flow/common/merge_gds.py,\
	    mkdir -p $(BUILD_DIR)/final && FINAL_DIR=$(BUILD_DIR)/final $(ROUTER) flow/common/final.tcl && \
	    $(KLAYOUT_PYTHON) flow/common/merge_gds.py --platform $(PLATFORM_DIR) --def $(BUILD_DIR)/final/$(DESIGN).def \
	        --gds $(BUILD_DIR)/final/$(DESIGN).gds,$(BUILD_DIR)/final/$(DESIGN).gds)
	$(ECO_COMPARE) | tee $(BUILD_DIR)/eco_compare.log

eco-top:
	$(call eco_stages,$(ECO_TOP_VIEWS))
	@test -f $(ECO_PARTITION_GDS) || { echo "eco: no partition GDS $(ECO_PARTITION_GDS)"; exit 1; }
	$(call run_stage,eco_final,$(BUILD_DIR)/eco.odb $(FLOW_COMMON) $(ECO_TOP_VIEWS) flow/common/final.tcl \
	    flow/$(DESIGN)/merge_gds.py $(ECO_PARTITION_GDS),\
	    mkdir -p $(BUILD_DIR)/final && FINAL_DIR=$(BUILD_DIR)/final $(ROUTER) flow/common/final.tcl && \
	    $(KLAYOUT_PYTHON) flow/$(DESIGN)/merge_gds.py --platform $(PLATFORM_DIR) --def $(BUILD_DIR)/final/$(DESIGN).def \
	        --partition-lef $(PARTITION_LEF) --partition-gds $(ECO_PARTITION_GDS) --gds $(BUILD_DIR)/final/$(DESIGN).gds,\
	    $(BUILD_DIR)/final/$(DESIGN).gds)
	$(ECO_COMPARE) | tee $(BUILD_DIR)/eco_compare.log

# COMPARISON WITH THE BASE
eco-compare-site eco-compare-top:
	$(ECO_COMPARE)

# FAIL DEMONSTRATIONS
# The gate list check must refuse a list with one wrong base net, the route must fail on a router marker
# against a held net, and the comparison must fail on each copy of the patched DEF with one change outside
# the patch. They run on a level whose stage has run.
ECO_DEMO = $(BUILD_DIR)/eco_demo

define eco_fail_demos
	@rm -rf $(ECO_DEMO) && mkdir -p $(ECO_DEMO)
	@awk -F '\t' -v OFS='\t' '!/^#/ && NF == 7 && !done { $$7 = "eco_demo_wrong"; done = 1 } { print }' \
	    $(ECO_PATCH) > $(ECO_DEMO)/wrong_base.tsv
	@if ECO_STEP=apply ECO_WORK=$(ECO_DEMO)/apply ECO_BASE_ODB=$(ECO_BASE)/$(DESIGN)/eco.odb \
	    ECO_PATCH=$(ECO_DEMO)/wrong_base.tsv $(ROUTER) flow/common/eco_patch.tcl > $(ECO_DEMO)/apply.log 2>&1; then \
	    echo "DEMO gate list with a wrong base net: MISSED"; exit 1; fi; \
	if ! grep -q 'the list says eco_demo_wrong' $(ECO_DEMO)/apply.log; then \
	    echo "DEMO gate list with a wrong base net: failed for another reason"; \
	    tail -n 3 $(ECO_DEMO)/apply.log; exit 1; fi; \
	echo "DEMO gate list with a wrong base net: caught"; grep -m 1 -o 'gate list line.*' $(ECO_DEMO)/apply.log
	@if ! ECO_WORK=$(ECO_WORK) ECO_DEMO_WORK=$(ECO_DEMO)/route $(ROUTER) flow/eco/route_fail_demo.tcl \
	    > $(ECO_DEMO)/short.log 2>&1; then \
	    echo "DEMO route: the short could not be drawn"; tail -n 3 $(ECO_DEMO)/short.log; exit 1; fi
	@if ECO_STEP=route ECO_WORK=$(ECO_DEMO)/route $(ROUTER) flow/common/eco_patch.tcl > $(ECO_DEMO)/route.log 2>&1; then \
	    echo "DEMO route with a short against a held net: MISSED"; exit 1; fi; \
	if ! grep -q 'the router left' $(ECO_DEMO)/route.log; then \
	    echo "DEMO route with a short against a held net: failed for another reason"; \
	    tail -n 3 $(ECO_DEMO)/route.log; exit 1; fi; \
	echo "DEMO route with a short against a held net: caught"; \
	grep -h -E '^route demo|^eco route' $(ECO_DEMO)/short.log $(ECO_DEMO)/route.log
	python3 flow/eco/compare_fail_demo.py --base $(ECO_BASE)/$(DESIGN)/final/$(DESIGN).def \
	    --new $(BUILD_DIR)/final/$(DESIGN).def --patch $(ECO_PATCH) --work $(ECO_DEMO)/compare
endef

eco-fail-demo-site:
	$(call eco_fail_demos)

eco-fail-demo-top:
	$(call eco_fail_demos)
