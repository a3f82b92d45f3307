# TOP LEVEL
TOP_DESIGN_JSON ?= design.json
# The partition's views come from its own build. Until it writes them, other views can be named here.
TOP_PARTITION_LEF ?= build/dpc_site/views/dpc_site.lef
TOP_PARTITION_LIB ?= build/dpc_site/views/dpc_site_slow.lib
TOP_PARTITION_LIB_FAST ?= build/dpc_site/views/dpc_site_fast.lib
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TOP_PARTITION_LIB)
TOP_FLOW = $(FLOW_COMMON) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_PARTITION_LIB_FAST)

TOP_TARGETS = top-synth top-floorplan top-global top-place top-clock top-groute top-route top-eco top-final top-picture \
    top-routed-picture top-floorplan-check top-supply-vias-fail-demo \
    top-floorplan-fail-demo

.PHONY: $(TOP_TARGETS)

$(TOP_TARGETS): DESIGN = dpc_top
$(TOP_TARGETS): DESIGN_JSON = $(TOP_DESIGN_JSON)
$(TOP_TARGETS): BUILD_DIR = build/dpc_top
$(TOP_TARGETS): export PARTITION_LEF = $(TOP_PARTITION_LEF)
$(TOP_TARGETS): export PARTITION_LIB = $(TOP_PARTITION_LIB)
$(TOP_TARGETS): export PARTITION_LIB_FAST = $(TOP_PARTITION_LIB_FAST)

# The partition's Liberty cell takes the place of its RTL, which stays in the file list for sign-off.
top-synth:
	@test -n "$(RTL_FILES)" || { echo "top-synth: no RTL file list in $(DESIGN_JSON)"; exit 1; }
	@test -f $(TOP_PARTITION_LIB) || { echo "top-synth: no partition view $(TOP_PARTITION_LIB)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/synth
	@printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/synth/sources.new
	@cmp -s $(BUILD_DIR)/synth/sources.new $(BUILD_DIR)/synth/sources.f || mv $(BUILD_DIR)/synth/sources.new $(BUILD_DIR)/synth/sources.f
	$(call run_stage,synth,$(RTL_FILES) $(BUILD_DIR)/synth/sources.f tools/synth.tcl $(SDC) $(TOP_PARTITION_LIB),\
	    rm -rf $(BUILD_DIR)/synth/stages && \
	    SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(BUILD_DIR)/synth SYNTH_SOURCES=$(BUILD_DIR)/synth/sources.f \
	    SYNTH_SDC=$(SDC) SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTHESIS),$(BUILD_DIR)/synth/$(DESIGN).v)

# The stage fails where the grid generator left a via out (PDN-0110), besides the floorplan's own count of
# the SRAMs' supply vias.
top-floorplan: top-synth
	$(call run_stage,floorplan,$(BUILD_DIR)/synth/$(DESIGN).v $(TOP_FLOW) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/supply_vias.tcl flow/$(DESIGN)/pins.tcl,\
	    $(ROUTER) flow/$(DESIGN)/floorplan.tcl && \
	    if grep -q 'PDN-0110' $(BUILD_DIR)/floorplan.log; then echo "floorplan: the grid generator left vias out (PDN-0110)"; exit 1; fi,\
	    $(BUILD_DIR)/floorplan.odb)

# The floorplan's via count is run on the floorplan database as built and with one via taken out.
top-supply-vias-fail-demo: top-floorplan
	DEMO_FLOORPLAN=$(BUILD_DIR)/floorplan.odb $(ROUTER) tests/floorplan/supply_vias_demo.tcl > $(BUILD_DIR)/supply_vias_demo.log 2>&1; \
	    status=$$?; grep -E 'DEMO|short' $(BUILD_DIR)/supply_vias_demo.log; exit $$status

top-global: top-floorplan
	$(call run_stage,global,$(BUILD_DIR)/floorplan.odb $(TOP_FLOW) flow/$(DESIGN)/place.tcl,\
	    PLACE_STEP=global $(ROUTER) flow/$(DESIGN)/place.tcl,$(BUILD_DIR)/global.odb)

top-place: top-global
	$(call run_stage,placed,$(BUILD_DIR)/global.odb $(TOP_FLOW) flow/$(DESIGN)/place.tcl,\
	    PLACE_STEP=repair $(ROUTER) flow/$(DESIGN)/place.tcl,$(BUILD_DIR)/placed.odb)

top-clock: top-place
	$(call run_stage,clock,$(BUILD_DIR)/placed.odb $(TOP_FLOW) flow/$(DESIGN)/clock.tcl,\
	    $(ROUTER) flow/$(DESIGN)/clock.tcl,$(BUILD_DIR)/clock.odb)

top-groute: top-clock
	$(call run_stage,groute,$(BUILD_DIR)/clock.odb $(TOP_FLOW) flow/$(DESIGN)/groute.tcl,\
	    $(ROUTER) flow/$(DESIGN)/groute.tcl,$(BUILD_DIR)/groute.odb)

