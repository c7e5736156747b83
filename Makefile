# flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
DESIGN_CONFIG = $(CURDIR)/design/config.mk
export DESIGN_NAME := $(shell sed -n 's/^export DESIGN_NAME = //p' design/config.mk)
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/base
PLATFORM_COPY = build/platform/asap7
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

include platform/settings.mk
include make/handoff.mk
include make/depth64.mk
include make/mutants.mk

# The platform's config.mk assigns DONT_USE_CELLS, so the list has to come from the command line.
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT)

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: platform synth floorplan place cts grt route finish flow-clean check-floorplan vt-share test-flow ci-flow signoff-early

platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: platform/settings.mk platform/make_platform.tcl
	mkdir -p build/platform
	tclsh platform/make_platform.tcl platform/settings.mk $(FLOW_HOME)/platforms/$(KIT_NAME) $(PLATFORM_COPY)

synth floorplan place cts grt route finish: platform
	$(ORFS) $@

flow-clean:
	rm -rf $(FLOW_WORK)

check-floorplan:
	ODB=$(PLACED_ODB) FLOORPLAN_REPORT=$(FLOW_REPORTS)/floorplan_area.txt CONFIG=design/config.mk \
		SETTINGS=platform/settings.mk $(OPENROAD) design/check_floorplan.tcl

vt-share:
	ODB=$(PLACED_ODB) SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) $(OPENROAD) platform/vt_share.tcl

test-flow:
	bash tests/flow/run.sh $(PLACED_ODB) $(FLOW_REPORTS)/floorplan_area.txt

signoff-early:
	signoff run signoff/telde_rtx.toml -j $(NUM_CORES) --early $(PLACED_ODB) --out build/signoff_early > build/signoff_early.log 2>&1; \
		status=$$?; tail -5 build/signoff_early.log; \
		test $$status -eq 0 && tail -1 build/signoff_early.log | grep '^SIGNOFF PARTIAL ' | grep -qv 'failed:'

# Keep-outs and supplies are judged on a legal placement, so CI runs through detailed placement.
ci-flow: place
	$(MAKE) check-floorplan
	$(MAKE) vt-share
	$(MAKE) test-flow
	$(MAKE) signoff-early

# own checks and sign-off on the final database
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
GRT_ODB = $(FLOW_RESULTS)/5_1_grt.odb
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
CHECK_THREADS = 4
CHECK_OPENROAD = timeout 1800 openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: scan-shift four-state intake-cases clock-tree layer-rc layer-rc-check stage-margins test-checks signoff

scan-shift:
	THREADS=$(CHECK_THREADS) bash scripts/scan_shift.sh $(FINAL_ODB) build/scan_shift

four-state:
	bash scripts/four_state.sh rtl build/four_state

intake-cases:
	bash tests/intake_cases/run.sh build/intake_cases

clock-tree:
	status=0; \
	for corner in WC BC; do \
		ODB=$(FINAL_ODB) SPEF=$(FLOW_RESULTS)/6_final.spef CORNER=$$corner PLATFORM_DIR=$(PLATFORM_COPY) \
			$(CHECK_OPENROAD) scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# Writes the layer RC table from the routed database before the ECO against the global routes of the same run.
# Run by hand after a full run, with RC_RUN and RC_COMMIT naming it, and committed.
ROUTED_ODB = $(FLOW_RESULTS)/5_2_route.odb
layer-rc:
	python3 scripts/rc_table.py fit --routed $(ROUTED_ODB) --global-route $(GRT_ODB) --platform $(PLATFORM_COPY) \
		--out flow/layer_rc.tcl --work build/rc_table/fit --threads $(CHECK_THREADS) --run "$(RC_RUN)" --commit "$(RC_COMMIT)"

# The global-route stage's estimate with the committed table against extraction of the routed database before the
# ECO, whose swaps would change the cells that the estimate timed; both with the constraints that the stage wrote.
layer-rc-check:
	python3 scripts/rc_table.py check --routed $(ROUTED_ODB) --global-route $(GRT_ODB) --sdc $(FLOW_RESULTS)/5_1_grt.sdc \
		--table flow/layer_rc.tcl --platform $(PLATFORM_COPY) --work build/rc_table/check --threads $(CHECK_THREADS)

# worst setup slack at SS after each stage's repair and at sign-off, in ps; the stage margins of the specification
STAGE_MARGINS = place=120 cts=70 grt=35 signoff=0
SIGNOFF_REPORT = build/signoff/$(DESIGN_NAME)/report.json

# needs the sign-off command's report on the final database, so it runs after the command
stage-margins:
	python3 scripts/stage_margins.py --placed $(PLACED_ODB) --cts $(CTS_ODB) --global-route $(GRT_ODB) \
		--results $(FLOW_RESULTS) --final $(FINAL_ODB) --signoff-report $(SIGNOFF_REPORT) \
		--margins "$(STAGE_MARGINS)" --platform $(PLATFORM_COPY) --work build/stage_margins \
		--table build/own/stage_margins.txt --threads $(CHECK_THREADS)

test-checks:
	bash tests/four_state/run.sh
	bash tests/scan_shift/run.sh $(PLACED_ODB)
	bash tests/clock_tree/run.sh $(CTS_ODB) $(PLACED_ODB)
	bash tests/rc_table/run.sh $(ROUTED_ODB) $(GRT_ODB) $(PLACED_ODB)
	bash tests/stage_margins/run.sh $(PLACED_ODB) $(CTS_ODB) $(GRT_ODB) $(FLOW_RESULTS) $(FINAL_ODB) $(PLATFORM_COPY)

signoff: finish
	FINAL_ODB=$(FINAL_ODB) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_steps.sh

# verification
SIGNOFF_JOBS ?= 8

.PHONY: ci bench model picture routed-picture

bench:
	signoff run signoff/telde_rtx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_bench > build/signoff_bench.log 2>&1; \
		status=$$?; tail -30 build/signoff_bench.log; \
		test $$status -eq 0 && tail -1 build/signoff_bench.log | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'

model:
	$(MAKE) -C model

# the test command of the README
ci:
	mkdir -p build
	bash scripts/ci_steps.sh

# layout picture for the README
runs/img/placed.png: $(PLACED_ODB) scripts/layout_dump.tcl scripts/layout_picture.py
	mkdir -p runs/img
	ODB=$(PLACED_ODB) OUT=build/placed_layout.txt $(OPENROAD) scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/placed_layout.txt $@

picture: runs/img/placed.png

# routed picture for the README, titled with the run that made the database
routed-picture: $(FINAL_ODB) scripts/layout_dump.tcl scripts/layout_picture.py
	@test -n "$(PICTURE_RUN)" || { echo 'name the run: make routed-picture PICTURE_RUN="run NAME, commit HASH"'; exit 1; }
	mkdir -p runs/img build
	ODB=$(FINAL_ODB) OUT=build/routed_layout.txt $(OPENROAD) scripts/layout_dump.tcl
	python3 scripts/layout_picture.py --routed --title "telde_rtx routed, $(PICTURE_RUN)" build/routed_layout.txt runs/img/routed.png
