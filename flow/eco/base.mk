# ECO BASE
# The release's databases are rebuilt from the committed files of its commit, in a folder of their own,
# and must equal the digests of the signed-off run. The partition goes to its final stage and views first,
# because the top reads those views, and the top then goes to its final stage. A partition that differs
# stops the stage before the top is built. The sign-off is not run.
BASE_COMMIT ?= b53060f
BASE_THREADS = 4
BASE_DIR = build/base
BASE_SRC = $(BASE_DIR)/src
# The signed-off run whose digests the base must equal, and its build folder where one is read
BASE_RUN ?= R58
BASE_DIGESTS = flow/eco/$(BASE_RUN)_digests.txt
BASE_ROOT ?= $(BASE_SRC)/build
BASE_FILES = dpc_site/final/dpc_site.def dpc_site/final/dpc_site.gds dpc_site/final/dpc_site.v \
    dpc_site/views/dpc_site.lef $(foreach view,fast slow typical,dpc_site/views/dpc_site_$(view).lib dpc_site/views/dpc_site_$(view).sdc) \
    dpc_top/final/dpc_top.def dpc_top/final/dpc_top.gds dpc_top/final/dpc_top.v
BASE_COMMIT_ID = $(shell git rev-parse --verify --quiet $(BASE_COMMIT)^{commit})

# The export's own make must not see this make's variables, since the top's targets set BUILD_DIR and
# DESIGN for themselves and an inherited value would take the partition's stages elsewhere.
BASE_MAKE = env -u BUILD_DIR -u DESIGN -u DESIGN_JSON -u PARTITION_LEF -u PARTITION_LIB -u PARTITION_LIB_FAST \
    -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) -C $(BASE_SRC) THREADS=$(BASE_THREADS)

.PHONY: base base-compare base-reference base-digest-demo

base: BUILD_DIR = $(BASE_DIR)
base:
	@test -n "$(BASE_COMMIT_ID)" || { echo "base: commit $(BASE_COMMIT) is not in this repository"; exit 1; }
	$(call run_stage,base,$(BASE_DIGESTS) flow/eco/digest.py,\
	    if [ "$$(cat $(BASE_SRC)/.commit 2>/dev/null)" != "$(BASE_COMMIT_ID)" ]; then rm -rf $(BASE_SRC); fi && \
	    mkdir -p $(BASE_SRC) && git archive --format=tar $(BASE_COMMIT_ID) | tar -x -C $(BASE_SRC) && \
	    echo $(BASE_COMMIT_ID) > $(BASE_SRC)/.commit && \
	    { $(TOOL_VERSIONS); } && \
	    $(BASE_MAKE) views && \
	    python3 flow/eco/digest.py --root $(BASE_ROOT) --compare $(BASE_DIGESTS) $(filter dpc_site/%,$(BASE_FILES)) && \
	    $(BASE_MAKE) top-final && \
	    python3 flow/eco/digest.py --root $(BASE_ROOT) --compare $(BASE_DIGESTS) --out $(BASE_DIR)/digests.txt \
	        --command "make base (flow/eco/base.mk)",\
	    $(BASE_DIR)/digests.txt)
	@cat $(BASE_DIR)/digests.txt
	@grep -E '^(same|DIFFERS|digest compare)' $(BASE_DIR)/base.log

# The comparison alone, on any build folder (BASE_ROOT).
base-compare:
	python3 flow/eco/digest.py --root $(BASE_ROOT) --compare $(BASE_DIGESTS)

# The reference list, from the signed-off run's build folder (BASE_REFERENCE). Generated headers name the
# run, not the folder, which belongs to one machine.
BASE_REFERENCE ?=
BASE_REFERENCE_NAME = run $(BASE_RUN)'s build folder
NEED_REFERENCE = @test -n "$(BASE_REFERENCE)" || { echo "$@: give BASE_REFERENCE, the build folder of run $(BASE_RUN)"; exit 1; }
base-reference:
	$(NEED_REFERENCE)
	python3 flow/eco/digest.py --root $(BASE_REFERENCE) --out $(BASE_DIGESTS) \
	    --command "make base-reference BASE_RUN=$(BASE_RUN) BASE_REFERENCE=($(BASE_REFERENCE_NAME)), with flow/eco/digest.py" $(BASE_FILES)