top-route: top-groute
	$(call run_stage,route,$(BUILD_DIR)/groute.odb $(TOP_FLOW) flow/$(DESIGN)/route.tcl,\
	    $(ROUTER) flow/$(DESIGN)/route.tcl,$(BUILD_DIR)/route.odb)

top-eco: top-route
	$(call run_stage,eco,$(BUILD_DIR)/route.odb $(TOP_FLOW) flow/$(DESIGN)/eco.tcl,\
	    $(ROUTER) flow/$(DESIGN)/eco.tcl,$(BUILD_DIR)/eco.odb)

# The GDS takes the kit's cell layouts and the partition's GDS at run time and copies neither. The kit has
# no layout for the SRAM, whose cell stays empty.
TOP_PARTITION_GDS ?= build/dpc_site/final/dpc_site.gds
ifeq ($(LAYOUT_TOP),eco)
top-final: eco-top
else
top-final: top-eco
	$(call run_stage,final,$(BUILD_DIR)/eco.odb $(TOP_FLOW) flow/common/final.tcl flow/$(DESIGN)/merge_gds.py $(TOP_PARTITION_GDS),\
	    mkdir -p $(FINAL_DIR) && FINAL_DIR=$(FINAL_DIR) $(ROUTER) flow/common/final.tcl && \
	    $(KLAYOUT_PYTHON) flow/$(DESIGN)/merge_gds.py --platform $(PLATFORM_DIR) --def $(FINAL_DIR)/$(DESIGN).def \
	        --partition-lef $(TOP_PARTITION_LEF) --partition-gds $(TOP_PARTITION_GDS) --gds $(FINAL_DIR)/$(DESIGN).gds,\
	    $(FINAL_DIR)/$(DESIGN).gds)
endif

# The picture comes from OpenROAD itself, because the router draws none.
TOP_PICTURE_RESOLUTION = 0.25
MARK_SPARES_TOP = $(KLAYOUT_PYTHON) flow/common/mark_spares.py --lef $(PICTURE_LEFS) --resolution $(TOP_PICTURE_RESOLUTION)

top-picture: top-place
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE=doc/images/$(DESIGN)_placed.png PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	    openroad -exit flow/$(DESIGN)/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/picture.log; exit 1; }
	$(MARK_SPARES_TOP) --def $(BUILD_DIR)/placed.def --picture doc/images/$(DESIGN)_placed.png

top-routed-picture: top-final
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE=doc/images/$(DESIGN)_routed.png PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) \
	    openroad -exit flow/$(DESIGN)/picture.tcl > $(BUILD_DIR)/routed_picture.log 2>&1 || { tail -n 20 $(BUILD_DIR)/routed_picture.log; exit 1; }
	$(MARK_SPARES_TOP) --def $(FINAL_DIR)/$(DESIGN).def --picture doc/images/$(DESIGN)_routed.png

TOP_CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_PARTITION_LEF)

top-floorplan-check: top-place
	python3 tests/floorplan_check_top.py --lef $(TOP_CHECK_LEFS) \
	    --floorplan $(BUILD_DIR)/floorplan.def --placed $(BUILD_DIR)/placed.def --setup flow/$(DESIGN)/setup.tcl

# The check is run on the placed DEF and on copies with one floorplan fault each.
top-floorplan-fail-demo: top-place
	python3 tests/floorplan/fail_demo_top.py --lef $(TOP_CHECK_LEFS) --work $(BUILD_DIR)/floorplan_demo \
	    --floorplan $(BUILD_DIR)/floorplan.def --placed $(BUILD_DIR)/placed.def --setup flow/$(DESIGN)/setup.tcl

# FLAT TIMING
# The routed top and four copies of the routed partition, each with its own parasitics, one corner and
# one mode a session.
FLAT_DIR = build/dpc_top/flat
FLAT_TOP_NETLIST ?= build/dpc_top/final/dpc_top.v
FLAT_TOP_SPEF ?= build/dpc_top/eco.spef
FLAT_PARTITION_NETLIST ?= build/dpc_site/final/dpc_site.v
FLAT_PARTITION_SPEF ?= build/dpc_site/eco.spef
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)

.PHONY: top-flat-timing top-flat-timing-slow-grade top-trunk-report top-trunk-fail-demo top-scan-en-arrival

# FLAT_PERIOD, empty by default, sets core_clk in ps in place of the constraints' own.
FLAT_PERIOD ?=
FLAT_REPORT_ONLY ?= 0
top-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for corner in SS FF; do for mode in func shift; do \
	    $(FLAT_ENV) FLAT_PERIOD=$(FLAT_PERIOD) FLAT_REPORT_ONLY=$(FLAT_REPORT_ONLY) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	        FLAT_REPORT=$(FLAT_DIR)/timing_$${mode}_$$corner.rpt \
	        $(ROUTER) tests/flat/flat_timing.tcl > $(FLAT_DIR)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(flat timing|FAIL)' $(FLAT_DIR)/timing_$${mode}_$$corner.log || { echo "flat timing $$mode $$corner: no result"; status=1; }; \
	done; done; exit $$status

