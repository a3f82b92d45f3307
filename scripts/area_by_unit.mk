# AREA BY UNIT
# Standard-cell area by unit and kind of cell, of two layouts and their synthesized netlists, one table
# set a level. AREA_BEFORE_ROOT and AREA_AFTER_ROOT hold dpc_site/ and dpc_top/ as the flow leaves them.
AREA_BEFORE_ROOT ?= build/baseline/R40
AREA_AFTER_ROOT ?= build
AREA_LABELS ?= before after
AREA_DIR ?= build/area
AREA_EXPAND ?= u_corr u_loop
AREA_LEF_DIR ?= $(PLATFORM_DIR)/lef

area_layout = $(AREA_$(1)_ROOT)/$(2)/final/$(2).def
area_partition_lef = $(AREA_$(1)_ROOT)/dpc_site/views/dpc_site.lef

# A metal-only ECO keeps its base's synthesis, which lies in the base stage's folder and not beside the layout.
AREA_BEFORE_SITE_SYNTH ?= $(AREA_BEFORE_ROOT)/dpc_site/synth/dpc_site.v
AREA_BEFORE_TOP_SYNTH ?= $(AREA_BEFORE_ROOT)/dpc_top/synth/dpc_top.v
AREA_AFTER_SITE_SYNTH ?= $(AREA_AFTER_ROOT)/dpc_site/synth/dpc_site.v
AREA_AFTER_TOP_SYNTH ?= $(AREA_AFTER_ROOT)/dpc_top/synth/dpc_top.v

AREA_SITE_ARGS = --level dpc_site --lef-dir $(AREA_LEF_DIR) --labels $(AREA_LABELS) --expand $(AREA_EXPAND) \
    --before $(call area_layout,BEFORE,dpc_site) --before-synthesis $(AREA_BEFORE_SITE_SYNTH) \
    --after $(call area_layout,AFTER,dpc_site) --after-synthesis $(AREA_AFTER_SITE_SYNTH)
AREA_TOP_ARGS = --level dpc_top --lef-dir $(AREA_LEF_DIR) --labels $(AREA_LABELS) \
    --before $(call area_layout,BEFORE,dpc_top) --before-synthesis $(AREA_BEFORE_TOP_SYNTH) \
    --before-lef $(call area_partition_lef,BEFORE) \
    --after $(call area_layout,AFTER,dpc_top) --after-synthesis $(AREA_AFTER_TOP_SYNTH) \
    --after-lef $(call area_partition_lef,AFTER)

.PHONY: area-by-unit area-by-unit-fail-demo

# The levels run one after the other, so a failure of either leaves its FAIL line in the summary.
area-by-unit:
	@mkdir -p $(AREA_DIR)
	@rm -f $(AREA_DIR)/dpc_site.txt $(AREA_DIR)/dpc_top.txt
	@status=0; \
	python3 scripts/area_by_unit.py $(AREA_SITE_ARGS) > $(AREA_DIR)/dpc_site.txt || status=1; \
	python3 scripts/area_by_unit.py $(AREA_TOP_ARGS) > $(AREA_DIR)/dpc_top.txt || status=1; \
	cat $(AREA_DIR)/dpc_site.txt; echo; cat $(AREA_DIR)/dpc_top.txt; exit $$status

# Each bad input must end in a FAIL line and a non-zero exit: a missing layout, a cell master that no
# LEF holds, and a DEF whose COMPONENTS section is empty.
AREA_DEMO = $(AREA_DIR)/fail_demo
AREA_DEMO_SITE = $(call area_layout,AFTER,dpc_site)

area-by-unit-fail-demo:
	@mkdir -p $(AREA_DEMO)
	sed '0,/ INVx1_ASAP7_75t_R / s// INVx1_ASAP7_75t_XX /' $(AREA_DEMO_SITE) > $(AREA_DEMO)/unknown_master.def
	sed '/^COMPONENTS /,/^END COMPONENTS/d; /^NETS /,/^END NETS/d' $(AREA_DEMO_SITE) > $(AREA_DEMO)/no_components.def
	@status=0; \
	for bad in missing unknown_master no_components; do \
	    python3 scripts/area_by_unit.py --level dpc_site --lef-dir $(AREA_LEF_DIR) --labels good $$bad \
	        --before $(AREA_DEMO_SITE) --after $(AREA_DEMO)/$$bad.def > $(AREA_DEMO)/$$bad.log 2>&1 && status=1; \
	    grep '^FAIL' $(AREA_DEMO)/$$bad.log || { echo "area by unit fail demo: $$bad gave no FAIL line"; status=1; }; \
	done; \
	test $$status = 0 && echo "area by unit fail demo: every bad input failed"; exit $$status
