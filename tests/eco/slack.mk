# PATCH SLACK
# The counter patch's connections are applied to the base in a session of each level's sign-off kind and
# in flat timing, at SS for setup and at FF for hold. The partition and top sessions measure the planned
# wires from the base's DEF, and the flat sessions read those lengths, so they run first.
SLACK_BASE ?= build
# The base's own extraction: the kit has one set of RC rules, and the sign-off's extraction of the same DEF
# equals it but for its date line.
SLACK_SITE_SPEF ?= $(SLACK_BASE)/dpc_site/eco.spef
SLACK_TOP_SPEF ?= $(SLACK_BASE)/dpc_top/eco.spef
SLACK_DIR ?= build/eco/slack
SLACK_LENGTHS ?= 5 10 20 40
SLACK_TOP_PATCH ?= flow/dpc_top/patch.tsv
# Levels that the release patches on the metal layers; a miss on another level is reported, not failed.
SLACK_METAL_ONLY ?= site top
SLACK_SITE_PATCH ?= flow/dpc_site/patch.tsv
SLACK_SESSIONS = $(foreach corner,SS FF,$(foreach session,site top flat,$(SLACK_DIR)/$(session)_$(corner).tsv))

SLACK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SLACK_LENGTHS="$(SLACK_LENGTHS)" \
    SLACK_TOP_PATCH=$(SLACK_TOP_PATCH) SLACK_SITE_PATCH=$(SLACK_SITE_PATCH) \
    SLACK_TOP_WIRES=$(SLACK_DIR)/wires_top.tsv SLACK_SITE_WIRES=$(SLACK_DIR)/wires_site.tsv
SLACK_SITE_ENV = SLACK_SESSION=site SLACK_DESIGN=dpc_site SLACK_DEF=$(SLACK_BASE)/dpc_site/final/dpc_site.def \
    SLACK_SPEF=$(SLACK_SITE_SPEF) SLACK_WIRES=$(SLACK_DIR)/wires_site.tsv
SLACK_TOP_ENV = SLACK_SESSION=top SLACK_DESIGN=dpc_top SLACK_DEF=$(SLACK_BASE)/dpc_top/final/dpc_top.def \
    SLACK_SPEF=$(SLACK_TOP_SPEF) SLACK_WIRES=$(SLACK_DIR)/wires_top.tsv \
    SLACK_PARTITION_LEF=$(SLACK_BASE)/dpc_site/views/dpc_site.lef \
    SLACK_PARTITION_LIB=$(SLACK_BASE)/dpc_site/views/dpc_site_$$view.lib
SLACK_FLAT_ENV = SLACK_SESSION=flat FLAT_TOP_NETLIST=$(SLACK_BASE)/dpc_top/final/dpc_top.v \
    FLAT_PARTITION_NETLIST=$(SLACK_BASE)/dpc_site/final/dpc_site.v \
    FLAT_TOP_SPEF=$(SLACK_TOP_SPEF) \
    FLAT_PARTITION_SPEF=$(SLACK_SITE_SPEF)

.PHONY: eco-patch-slack eco-patch-slack-fail-demo

