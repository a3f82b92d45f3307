# CI
# Every landing runs the functional sign-off subsets of both levels (of the patched copy in a metal-only
# ECO), the partition's flow through global placement with its checks and equivalence proof, the early
# sign-off of both levels and the project's own checks. Each signoff run has its own folder, because a run empties its folder first.

CI_OUT = build/ci
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci ci-function-site ci-function-top ci-flow ci-early-site ci-early-top ci-own ci-unit ci-spares ci-proofs

ci: ci-function-site ci-function-top ci-flow ci-early-site ci-early-top ci-own ci-unit ci-spares ci-proofs
	@echo "CI PASS"

ci-function-site: $(if $(filter eco,$(LAYOUT)),eco-source)
	signoff run $(SIGNOFF_CONFIGS)/dpc_site.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(CI_OUT)/site-function

ci-function-top: $(if $(filter eco,$(LAYOUT)),eco-source)
	signoff run $(SIGNOFF_CONFIGS)/dpc_top.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(CI_OUT)/top-function

ci-flow: ci-site
	python3 tests/floorplan_check.py --lef-dir $(PLATFORM_DIR)/lef --floorplan build/dpc_site/floorplan.def \
	    --placed build/dpc_site/global.def --setup flow/dpc_site/setup.tcl

ci-spares: ci-site
	$(MAKE) spares-site spares-fail-demo CHECK_BUILD=$(CI_OUT) CHECK_SITE_DEF=build/dpc_site/global.def \
	    SPARES_SITE_ROOM_NOTE="$(SPARES_ROOM_NOTE)"

ci-early-site: ci-flow
	signoff run signoff/dpc_site.toml --early build/dpc_site/global.def -j $(THREADS) --out $(CI_OUT)/site-early

ci-early-top: BUILD_DIR = build/dpc_top_early
ci-early-top:
	$(MAKE) top-synth-early
	signoff run signoff/dpc_top.toml --early build/dpc_top_early/synth/dpc_top.v -j $(THREADS) --out $(CI_OUT)/top-early

ci-proofs:
	$(MAKE) proofs PROOF_BUILD=$(CI_OUT)/proofs

ci-unit: $(if $(filter eco,$(LAYOUT)),eco-source)
	$(MAKE) unit-tests unit-fail-demo UNIT_BUILD=$(CI_OUT)/unit
	$(MAKE) bench-readout-fail-demo BENCH_CPU_OUT=$(CI_OUT)/bench
	$(if $(filter eco,$(LAYOUT)),$(MAKE) eco-unit-tests BENCH_CPU_OUT=$(CI_OUT)/bench)

ci-own:
	python3 scripts/gen_trig_table.py --check
	tools/xprop.sh dpc_site
	tools/xprop_top.sh

# The early check of the top reads a netlist in which the partition is a black box, so CI needs no
# partition views.
top-synth-early: BUILD_DIR = build/dpc_top_early
top-synth-early:
	@mkdir -p build/dpc_top_early/synth
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > build/dpc_top_early/synth/sources.f
	$(call run_stage,synth_early,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') build/dpc_top_early/synth/sources.f tools/synth.tcl constraints/dpc_top_func.sdc,\
	    rm -rf build/dpc_top_early/synth/stages && \
	    SYNTH_TOP=dpc_top SYNTH_OUT=build/dpc_top_early/synth SYNTH_SOURCES=build/dpc_top_early/synth/sources.f \
	    SYNTH_SDC=constraints/dpc_top_func.sdc SYNTH_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib" \
	    SYNTH_BLACKBOX=dpc_site $(SYNTHESIS),build/dpc_top_early/synth/dpc_top.v)
