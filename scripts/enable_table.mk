# ENABLE TABLE OF THE TOP'S FINE CLOCK GATES
# The top is synthesized into a folder of its own and its netlist runs the locked bench on the power
# check's workload, with the partitions as RTL and a counter on every clock gate and on the enable of every
# register that keeps its multiplexer. The table sets each group's duty against run R46's flop power.
# Run R46's synthesized top and the power tables of its sign-off are looked for under ENABLE_R46, which
# holds dpc_top/synth/ and signoff/dpc_top/power/ and signoff/dpc_site/power/ as run R46 left them.
ENABLE_BUILD ?= build/enable_table
ENABLE_TABLE ?= runs/excerpts/enable_table.txt
ENABLE_R46 ?= build/r46
ENABLE_R46_NETLIST ?= $(ENABLE_R46)/dpc_top/synth/dpc_top.v
ENABLE_R46_TOP_POWER ?= $(ENABLE_R46)/signoff/dpc_top/power/instances.tsv
ENABLE_R46_SITE_POWER ?= $(ENABLE_R46)/signoff/dpc_site/power/instances.tsv
ENABLE_TARGET_MW ?= 4.9

# The simulator builds the bench in two states, as the power check's activity run does (tools/tools.mk).
ENABLE_SIM = $(ENABLE_BUILD)/sim

ENABLE_LIBERTY = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ENABLE_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_PARTITION_LEF)

ENABLE_PREPARE = python3 scripts/enable_table.py prepare --netlist $(ENABLE_BUILD)/dpc_top/synth/dpc_top.v \
    --lef $(ENABLE_LEF) --liberty $(ENABLE_LIBERTY) --design $(TOP_DESIGN_JSON) --signoff signoff/dpc_top.toml \
    --out $(ENABLE_SIM)
enable_table_run = python3 scripts/enable_table.py table --groups $(ENABLE_SIM)/groups.json --run-log $(1) \
    --liberty $(ENABLE_LIBERTY) --r46-netlist $(ENABLE_R46_NETLIST) --r46-lef $(ENABLE_LEF) \
    --r46-top-power $(2) --r46-site-power $(ENABLE_R46_SITE_POWER) --target-mw $(ENABLE_TARGET_MW) --out $(3)

.PHONY: enable-table enable-table-fail-demo

enable-table:
	@for file in $(ENABLE_R46_NETLIST) $(ENABLE_R46_TOP_POWER) $(ENABLE_R46_SITE_POWER); do \
	    test -f $$file || { echo "ENABLE TABLE FAIL: missing run R46 file $$file (set ENABLE_R46)"; exit 1; }; done
	$(MAKE) --no-print-directory top-synth BUILD_DIR=$(ENABLE_BUILD)/dpc_top
	$(ENABLE_PREPARE)
	rm -rf $(ENABLE_SIM)/obj
	$(TWO_STATE_BUILD) --top-module dpc_top_tb -j $(THREADS) --Mdir $(ENABLE_SIM)/obj -o bench -f $(ENABLE_SIM)/sources.f \
	    > $(ENABLE_SIM)/build.log 2>&1 || { tail -n 20 $(ENABLE_SIM)/build.log; echo "ENABLE TABLE FAIL: bench build"; exit 1; }
	timeout 1200 $(ENABLE_SIM)/obj/bench $$(cat $(ENABLE_SIM)/plusargs.txt) > $(ENABLE_SIM)/run.log 2>&1 || \
	    { tail -n 20 $(ENABLE_SIM)/run.log; echo "ENABLE TABLE FAIL: workload run"; exit 1; }
	grep -E '^(RESULT|BENCH)' $(ENABLE_SIM)/run.log
	$(call enable_table_run,$(ENABLE_SIM)/run.log,$(ENABLE_R46_TOP_POWER),$(ENABLE_TABLE))

# The table is made again from copies of its inputs with one fault each, and must fail on exactly that:
# the count of one fine gate taken out of the run's log, and one transport stage flop taken out of run
# R46's power table.
ENABLE_DEMO = $(ENABLE_BUILD)/fail_demo
ENABLE_DEMO_FLOP = buffers[0].u_transport.word_out[0]$$

enable-table-fail-demo:
	@test -f $(ENABLE_SIM)/run.log -a -f $(ENABLE_SIM)/groups.json || { echo "enable table fail demo: run make enable-table first"; exit 1; }
	@mkdir -p $(ENABLE_DEMO)
	awk '!done && $$1 == "DUTY" && $$2 !~ /u_icg$$/ { done = 1; next } { print }' $(ENABLE_SIM)/run.log > $(ENABLE_DEMO)/no_gate_count.log
	awk -F'\t' '!done && index($$1, "$(ENABLE_DEMO_FLOP)") == 1 { done = 1; next } { print }' $(ENABLE_R46_TOP_POWER) \
	    > $(ENABLE_DEMO)/no_flop_power.tsv
	@status=0; \
	$(call enable_table_run,$(ENABLE_DEMO)/no_gate_count.log,$(ENABLE_R46_TOP_POWER),$(ENABLE_DEMO)/no_gate_count.txt) \
	    > $(ENABLE_DEMO)/no_gate_count.out 2>&1 && status=1; \
	grep 'ENABLE TABLE FAIL: gate .* duty not measured' $(ENABLE_DEMO)/no_gate_count.out || \
	    { cat $(ENABLE_DEMO)/no_gate_count.out; echo "enable table fail demo: the missing gate count gave no failure"; status=1; }; \
	$(call enable_table_run,$(ENABLE_SIM)/run.log,$(ENABLE_DEMO)/no_flop_power.tsv,$(ENABLE_DEMO)/no_flop_power.txt) \
	    > $(ENABLE_DEMO)/no_flop_power.out 2>&1 && status=1; \
	grep 'ENABLE TABLE FAIL: register .* missing from run R46' $(ENABLE_DEMO)/no_flop_power.out || \
	    { cat $(ENABLE_DEMO)/no_flop_power.out; echo "enable table fail demo: the missing flop gave no failure"; status=1; }; \
	test $$status = 0 && echo "ENABLE TABLE FAIL DEMO PASS: both damaged inputs failed"; exit $$status

