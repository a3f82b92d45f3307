# SIGN-OFF
# Both levels are rebuilt from the committed files, the partition first because the top reads its views.
# Run as `make -k signoff`, so that every check runs and each failure is reported.

.PHONY: signoff signoff-site signoff-top own-site own-top handoff

signoff: signoff-site own-site signoff-top own-top handoff

signoff-site: views routed-picture
	signoff run signoff/dpc_site.toml -j $(THREADS)

own-site: final
	$(MAKE) checks CHECK_BUILD=build/checks/final CHECK_SITE_NETLIST=build/dpc_site/final/dpc_site.v \
	    CHECK_SITE_DEF=build/dpc_site/final/dpc_site.def
	python3 tests/floorplan_check.py --lef-dir $(PLATFORM_DIR)/lef --floorplan build/dpc_site/floorplan.def \
	    --placed build/dpc_site/final/dpc_site.def --setup flow/dpc_site/setup.tcl

signoff-top: views top-final top-routed-picture
	signoff run signoff/dpc_top.toml -j $(THREADS)

own-top: views top-final
	$(MAKE) checks-top CHECK_BUILD=build/checks/final CHECK_SITE_NETLIST=build/dpc_site/final/dpc_site.v \
	    CHECK_TOP_NETLIST=build/dpc_top/final/dpc_top.v CHECK_TOP_DEF=build/dpc_top/final/dpc_top.def \
	    CHECK_PARTITION_LEF=build/dpc_site/views/dpc_site.lef
	$(MAKE) top-floorplan-check top-flat-timing top-trunk-report
	python3 tests/ir/ir_share.py --site build/signoff/dpc_site/report.json --top build/signoff/dpc_top/report.json

# HAND-OFF VIEWS
# The top's abstract and one Liberty view per corner, each corner from a session of its own, beside the
# GDS, netlist, parasitics and constraints. The kit has one set of RC rules, so one SPEF serves every corner.
HANDOFF_DIR = build/handoff

handoff: export DESIGN = dpc_top
handoff: export PARTITION_LEF = $(TOP_PARTITION_LEF)
handoff: export PARTITION_LIB = $(TOP_PARTITION_LIB)
handoff: top-final
	@mkdir -p $(HANDOFF_DIR) build/dpc_top/views
	VIEWS_DIR=build/dpc_top/views $(ROUTER) flow/common/views.tcl > build/dpc_top/views.log 2>&1
	for corner in $(VIEW_CORNERS); do \
	    VIEWS_DIR=build/dpc_top/views VIEW_NAME=$${corner%%:*} VIEW_CORNER=$${corner##*:} \
	        $(ROUTER) flow/common/views.tcl >> build/dpc_top/views.log 2>&1 || exit 1; \
	done
	cp build/dpc_top/final/dpc_top.gds build/dpc_top/final/dpc_top.v build/dpc_top/final/dpc_top.def $(HANDOFF_DIR)/
	cp build/dpc_top/views/dpc_top.lef build/dpc_top/views/dpc_top_*.lib $(HANDOFF_DIR)/
	cp build/dpc_top/eco.spef $(HANDOFF_DIR)/dpc_top.spef
	cp constraints/dpc_top_func.sdc constraints/dpc_top_shift.sdc $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)
