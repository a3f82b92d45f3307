# METAL-ONLY ECO
# An ECO keeps the released design's RTL, benches and scripts as they are. Its RTL and test changes are
# patches in eco/, applied to a copy of the project's sources in build/eco/src, and its sign-off
# configurations in eco/signoff/ read design descriptions that point into that copy. Release 1.3's counter
# patches are part of the sources since release 2.0, so eco/ holds no patch now.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPY_PATHS = Makefile ci.mk signoff.mk design.json designs rtl tb tests tools scripts constraints flow
ECO_COPY_FILES = $(shell git ls-files $(ECO_COPY_PATHS) 2>/dev/null)
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SITE_DESIGN = $(ECO_DIR)/designs/dpc_site.json

.PHONY: eco-source eco-synth-site eco-synth-top eco-unit-tests

eco-source: BUILD_DIR = $(ECO_DIR)
eco-source:
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	$(call run_stage,eco_source,$(ECO_COPY_FILES) $(ECO_PATCHES) eco/remap.py,\
	    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	    tar -cf - $(ECO_COPY_FILES) | tar -xf - -C $(ECO_SRC) && \
	    for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; done && \
	    python3 eco/remap.py --copy $(ECO_SRC) --design $(ECO_SRC)/design.json --out $(ECO_DESIGN) && \
	    python3 eco/remap.py --copy $(ECO_SRC) --design $(ECO_SRC)/designs/dpc_site.json --out $(ECO_SITE_DESIGN),\
	    $(ECO_DESIGN))

# The patched RTL is synthesized only as the reference of the equivalence check.
eco-synth-site: eco-source
	$(MAKE) synth DESIGN=dpc_site DESIGN_JSON=$(ECO_SITE_DESIGN) BUILD_DIR=$(ECO_DIR)/dpc_site

eco-synth-top: eco-source
	$(MAKE) top-synth DESIGN_JSON=$(ECO_DESIGN) BUILD_DIR=$(ECO_DIR)/dpc_top

# The unit testbenches of the patched copy, run there and against the released RTL, on which they must fail.
eco-unit-tests: eco-source
	GIT_DIR=$(abspath .git) $(MAKE) -C $(ECO_SRC) unit-tests unit-fail-demo UNIT_BUILD=$(abspath $(ECO_DIR))/unit

# ECO LAYOUT
# The partition is patched first and its views written again, and the top is then patched with the new
# partition abstract, whose pins do not move.
ifeq ($(LAYOUT),eco)
eco-site: base
eco-top: base
ECO_PARTITION_VIEWS = build/dpc_site/views
SIGNOFF_CONFIGS = eco/signoff
ifeq ($(LAYOUT_TOP),full)
TOP_DESIGN_JSON = $(ECO_DESIGN)
SLACK_METAL_ONLY = site
top-synth: eco-source
endif
else
SIGNOFF_CONFIGS = signoff
endif

# OWN CHECKS OF THE ECO
# Before the patch, on the base: the gate lists written again and their function check, the patch's
# slack in both sessions, and the room per patched pin. After it: the comparison with the base, the spare
# cell report on the applied list, the unit testbenches and the fail demonstrations.
ECO_CHECKS = build/checks/eco
.PHONY: eco-checks-site eco-checks-top eco-room-table

eco-room-table:
	python3 tests/spares/room_table.py --slack $(SLACK_DIR)/patch_slack.tsv --levels $(SLACK_METAL_ONLY) \
	    --command "make eco-room-table (eco/eco.mk) with tests/spares/room_table.py" --out $(ECO_CHECKS)/patch_room.tsv
	@cmp -s $(ECO_CHECKS)/patch_room.tsv tests/spares/patch_room.tsv || \
	    { diff tests/spares/patch_room.tsv $(ECO_CHECKS)/patch_room.tsv | head -20; \
	      echo "eco-room-table: the room table differs from tests/spares/patch_room.tsv"; exit 1; }
	@echo "eco-room-table: tests/spares/patch_room.tsv is the slack table's"

eco-checks-site: eco-source
	$(MAKE) eco-patch-lists eco-patch-fail-demo
	$(MAKE) eco-patch-slack eco-patch-slack-fail-demo SLACK_BASE=$(ECO_BASE) SLACK_DIR=$(ECO_CHECKS)/slack
	$(MAKE) eco-room-table SLACK_DIR=$(ECO_CHECKS)/slack
	$(MAKE) spares-site spares-fail-demo CHECK_BUILD=$(ECO_CHECKS)/base CHECK_SITE_DEF=$(ECO_BASE)/dpc_site/final/dpc_site.def \
	    SPARES_SITE_SYNTH=$(ECO_BASE)/dpc_site/synth/dpc_site.v
	$(MAKE) eco-compare-site eco-fail-demo-site
	$(MAKE) spares-site CHECK_BUILD=$(ECO_CHECKS) CHECK_SITE_DEF=build/dpc_site/final/dpc_site.def \
	    SPARES_SITE_PATCH=flow/dpc_site/patch.tsv SPARES_SITE_SYNTH=$(ECO_BASE)/dpc_site/synth/dpc_site.v
	$(MAKE) eco-unit-tests bench-readout-fail-demo BENCH_CPU_OUT=$(ECO_CHECKS)/bench

eco-checks-top: eco-source
ifeq ($(LAYOUT_TOP),eco)
	$(MAKE) eco-compare-top eco-fail-demo-top
	$(MAKE) spares-top CHECK_BUILD=$(ECO_CHECKS) CHECK_TOP_DEF=build/dpc_top/final/dpc_top.def \
	    CHECK_PARTITION_LEF=build/dpc_site/views/dpc_site.lef SPARES_TOP_PATCH=flow/dpc_top/patch.tsv
else
	$(MAKE) spares-top CHECK_BUILD=$(ECO_CHECKS) CHECK_TOP_DEF=build/dpc_top/final/dpc_top.def \
	    CHECK_PARTITION_LEF=build/dpc_site/views/dpc_site.lef SPARES_TOP_ROOM_NOTE="the top is rebuilt in full, so no counter pin of it is patched on its spares"
endif