# MEASURED SAVING OF THE FINE GATES
# Each gated group of the last make enable-table is looked up in a release's power table and set against
# run R46's. Both layouts' netlists are read beside their tables, to give each fine gate its flops and to
# find the clock buffers.
GATING_SAVING ?= build/gating_saving.txt
GATING_RELEASE_POWER ?= build/signoff/dpc_top/power/instances.tsv
GATING_RELEASE_NETLIST ?= build/dpc_top/final/dpc_top.v
GATING_RELEASE_NAME ?= release 2.1
GATING_RELEASE_SHORT ?= release
GATING_R46_POWER ?= $(ENABLE_R46_TOP_POWER)
GATING_R46_NETLIST ?= $(ENABLE_R46)/dpc_top/final/dpc_top.v

gating_saving_run = python3 scripts/enable_table.py measured --groups $(ENABLE_SIM)/groups.json --run-log $(ENABLE_SIM)/run.log \
    --lef $(ENABLE_LEF) --sdc constraints/dpc_top_func.sdc --r46-power $(1) --r46-netlist $(GATING_R46_NETLIST) \
    --r46-site-power $(ENABLE_R46_SITE_POWER) --release-power $(2) --release-netlist $(GATING_RELEASE_NETLIST) \
    --name "$(GATING_RELEASE_NAME)" --short "$(GATING_RELEASE_SHORT)" --out $(3)

.PHONY: gating-saving gating-saving-fail-demo

gating-saving:
	@test -f $(ENABLE_SIM)/run.log -a -f $(ENABLE_SIM)/groups.json || { echo "GATING SAVING FAIL: no enable table run in $(ENABLE_SIM) (run make enable-table first)"; exit 1; }
	$(call gating_saving_run,$(GATING_R46_POWER),$(GATING_RELEASE_POWER),$(GATING_SAVING))

# The measured saving is made again from copies of the power tables with one row taken out each, and must
# fail on exactly that: one fine gate out of the release's table, and the same transport stage flop out of
# the release's table and out of run R46's.
GATING_DEMO = $(ENABLE_BUILD)/gating_demo

gating-saving-fail-demo:
	@test -f $(ENABLE_SIM)/run.log -a -f $(ENABLE_SIM)/groups.json || { echo "gating saving fail demo: run make enable-table first"; exit 1; }
	@mkdir -p $(GATING_DEMO)
	awk -F'\t' '!done && $$2 ~ /^ICG/ && $$1 !~ /u_icg$$/ { done = 1; next } { print }' $(GATING_RELEASE_POWER) > $(GATING_DEMO)/no_gate.tsv
	awk -F'\t' '!done && index($$1, "$(ENABLE_DEMO_FLOP)") == 1 { done = 1; next } { print }' $(GATING_RELEASE_POWER) \
	    > $(GATING_DEMO)/no_release_flop.tsv
	awk -F'\t' '!done && index($$1, "$(ENABLE_DEMO_FLOP)") == 1 { done = 1; next } { print }' $(GATING_R46_POWER) \
	    > $(GATING_DEMO)/no_r46_flop.tsv
	@status=0; \
	$(call gating_saving_run,$(GATING_R46_POWER),$(GATING_DEMO)/no_gate.tsv,$(GATING_DEMO)/no_gate.txt) \
	    > $(GATING_DEMO)/no_gate.out 2>&1 && status=1; \
	grep 'ENABLE TABLE FAIL: group .* of fine gate .* is missing from .* power table' $(GATING_DEMO)/no_gate.out || \
	    { cat $(GATING_DEMO)/no_gate.out; echo "gating saving fail demo: the missing gate gave no failure"; status=1; }; \
	$(call gating_saving_run,$(GATING_R46_POWER),$(GATING_DEMO)/no_release_flop.tsv,$(GATING_DEMO)/no_release_flop.txt) \
	    > $(GATING_DEMO)/no_release_flop.out 2>&1 && status=1; \
	grep "ENABLE TABLE FAIL: register .* has no flop in $(GATING_RELEASE_NAME)'s power table" $(GATING_DEMO)/no_release_flop.out || \
	    { cat $(GATING_DEMO)/no_release_flop.out; echo "gating saving fail demo: the flop missing from the release gave no failure"; status=1; }; \
	$(call gating_saving_run,$(GATING_DEMO)/no_r46_flop.tsv,$(GATING_RELEASE_POWER),$(GATING_DEMO)/no_r46_flop.txt) \
	    > $(GATING_DEMO)/no_r46_flop.out 2>&1 && status=1; \
	grep "ENABLE TABLE FAIL: register .* has no flop in run R46's power table" $(GATING_DEMO)/no_r46_flop.out || \
	    { cat $(GATING_DEMO)/no_r46_flop.out; echo "gating saving fail demo: the flop missing from run R46 gave no failure"; status=1; }; \
	test $$status = 0 && echo "GATING SAVING FAIL DEMO PASS: all three damaged tables failed"; exit $$status
