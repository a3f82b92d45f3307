# PORT SHARES
# Each core_clk port group of the partition split, in flat timing of the routed top and its four copies,
# into the top's and the partition's share of the period (setup at SS, hold at FF), and the partition
# timed alone against the budgets of SHARES_SITE_SDC. The func sessions time every group but scan_en,
# which the flow sessions time with scan_en free. SHARES_BUDGETS is the SDC whose budgets the flat table
# lists beside the shares.
SHARES_ROOT ?= build
SHARES_DIR ?= build/port_shares
SHARES_BUDGETS ?= constraints/dpc_site_func.sdc
SHARES_SITE_SDC ?= constraints/dpc_site_func.sdc
SHARES_FLAT_ENV = FLAT_TOP_NETLIST=$(SHARES_ROOT)/dpc_top/final/dpc_top.v FLAT_TOP_SPEF=$(SHARES_ROOT)/dpc_top/eco.spef \
    FLAT_PARTITION_NETLIST=$(SHARES_ROOT)/dpc_site/final/dpc_site.v FLAT_PARTITION_SPEF=$(SHARES_ROOT)/dpc_site/eco.spef
SHARES_SITE_ENV = SHARES_SITE_NETLIST=$(SHARES_ROOT)/dpc_site/final/dpc_site.v SHARES_SITE_SPEF=$(SHARES_ROOT)/dpc_site/eco.spef \
    SHARES_SITE_SDC=$(SHARES_SITE_SDC)
SHARES_SESSIONS = $(foreach level,flat site,$(foreach mode,func flow,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))

shares_word = $(word $(2),$(subst _, ,$(1)))
shares_env = SHARES_LEVEL=$(call shares_word,$(1),1) SHARES_MODE=$(call shares_word,$(1),2) \
    SHARES_CORNER=$(call shares_word,$(1),3) SHARES_BUDGETS=$(SHARES_BUDGETS) SHARES_REPORT=$(SHARES_DIR)/$(1).rpt \
    $(if $(filter flat,$(call shares_word,$(1),1)),$(SHARES_FLAT_ENV),$(SHARES_SITE_ENV))

.PHONY: port-shares

# A report left from an earlier run is removed first, so that a session that fails leaves none.
port-shares:
	@mkdir -p $(SHARES_DIR)
	@rm -f $(foreach session,$(SHARES_SESSIONS),$(SHARES_DIR)/$(session).rpt)
	@status=0; \
	$(foreach session,$(SHARES_SESSIONS),$(call shares_env,$(session)) $(ROUTER) scripts/port_shares.tcl \
	    > $(SHARES_DIR)/$(session).log 2>&1 || status=1; \
	    grep -E '^(port shares|FAIL)' $(SHARES_DIR)/$(session).log || { echo "port shares $(session): no result"; status=1; }; \
	    test -f $(SHARES_DIR)/$(session).rpt || status=1;) \
	for report in $(foreach session,$(SHARES_SESSIONS),$(SHARES_DIR)/$(session).rpt); do \
	    test -f $$report && { echo; cat $$report; }; \
	done; exit $$status
