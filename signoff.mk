# SIGN-OFF
# Both levels are rebuilt from the committed files, the partition first because the top reads its views.
# Run as `make -k signoff`, so that every check runs and each failure is reported. A release run adds
# SIGNOFF_FLAGS=--record, which renews runs/signoff.csv from its figures. The sign-off's own jobs don't
# change its results, so they may use more cores than the layout's pinned thread count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

# Release 1.3's counter fix is part of the RTL, so no counter pin is patched on the spares of a full build,
# and the readiness check reads the room on every control register's D pin instead.
SPARES_ROOM_NOTE = release 1.3's counter fix is part of the RTL, and make eco-readiness reads the room on every control register's D pin

# An ECO's partition has the base's floorplan.
SITE_FLOORPLAN = $(if $(filter eco,$(LAYOUT)),$(ECO_BASE)/dpc_site,build/dpc_site)/floorplan.def

.PHONY: release-digests signoff signoff-site signoff-top own-site own-top handoff

signoff: signoff-site own-site signoff-top own-top handoff release-digests

# Release 2.1's partition (commit 1b6cdb5), rebuilt from the same sources, equals run R46's digests. Release
# 2.2 changes the partition, so the comparison is outside its sign-off run.
PARTITION_REFERENCE = flow/eco/R46_digests.txt
.PHONY: partition-unchanged
partition-unchanged: views
	python3 flow/eco/digest.py --root build --compare $(PARTITION_REFERENCE) $(filter dpc_site/%,$(BASE_FILES))

# Digests of the release's databases, for its record: each DEF's text, each GDS with its time stamps
# cleared and layer by layer, the netlists and the partition's views.
release-digests:
	python3 flow/eco/digest.py --root build --out build/release_digests.txt \
	    --command "make release-digests (signoff.mk) with flow/eco/digest.py" $(BASE_FILES)

signoff-site: views routed-picture $(if $(filter eco,$(LAYOUT)),eco-synth-site)
	signoff run $(SIGNOFF_CONFIGS)/dpc_site.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-site: final
	$(MAKE) checks CHECK_BUILD=build/checks/final CHECK_SITE_NETLIST=build/dpc_site/final/dpc_site.v \
	    CHECK_SITE_DEF=build/dpc_site/final/dpc_site.def
	python3 tests/floorplan_check.py --lef-dir $(PLATFORM_DIR)/lef --floorplan $(SITE_FLOORPLAN) \
	    --placed build/dpc_site/final/dpc_site.def --setup flow/dpc_site/setup.tcl
ifeq ($(LAYOUT),eco)
	$(MAKE) eco-checks-site
else
	$(MAKE) spares-site spares-fail-demo CHECK_BUILD=build/checks/final CHECK_SITE_DEF=build/dpc_site/final/dpc_site.def \
	    SPARES_SITE_ROOM_NOTE="$(SPARES_ROOM_NOTE)"
	$(MAKE) unit-tests unit-fail-demo UNIT_BUILD=build/checks/final/unit
	$(MAKE) bench-readout-fail-demo BENCH_CPU_OUT=build/checks/final/bench
endif

signoff-top: views top-final top-routed-picture $(if $(filter eco,$(LAYOUT_TOP)),eco-synth-top)
	signoff run $(SIGNOFF_CONFIGS)/dpc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-top: views top-final
	$(MAKE) checks-top gating-fail-demo-top scan-reset-fail-demo-top xprop-top-fail-demo CHECK_BUILD=build/checks/final CHECK_SITE_NETLIST=build/dpc_site/final/dpc_site.v \
	    CHECK_SITE_DEF=build/dpc_site/final/dpc_site.def \
	    CHECK_TOP_NETLIST=build/dpc_top/final/dpc_top.v CHECK_TOP_DEF=build/dpc_top/final/dpc_top.def \
	    CHECK_PARTITION_LEF=build/dpc_site/views/dpc_site.lef
	$(MAKE) top-floorplan-check top-flat-timing top-trunk-report top-trunk-fail-demo top-scan-en-arrival
ifeq ($(LAYOUT),eco)
	$(MAKE) eco-checks-top
else
	$(MAKE) spares-top CHECK_BUILD=build/checks/final CHECK_TOP_DEF=build/dpc_top/final/dpc_top.def \
	    SPARES_TOP_ROOM_NOTE="$(SPARES_ROOM_NOTE)"
	$(MAKE) eco-readiness eco-readiness-fail-demo READINESS_ROOT=build READINESS_DIR=build/checks/final/readiness
	$(MAKE) proofs PROOF_BUILD=build/checks/final/proofs