# The 1.125 GHz plan of release 1.3, beside the normal run: a report in a folder of its own, which fails
# only where a session gives no result.
FLAT_SLOW_GRADE_DIR ?= build/dpc_top/flat_slow_grade
top-flat-timing-slow-grade:
	@$(MAKE) --no-print-directory top-flat-timing FLAT_PERIOD=888.888 FLAT_REPORT_ONLY=1 FLAT_DIR=$(FLAT_SLOW_GRADE_DIR)

# The four trunk reports run side by side with one thread each, and the summary judges them together. A
# report left from an earlier run is removed first, so that a session that stops early leaves none.
# The report reads the sign-off's parasitics of each corner, once the sign-off's layout is known to be the
# routed one. TRUNK_PARASITICS=flow takes the router's extraction instead, for a look before sign-off.
TRUNK_REPORTS = $(foreach corner,SS FF,$(foreach mode,func shift,$(FLAT_DIR)/trunk_$(mode)_$(corner).rpt))
TRUNK_PARASITICS ?= signoff
TRUNK_SRAM_LEAVES = build/dpc_top/sram_leaves.txt
ifeq ($(TRUNK_PARASITICS),signoff)
TRUNK_SPEF = FLAT_TOP_SPEF=build/signoff/dpc_top/parasitics/$$corner.spef \
    FLAT_PARTITION_SPEF=build/signoff/dpc_site/parasitics/$$corner.spef
TRUNK_LAYOUTS = cmp -s build/signoff/dpc_top/layout/final.def build/dpc_top/final/dpc_top.def && \
    cmp -s build/signoff/dpc_site/layout/final.def build/dpc_site/final/dpc_site.def
else
TRUNK_SPEF =
TRUNK_LAYOUTS = true
endif

top-trunk-report:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(TRUNK_REPORTS) $(FLAT_DIR)/trunk_summary.rpt
	@$(TRUNK_LAYOUTS) || { echo "trunk report: the sign-off's layouts are not the routed ones, so its parasitics don't apply"; exit 1; }
	@for corner in SS FF; do for mode in func shift; do \
	    ( $(FLAT_ENV) $(TRUNK_SPEF) TRUNK_SRAM_LEAVES=$(TRUNK_SRAM_LEAVES) THREADS=1 FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	        TRUNK_REPORT=$(FLAT_DIR)/trunk_$${mode}_$$corner.rpt \
	        $(ROUTER) tests/clock/trunk_report.tcl > $(FLAT_DIR)/trunk_$${mode}_$$corner.log 2>&1 ) & \
	done; done; wait
	@status=0; for corner in SS FF; do for mode in func shift; do \
	    grep -E '^trunk report' $(FLAT_DIR)/trunk_$${mode}_$$corner.log || { echo "trunk report $$mode $$corner: no result"; status=1; }; \
	done; done; \
	tclsh tests/clock/trunk_summary.tcl $(FLAT_DIR)/trunk_summary.rpt $(TRUNK_REPORTS) > $(FLAT_DIR)/trunk_summary.log || status=1; \
	cat $(FLAT_DIR)/trunk_summary.rpt 2>/dev/null || cat $(FLAT_DIR)/trunk_summary.log; exit $$status

# The scan_en tree measured flat at SS and FF with the sign-off's parasitics, for the integration notes.
# It reports each corner's latest and earliest arrival and fails only when it can't measure.
SCAN_EN_REPORTS = $(foreach corner,SS FF,$(FLAT_DIR)/scan_en_$(corner).rpt)

top-scan-en-arrival:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(SCAN_EN_REPORTS)
	@$(TRUNK_LAYOUTS) || { echo "scan_en arrival: the sign-off's layouts are not the routed ones, so its parasitics don't apply"; exit 1; }
	@status=0; for corner in SS FF; do \
	    $(FLAT_ENV) $(TRUNK_SPEF) FLAT_CORNER=$$corner SCAN_EN_REPORT=$(FLAT_DIR)/scan_en_$$corner.rpt \
	        $(ROUTER) tests/flat/scan_en_arrival.tcl > $(FLAT_DIR)/scan_en_$$corner.log 2>&1 || status=1; \
	    grep -E '^(scan_en arrival|FAIL)' $(FLAT_DIR)/scan_en_$$corner.log || { echo "scan_en arrival $$corner: no result"; status=1; }; \
	done; exit $$status

# The report is run on copies of the netlists with one fault each, at SS in the functional mode, and must
# report each fault that the unchanged netlists don't show. The summary is given two damaged reports.
top-trunk-fail-demo:
	python3 tests/clock/fail_demo.py --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	    --partition-netlist $(FLAT_PARTITION_NETLIST) --partition-spef $(FLAT_PARTITION_SPEF) --router "$(ROUTER)" \
	    --sram-leaves $(TRUNK_SRAM_LEAVES) --jobs $(THREADS) --work $(FLAT_DIR)/trunk_demo