# A session table left from an earlier run is removed first, so that a session that stops early leaves none.
eco-patch-slack:
	@mkdir -p $(SLACK_DIR)
	@rm -f $(SLACK_SESSIONS) $(SLACK_DIR)/wires_*.tsv $(SLACK_DIR)/patch_slack.tsv
	@status=0; for corner in SS FF; do \
	    view=$$( [ $$corner = SS ] && echo slow || echo fast ); \
	    for session in site top flat; do \
	        case $$session in site) extra="$(SLACK_SITE_ENV)";; top) extra="$(SLACK_TOP_ENV)";; flat) extra="$(SLACK_FLAT_ENV)";; esac; \
	        env $(SLACK_ENV) $$extra SLACK_CORNER=$$corner SLACK_REPORT=$(SLACK_DIR)/$${session}_$$corner.tsv \
	            $(ROUTER) tests/eco/patch_slack.tcl > $(SLACK_DIR)/$${session}_$$corner.log 2>&1 || status=1; \
	        grep -E '^(patch slack|FAIL)' $(SLACK_DIR)/$${session}_$$corner.log || { echo "patch slack $$session $$corner: no result"; status=1; }; \
	    done; \
	done; \
	SLACK_SESSION=verdict SLACK_METAL_ONLY="$(SLACK_METAL_ONLY)" SLACK_TABLES="$(SLACK_SESSIONS)" SLACK_REPORT=$(SLACK_DIR)/patch_slack.tsv \
	    tclsh tests/eco/patch_slack.tcl > $(SLACK_DIR)/verdict.log 2>&1 || status=1; \
	cat $(SLACK_DIR)/verdict.log; exit $$status

# A copy of the partition's list in which one spare input claims the wrong base net must stop the session
# before any reading, and a table with one counter D pin read below zero must fail the verdict.
SLACK_DEMO = $(SLACK_DIR)/demo
eco-patch-slack-fail-demo:
	@rm -rf $(SLACK_DEMO)
	@mkdir -p $(SLACK_DEMO)
	@awk -F'\t' -v OFS='\t' '!/^#/ && !done && $$2 == "spare" && $$7 != "-" { $$7 = $$7 "_wrong"; done = 1 } { print }' \
	    $(SLACK_SITE_PATCH) > $(SLACK_DEMO)/wrong_base.tsv
	@corner=SS; env $(SLACK_ENV) $(SLACK_SITE_ENV) SLACK_SITE_PATCH=$(SLACK_DEMO)/wrong_base.tsv SLACK_CORNER=SS \
	    SLACK_WIRES=$(SLACK_DEMO)/wires_site.tsv SLACK_REPORT=$(SLACK_DEMO)/site_SS.tsv \
	    $(ROUTER) tests/eco/patch_slack.tcl > $(SLACK_DEMO)/wrong_base.log 2>&1 \
	    && { echo "fail demo: a wrong base net passed"; exit 1; } \
	    || grep -q 'the list says' $(SLACK_DEMO)/wrong_base.log \
	    || { echo "fail demo: the wrong base net stopped the session for another reason"; tail -3 $(SLACK_DEMO)/wrong_base.log; exit 1; }
	@echo "fail demo: wrong base net refused ($$(grep -m1 'the list says' $(SLACK_DEMO)/wrong_base.log))"
	@test -f $(SLACK_DIR)/site_SS.tsv || { echo "fail demo: run eco-patch-slack first"; exit 1; }
	@for table in $(SLACK_SESSIONS); do \
	    awk -F'\t' -v OFS='\t' 'FNR == 1 { negative = 0 } !/^#/ && $$6 == "counter" && !negative && FILENAME ~ /site_SS/ { $$10 = "-0.01"; negative = 1 } { print }' \
	        $$table > $(SLACK_DEMO)/$$(basename $$table); \
	done
	@SLACK_SESSION=verdict SLACK_TABLES="$(foreach table,$(SLACK_SESSIONS),$(SLACK_DEMO)/$(notdir $(table)))" \
	    SLACK_REPORT=$(SLACK_DEMO)/patch_slack.tsv tclsh tests/eco/patch_slack.tcl > $(SLACK_DEMO)/negative.log 2>&1 \
	    && { echo "fail demo: a negative counter D pin passed"; exit 1; } \
	    || grep -q '^FAIL site .*negative slack' $(SLACK_DEMO)/negative.log \
	    || { echo "fail demo: the negative reading failed for another reason"; tail -3 $(SLACK_DEMO)/negative.log; exit 1; }
	@echo "fail demo: negative reading refused ($$(grep -m1 '^FAIL site' $(SLACK_DEMO)/negative.log))"