endif
	$(MAKE) top-flat-timing-slow-grade
	$(MAKE) timing-classes timing-classes-fail-demo CLASS_ROOT=build/signoff CLASS_STAGE=signoff CLASS_VIEWS=build/dpc_site/views \
	    CLASS_DIR=build/checks/final/timing_classes
	python3 tests/ir/ir_share.py --site build/signoff/dpc_site/report.json --top build/signoff/dpc_top/report.json

# HAND-OFF VIEWS
# The views come from the routed databases of both levels, and each corner's timing view from a session
# of its own. The kit has one set of RC rules, so the three corners' parasitics of a level are one
# extraction: the sign-off's where it was made on the same DEF, the router's otherwise. SPEF_SOURCES.txt
# says which. The constraints are regenerated and must equal the committed ones in constraints/handoff/.
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_MODES = func shift
HANDOFF_PARTITION_VIEWS = $(dir $(TOP_PARTITION_LEF))
HANDOFF_STA = sta
HANDOFF_DEMO_DIR ?= build/handoff_fail_demo
HANDOFF_CHECK = $(KLAYOUT_PYTHON) tests/handoff/check_views.py --platform $(PLATFORM_DIR) \
    --partition-views $(HANDOFF_PARTITION_VIEWS) --sta $(HANDOFF_STA) --jobs $(THREADS)

.PHONY: handoff-fail-demo

