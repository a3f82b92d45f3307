# SPARE CELLS
SPARES_OUT ?= $(CHECK_BUILD)/spares
SPARES_PLAN ?= tests/spares/patch_plan.tsv
SPARES_ROOM ?= tests/spares/patch_room.tsv
# Applied gate lists of a patched layout, empty for the base
SPARES_SITE_PATCH ?=
SPARES_TOP_PATCH ?=
# Reason for a level with no patched pin, in place of the room table
SPARES_SITE_ROOM_NOTE ?=
SPARES_TOP_ROOM_NOTE ?=
SPARES_SITE_SYNTH ?= build/dpc_site/synth/dpc_site.v
SPARES_TOP_SYNTH ?= build/dpc_top/synth/dpc_top.v
SPARES_SITE_COMMON = --lef $(CHECK_LEFS) --level dpc_site --regional-gate u_core_gate.u_icg \
    --always-enabled ring=u_ring_gate.u_icg --patch-plan $(SPARES_PLAN) --synthesized $(SPARES_SITE_SYNTH)
SPARES_SITE = $(SPARES_SITE_COMMON) \
    $(if $(SPARES_SITE_ROOM_NOTE),--room-not-checked "$(SPARES_SITE_ROOM_NOTE)",--patch-room $(SPARES_ROOM))
SPARES_TOP = --lef $(CHECK_TOP_LEFS) --level dpc_top --regional-gate u_top_gate.u_icg \
    --always-enabled ring_master=u_master_gate.u_icg --patch-plan $(SPARES_PLAN) --synthesized $(SPARES_TOP_SYNTH) \
    $(if $(SPARES_TOP_ROOM_NOTE),--room-not-checked "$(SPARES_TOP_ROOM_NOTE)",--patch-room $(SPARES_ROOM))

.PHONY: spares-site spares-top spares-fail-demo

spares-site:
	python3 tests/spares/spare_report.py --def $(CHECK_SITE_DEF) $(SPARES_SITE) $(if $(SPARES_SITE_PATCH),--patch $(SPARES_SITE_PATCH)) \
	    --out $(SPARES_OUT)/dpc_site.txt

spares-top:
	python3 tests/spares/spare_report.py --def $(CHECK_TOP_DEF) $(SPARES_TOP) $(if $(SPARES_TOP_PATCH),--patch $(SPARES_TOP_PATCH)) \
	    --out $(SPARES_OUT)/dpc_top.txt

# The report runs on copies of the partition's base DEF with one fault each, some with a small patch and
# its list that the demonstration makes, and must name exactly that fault. Its room shortage case reads
# release 1.3's room table.
spares-fail-demo:
	@mkdir -p $(SPARES_OUT)
	set -o pipefail; python3 tests/spares/fail_demo.py --def $(CHECK_SITE_DEF) $(SPARES_SITE_COMMON) --patch-room $(SPARES_ROOM) \
	    --work $(SPARES_OUT)/demo | tee $(SPARES_OUT)/fail_demo.txt