# The comparison is run on a GDS streamed again from the reference's DEF, which must match, and on copies
# with one M3 wire moved by 1 nm (4 GDS units), one DEF coordinate changed and a date line in a view,
# which must each fail.
BASE_DEMO = $(BASE_DIR)/demo
base-digest-demo:
	$(NEED_REFERENCE)
	rm -rf $(BASE_DEMO)
	mkdir -p $(BASE_DEMO)/good/dpc_site/final $(BASE_DEMO)/good/dpc_site/views
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --platform $(PLATFORM_DIR) --def $(BASE_REFERENCE)/dpc_site/final/dpc_site.def \
	    --gds $(BASE_DEMO)/good/dpc_site/final/dpc_site.gds
	cp $(BASE_REFERENCE)/dpc_site/final/dpc_site.def $(BASE_REFERENCE)/dpc_site/final/dpc_site.v $(BASE_DEMO)/good/dpc_site/final/
	cp $(BASE_REFERENCE)/dpc_site/views/* $(BASE_DEMO)/good/dpc_site/views/
	python3 flow/eco/digest.py --root $(BASE_DEMO)/good --compare $(BASE_DIGESTS) $(filter dpc_site/%,$(BASE_FILES))
	@cmp -s $(BASE_DEMO)/good/dpc_site/final/dpc_site.gds $(BASE_REFERENCE)/dpc_site/final/dpc_site.gds && \
	    { echo "base-digest-demo: the GDS streamed again is byte for byte the reference, so its time stamps were not tried"; exit 1; } || true
	cp -r $(BASE_DEMO)/good $(BASE_DEMO)/moved
	python3 flow/eco/move_shape.py --gds $(BASE_DEMO)/moved/dpc_site/final/dpc_site.gds --structure dpc_site --layer 30 --datatype 0 --dx 4
	sed -i '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(BASE_DEMO)/moved/dpc_site/final/dpc_site.def
	echo "# written 2026-12-24 17:31:00" >> $(BASE_DEMO)/moved/dpc_site/views/dpc_site.lef
	@python3 flow/eco/digest.py --root $(BASE_DEMO)/moved --compare $(BASE_DIGESTS) dpc_site/final/dpc_site.gds dpc_site/final/dpc_site.def \
	    > $(BASE_DEMO)/moved.log; status=$$?; cat $(BASE_DEMO)/moved.log; \
	    test $$status -ne 0 && grep -q 'DIFFERS: dpc_site/final/dpc_site.gds differs on 30/0$$' $(BASE_DEMO)/moved.log && \
	    grep -q 'DIFFERS: dpc_site/final/dpc_site.def differs$$' $(BASE_DEMO)/moved.log || { echo "base-digest-demo: FAIL, the moved shape or the DEF change went unseen"; exit 1; }
	@python3 flow/eco/digest.py --root $(BASE_DEMO)/moved --compare $(BASE_DIGESTS) dpc_site/views/dpc_site.lef \
	    > $(BASE_DEMO)/dated.log; status=$$?; cat $(BASE_DEMO)/dated.log; \
	    test $$status -ne 0 && grep -q 'holds a date or time' $(BASE_DEMO)/dated.log || { echo "base-digest-demo: FAIL, the date line went unseen"; exit 1; }
	@echo "base-digest-demo PASS: the GDS streamed again matches, the moved shape fails on 30/0 alone, the DEF change and the dated view fail"

# PIN FILES
# Each level's pins as the signed-off run placed them, for every full rebuild from now on.
PIN_LEVELS = dpc_site dpc_top
.PHONY: pin-files pin-compare

pin-files:
	$(NEED_REFERENCE)
	for level in $(PIN_LEVELS); do \
	    python3 flow/eco/write_pins.py --def $(BASE_REFERENCE)/$$level/final/$$level.def --out flow/$$level/pins.tcl \
	        --source "run $(BASE_RUN)'s $$level/final/$$level.def" \
	        --command "make pin-files BASE_RUN=$(BASE_RUN) BASE_REFERENCE=($(BASE_REFERENCE_NAME)), with flow/eco/write_pins.py" || exit 1; \
	done

# The pins of a build's floorplan and global placement (PIN_BUILD) against the reference's final DEFs.
PIN_BUILD ?= build
pin-compare:
	$(NEED_REFERENCE)
	@status=0; for level in $(PIN_LEVELS); do for stage in floorplan global; do \
	    python3 flow/eco/write_pins.py --def $(PIN_BUILD)/$$level/$$stage.def \
	        --compare $(BASE_REFERENCE)/$$level/final/$$level.def || status=1; \
	done; done; exit $$status

# The pin comparison is run on a copy of the floorplan DEF with one pin moved by one track, and the
# partition's floorplan on a pin file that lacks one port and on one with a pin 1 um inside the die. Each
# must fail.
PIN_DEMO = build/pin_demo
.PHONY: pin-demo

pin-demo:
	$(NEED_REFERENCE)
	rm -rf $(PIN_DEMO)
	mkdir -p $(PIN_DEMO)
	sed 's/+ PLACED ( 50124 42 ) N ;/+ PLACED ( 50172 42 ) N ;/' $(PIN_BUILD)/dpc_site/floorplan.def > $(PIN_DEMO)/moved.def
	@python3 flow/eco/write_pins.py --def $(PIN_DEMO)/moved.def --compare $(BASE_REFERENCE)/dpc_site/final/dpc_site.def \
	    > $(PIN_DEMO)/moved.log; status=$$?; cat $(PIN_DEMO)/moved.log; \
	    test $$status -ne 0 && grep -q '^pin differs: ce_antenna\[0\]' $(PIN_DEMO)/moved.log && \
	    test $$(grep -c '^pin differs' $(PIN_DEMO)/moved.log) -eq 1 || { echo "pin-demo: FAIL, the moved pin went unseen"; exit 1; }
	grep -v '{ce_antenna\[0\]}' flow/dpc_site/pins.tcl > $(PIN_DEMO)/pins_short.tcl
	@$(MAKE) floorplan BUILD_DIR=$(PIN_DEMO)/dpc_site PIN_FILE=$(PIN_DEMO)/pins_short.tcl > $(PIN_DEMO)/floorplan.log 2>&1; \
	    status=$$?; grep 'places no pin' $(PIN_DEMO)/dpc_site/floorplan.log; \
	    test $$status -ne 0 && grep -q 'places no pin for 1 ports, such as ce_antenna\[0\]' $(PIN_DEMO)/dpc_site/floorplan.log || \
	    { echo "pin-demo: FAIL, the floorplan took a pin file without ce_antenna[0]"; exit 1; }
	sed 's/{ce_antenna\[0\]} -layer M5 -location {50.124 0.042}/{ce_antenna[0]} -layer M5 -location {50.124 1.042}/' \
	    flow/dpc_site/pins.tcl > $(PIN_DEMO)/pins_inside.tcl
	@$(MAKE) floorplan BUILD_DIR=$(PIN_DEMO)/dpc_site PIN_FILE=$(PIN_DEMO)/pins_inside.tcl > $(PIN_DEMO)/floorplan_inside.log 2>&1; \
	    status=$$?; grep 'off the die' $(PIN_DEMO)/dpc_site/floorplan.log; \
	    test $$status -ne 0 && grep -q 'leaves 1 pins off the die.s edge, such as ce_antenna\[0\]' $(PIN_DEMO)/dpc_site/floorplan.log || \
	    { echo "pin-demo: FAIL, the floorplan took a pin 1 um inside the die"; exit 1; }
	@echo "pin-demo PASS: the moved pin fails the comparison, and the floorplan stops on the missing pin and on the one inside the die"