handoff: export DESIGN = dpc_top
handoff: export BUILD_DIR = build/dpc_top
handoff: export PARTITION_LEF = $(TOP_PARTITION_LEF)
handoff: export PARTITION_LIB = $(TOP_PARTITION_LIB)
handoff: export PARTITION_LIB_FAST = $(TOP_PARTITION_LIB_FAST)
handoff: top-final
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS)
	for level in dpc_top dpc_site; do \
	    HANDOFF_DB=build/$$level/eco.odb HANDOFF_NETLIST=$(HANDOFF_DIR)/$$level.v \
	        $(ROUTER) flow/dpc_top/handoff_views.tcl > $(HANDOFF_LOGS)/$$level.v.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$$level.v.log; exit 1; }; \
	done
	@echo "The kit has one set of RC rules (rcx_patterns.rules), so the slow, typical and fast SPEF of a level hold one extraction." \
	    > $(HANDOFF_DIR)/SPEF_SOURCES.txt
	@for level in dpc_top dpc_site; do \
	    signed=build/signoff/$$level; \
	    if [ -f $$signed/parasitics/SS.spef ] && cmp -s $$signed/layout/final.def build/$$level/final/$$level.def; then \
	        for corner in $(VIEW_CORNERS); do \
	            cp $$signed/parasitics/$${corner##*:}.spef $(HANDOFF_DIR)/$${level}_$${corner%%:*}.spef || exit 1; \
	            echo "$${level}_$${corner%%:*}.spef: the sign-off's extraction $$signed/parasitics/$${corner##*:}.spef (OpenROAD extract_parasitics with rcx_patterns.rules and the vias' resistance), made on a DEF identical to build/$$level/final/$$level.def" \
	                >> $(HANDOFF_DIR)/SPEF_SOURCES.txt; \
	        done; \
	    else \
	        for corner in $(VIEW_CORNERS); do \
	            cp build/$$level/eco.spef $(HANDOFF_DIR)/$${level}_$${corner%%:*}.spef || exit 1; \
	            echo "$${level}_$${corner%%:*}.spef: the flow's extraction build/$$level/eco.spef of the routed ECO stage (OpenROAD extract_parasitics with rcx_patterns.rules and the platform's via resistances, flow/common/extract.tcl), because no sign-off extraction of build/$$level/final/$$level.def was found" \
	                >> $(HANDOFF_DIR)/SPEF_SOURCES.txt; \
	        done; \
	    fi; \
	done
	for corner in $(VIEW_CORNERS); do \
	    view=$${corner%%:*}; \
	    HANDOFF_DB=build/dpc_top/eco.odb HANDOFF_CORNER=$$view HANDOFF_PROCESS=$${corner##*:} \
	        HANDOFF_PARTITION_LIB=$(HANDOFF_PARTITION_VIEWS)dpc_site_$$view.lib HANDOFF_SPEF=$(HANDOFF_DIR)/dpc_top_$$view.spef \
	        HANDOFF_CONSTRAINTS=constraints/dpc_top_func.sdc HANDOFF_LIBERTY=$(HANDOFF_DIR)/dpc_top_$$view.lib \
	        $(ROUTER) flow/dpc_top/handoff_views.tcl > $(HANDOFF_LOGS)/dpc_top_$$view.lib.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/dpc_top_$$view.lib.log; exit 1; }; \
	done
	VIEWS_DIR=$(HANDOFF_DIR) $(ROUTER) flow/common/views.tcl > $(HANDOFF_LOGS)/dpc_top.lef.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/dpc_top.lef.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/dpc_top/sram_abstract.py --gds build/dpc_top/final/dpc_top.gds --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    --macro fakeram_256x128 --partition dpc_site --out $(HANDOFF_DIR)/dpc_top.gds
	for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CONSTRAINTS=constraints/dpc_top_$$mode.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/dpc_top_slow.spef HANDOFF_SDC=$(HANDOFF_DIR)/dpc_top_$$mode.sdc \
	        $(ROUTER) scripts/write_handoff_sdc.tcl > $(HANDOFF_LOGS)/dpc_top_$$mode.sdc.log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/dpc_top_$$mode.sdc.log; exit 1; }; \
	    tail -n 1 $(HANDOFF_LOGS)/dpc_top_$$mode.sdc.log; \
	done
	@status=0; for mode in $(HANDOFF_MODES); do \
	    diff constraints/handoff/dpc_top_$$mode.sdc $(HANDOFF_DIR)/dpc_top_$$mode.sdc > $(HANDOFF_LOGS)/dpc_top_$$mode.sdc.diff || { \
	        echo "handoff: $(HANDOFF_DIR)/dpc_top_$$mode.sdc differs from constraints/handoff/dpc_top_$$mode.sdc (see $(HANDOFF_LOGS)/dpc_top_$$mode.sdc.diff); review it and commit the new file"; \
	        status=1; }; \
	done; exit $$status
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --work $(HANDOFF_LOGS)/check | tee $(HANDOFF_LOGS)/check_views.log
	@{ \
	    echo "dpc_top.gds: build/dpc_top/final/dpc_top.gds, which holds the kit's cells and build/dpc_site/final/dpc_site.gds, with the outline and pins of the kit's fakeram_256x128 abstract drawn into its empty cell"; \
	    echo "dpc_top.lef: abstract of build/dpc_top/eco.odb by flow/common/views.tcl, pins on the edges and obstructions on M1 to M7"; \
	    for corner in $(VIEW_CORNERS); do \
	        echo "dpc_top_$${corner%%:*}.lib: timing model of build/dpc_top/eco.odb with dpc_top_$${corner%%:*}.spef, the kit's $${corner##*:} cells, $(HANDOFF_PARTITION_VIEWS)dpc_site_$${corner%%:*}.lib and constraints/dpc_top_func.sdc (scan enable free, no driving cell), in a session of its own"; \
	    done; \
	    echo "dpc_top.v: build/dpc_top/eco.odb, the database of build/dpc_top/final, without fill and tap cells"; \
	    echo "dpc_site.v: build/dpc_site/eco.odb, the database of build/dpc_site/final, without fill and tap cells"; \
	    for level in dpc_top dpc_site; do for corner in $(VIEW_CORNERS); do \
	        echo "$${level}_$${corner%%:*}.spef: the extraction that SPEF_SOURCES.txt names"; \
	    done; done; \
	    for mode in $(HANDOFF_MODES); do \
	        echo "dpc_top_$$mode.sdc: constraints/dpc_top_$$mode.sdc by scripts/write_handoff_sdc.tcl on build/dpc_top/eco.odb and dpc_top_slow.spef, equal to constraints/handoff/dpc_top_$$mode.sdc"; \
	    done; \
	    echo "SPEF_SOURCES.txt: the extraction behind each SPEF"; \
	    echo "logs/: the sessions' logs and the report of tests/handoff/check_views.py"; \
	} > $(HANDOFF_DIR)/MANIFEST
	@ls -l $(HANDOFF_DIR)

# The check is run on copies of the views in which a LEF pin, a SPEF net and an SDC port have been broken,
# and must fail on exactly those.
handoff-fail-demo:
	tests/handoff/break_view.sh $(HANDOFF_DIR) $(HANDOFF_DEMO_DIR) $(HANDOFF_CHECK)
