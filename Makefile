# Bogan-FDEC build and checks. Stage targets come from flow/flow.mk.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := fdec_lane fdec

include flow/flow.mk
include scripts/checks/checks.mk
include scripts/report/report.mk
include scripts/power/power.mk
include scripts/power/enables.mk
include scripts/checks/multiplier.mk

.PHONY: ci cases model-check check-ci-lock check-ci-function check-ci-early check-ci-floorplan \
  check-ci-spare-grid check-floorplan-demo-compact signoff signoff-standard signoff-compact handoff release-1.0 release-1.1 release-1.2 release-1.3 release-1.3.1 release-2.0 release-2.1

# vectors of the bench, from the bit-exact model
cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/convergence.py

# what CI runs on every landing
ci: check-ci-function check-multiplier check-multiplier-demo lane-placed lane-compact-placed check-ci-floorplan \
  check-ci-spare-grid check-floorplan-demo check-floorplan-demo-compact \
  checks-demo-supply checks-demo-spare-grid checks-demo-tdr check-tdr-crossing checks-demo-tdr-crossing check-ci-early

check-ci-function:
	$(SIGNOFF) run signoff/fdec_lane.toml --only lock,design,bench,coverage,mutants -j 8
	$(SIGNOFF) run signoff/fdec.toml --only lock,design,bench,coverage,mutants -j 8

check-ci-floorplan: lane-placed lane-compact-placed
	$(FLOORPLAN_CHECK)
	$(FLOORPLAN_CHECK_COMPACT)

check-ci-spare-grid: lane-placed lane-compact-placed
	LEVEL=fdec_lane NETLIST=$(BUILD)/fdec_lane/synth.v ODB=$(BUILD)/fdec_lane/placed.odb $(OPENROAD) -no_init -no_splash -exit \
	  scripts/checks/spare_grid.tcl
	LEVEL=fdec_lane NETLIST=$(BUILD)/fdec_lane_compact/synth.v ODB=$(BUILD)/fdec_lane_compact/placed.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/checks/spare_grid.tcl

check-ci-early: lane-placed lane-compact-placed synth-fdec
	$(SIGNOFF) run signoff/fdec_lane.toml --early build/fdec_lane/placed.odb -j 8
	$(SIGNOFF) run signoff/fdec_lane_compact.toml --early build/fdec_lane_compact/placed.odb -j 8
	$(SIGNOFF) run signoff/fdec.toml --early build/fdec/synth.v -j 8

# the floorplan check must fail on a lane floorplan with u_grad turned the wrong way
check-floorplan-demo: $(BUILD)/fdec_lane/synth.v
	mkdir -p $(BUILD)/floorplan_demo
	cp $(BUILD)/fdec_lane/synth.v $(BUILD)/floorplan_demo/
	sed 's/ R270$$/ R90/' flow/fdec_lane/outline_standard.tcl > $(BUILD)/floorplan_demo/outline_standard.tcl
	grep -q ' R90$$' $(BUILD)/floorplan_demo/outline_standard.tcl
	sed 's|^source flow/fdec_lane/setup.tcl$$|&\nsource $(BUILD)/floorplan_demo/outline_standard.tcl|' \
	  flow/fdec_lane/floorplan.tcl > $(BUILD)/floorplan_demo/floorplan.tcl
	BUILD_DIR=$(BUILD)/floorplan_demo STAGE=floorplan $(OPENROAD) -no_init -no_splash -exit $(BUILD)/floorplan_demo/floorplan.tcl
	! BUILD_DIR=$(BUILD)/floorplan_demo DESIGN=fdec_lane STAGE=floorplan $(OPENROAD) -no_init -no_splash -exit \
	  flow/check_floorplan.tcl > $(BUILD)/floorplan_demo/check.log 2>&1
	grep -q "u_grad_orientation *R90 *MISS" $(BUILD)/floorplan_demo/check.log
	@echo "floorplan check failed on the turned u_grad, as it should"

# and on a compact lane floorplan with u_coef1 at the west end of the south edge, over u_coef0
check-floorplan-demo-compact: $(BUILD)/fdec_lane_compact/synth.v
	mkdir -p $(BUILD)/floorplan_demo_compact
	cp $(BUILD)/fdec_lane_compact/synth.v $(BUILD)/floorplan_demo_compact/
	sed 's/^place_lane_macros .*/&\n$$coef1 setPlacementStatus PLACED\nplace_instance $$coef1 0 0 MX/' flow/fdec_lane/floorplan.tcl \
	  > $(BUILD)/floorplan_demo_compact/floorplan.tcl
	grep -q '^place_instance $$coef1 0 0 MX$$' $(BUILD)/floorplan_demo_compact/floorplan.tcl
	BUILD_DIR=$(BUILD)/floorplan_demo_compact OUTLINE=compact STAGE=floorplan $(OPENROAD) -no_init -no_splash -exit \
	  $(BUILD)/floorplan_demo_compact/floorplan.tcl
	! BUILD_DIR=$(BUILD)/floorplan_demo_compact DESIGN=fdec_lane OUTLINE=compact STAGE=floorplan $(OPENROAD) -no_init \
	  -no_splash -exit flow/check_floorplan.tcl > $(BUILD)/floorplan_demo_compact/check.log 2>&1
	grep -q "^halo_overlaps *u_coef0/u_coef1 *MISS" $(BUILD)/floorplan_demo_compact/check.log
	@echo "floorplan check failed on the compact lane's u_coef1 over u_coef0, as it should"

# Release 2.1: both outlines from a clean checkout to GDS with their views, the sign-off of all four
# levels, the hand-off and the project's own checks, of which scan, BIST and IR read the sign-off's
# outputs. Once the shared synthesis is done, the outlines build side by side, the standard one on
# THREADS and the compact one on COMPACT_THREADS, since a run repeats exactly only at its own count.
# SIGNOFF_FLAGS=--release makes it the release run, which compares its figures with runs/signoff.csv;
# --record renews that file, in a run of its own.
SIGNOFF_FLAGS ?=
COMPACT_THREADS ?= 7

signoff: synth-fdec_lane synth-fdec
	$(MAKE) -j2 signoff-standard signoff-compact

# A level that is not signed off still gets its hand-off and the own checks, and the target fails at
# the end.
signoff-standard: layout-fdec_lane layout-fdec handoff-views
	status=0; \
	$(SIGNOFF) run signoff/fdec_lane.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/fdec.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

signoff-compact: synth-fdec_lane synth-fdec
	$(MAKE) THREADS=$(COMPACT_THREADS) layout-fdec_lane_compact lane-compact-views layout-fdec_compact
	$(MAKE) THREADS=$(COMPACT_THREADS) handoff-views-compact
	status=0; \
	$(SIGNOFF) run signoff/fdec_lane_compact.toml -j $(COMPACT_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/fdec_compact.toml -j $(COMPACT_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) handoff-compact || status=1; \
	$(MAKE) checks-compact || status=1; \
	exit $$status

# Releases 1.0 to 2.1, each rebuilt by its own commit's make signoff in $(BUILD)/release-VERSION/src,
# beside the lock as it stood at that release: the commit's own limits files, and from release 1.2 on also
# its two benches and a bench pending list with the row *. RELEASE_FLAGS=--release compares the figures with
# the commit's own record. RELEASE_OPTIONS=--setup writes the checkout and the lock, runs signoff lock
# there and stops before make signoff.
RELEASE_COMMIT_1.0 := f4a3fb0
RELEASE_COMMIT_1.1 := d004dbc
RELEASE_COMMIT_1.2 := 7aa8a12
RELEASE_COMMIT_1.3 := bfb5fad
RELEASE_COMMIT_1.3.1 := 1dfb0ac
RELEASE_COMMIT_2.0 := 0a1b231
RELEASE_COMMIT_2.1 := 73d42dc
RELEASE_THREADS ?= 8
RELEASE_FLAGS ?= --release
RELEASE_OPTIONS ?=

release-1.0 release-1.1 release-1.2 release-1.3 release-1.3.1 release-2.0 release-2.1: release-%:
	scripts/release/rebuild.sh $(RELEASE_OPTIONS) $* $(RELEASE_COMMIT_$*) $(BUILD)/release-$* $(RELEASE_THREADS) \
	  "$(RELEASE_FLAGS)"

# hand-off of each level: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, chain
# listing, timing reports, and the logs of the netlist simulations of scan and memory BIST
HANDOFF ?= $(BUILD)/handoff
CORNERS := slow fast typ
HANDOFF_MODES := func scan_shift scan_capture mbist
HANDOFF_RUN ?= $(shell git describe --always --dirty --abbrev=7)
TIMING_THREADS ?= 4

-include scripts/handoff/ir.mk
HANDOFF_IR := $(if $(wildcard scripts/handoff/ir.mk),handoff-ir)

.PHONY: handoff-views handoff-timing handoff-test handoff-demo
.NOTPARALLEL: handoff handoff-timing

handoff: handoff-views handoff-timing handoff-test $(HANDOFF_IR)
	@echo "hand-off of run $(HANDOFF_RUN) in $(HANDOFF)"

$(BUILD)/fdec/views/fdec.lef $(BUILD)/fdec_compact/views/fdec.lef: $(BUILD)/%/views/fdec.lef: $(BUILD)/%/final.odb \
  flow/fdec/views.tcl
	mkdir -p $(BUILD)/$*/views
	for corner in $(CORNERS); do \
	  CORNER=$$corner $(call openroad_stage,$*,views_$$corner,views) || exit 1; \
	done

# The mode SDCs keep their folder beside derate.sdc, which they source as ../derate.sdc.
handoff-views: layout-fdec_lane layout-fdec $(foreach level,$(LEVELS),$(LAYOUT_$(level))/final.gds \
  $(LAYOUT_$(level))/views/$(level).lef)
	for pair in $(foreach level,$(LEVELS),$(level):$(LAYOUT_$(level))); do \
	  level=$${pair%%:*} layout=$${pair#*:} && \
	  mkdir -p $(HANDOFF)/$$level/sdc && \
	  cp $$layout/final.gds $$layout/final.v $$layout/views/$$level.lef $$layout/scan_chains.txt \
	    $(HANDOFF)/$$level/ && \
	  for corner in $(CORNERS); do \
	    cp $$layout/views/$${level}_$$corner.lib $$layout/final_$$corner.spef $(HANDOFF)/$$level/ || exit 1; \
	  done && \
	  cp -r constraints/$$level constraints/derate.sdc $(HANDOFF)/$$level/sdc/ || exit 1; \
	done
	$(PYTHON) scripts/handoff/supply_taps.py --lef $(LAYOUT_fdec)/views/fdec.lef --macro fdec --run $(HANDOFF_RUN) \
	  > $(HANDOFF)/fdec/supply_taps.txt || { cat $(HANDOFF)/fdec/supply_taps.txt; exit 1; }
	$(PYTHON) scripts/handoff/clock_tree_paths.py $(foreach corner,$(CORNERS),--view $(corner) \
	  $(LAYOUT_fdec)/views/fdec_$(corner).lib) --clock clk --clock reg_clk --clock tck --run $(HANDOFF_RUN) \
	  > $(HANDOFF)/fdec/clock_insertion.txt || { cat $(HANDOFF)/fdec/clock_insertion.txt; exit 1; }

# Timing of the extracted final databases: the lane alone, the top with the lanes' timing models, and
# both flat, each mode and corner in an sta session of its own, since one session with several corners
# mixes their delays. The slow session of each level also writes its mode's SDC as applied. A report
# takes its level, mode and corner, and the lane and top levels of its outline.
TIMING_INPUTS = $(LAYOUT_$(2))/final.v $(LAYOUT_$(2))/final_$(1).spef $(LAYOUT_$(3))/final.v \
  $(LAYOUT_$(3))/final_$(1).spef $(LAYOUT_$(2))/views/fdec_lane_$(1).lib
TIMING_SDC = constraints/$(if $(filter fdec_lane%,$(1)),fdec_lane,fdec)/$(2).sdc
TIMING_WRITE_SDC = $(if $(filter slow,$(3)),$(if $(filter-out flat%,$(1)),WRITE_SDC=$(HANDOFF)/$(1)/sdc/applied/$(2).sdc))

define timing_report
$(HANDOFF)/$(1)/timing/$(2)-$(3).rpt: $(call TIMING_INPUTS,$(3),$(4),$(5)) $(call TIMING_SDC,$(1),$(2)) scripts/handoff/timing.tcl
	mkdir -p $$(@D) $(if $(call TIMING_WRITE_SDC,$(1),$(2),$(3)),$(HANDOFF)/$(1)/sdc/applied)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) $(call TIMING_WRITE_SDC,$(1),$(2),$(3)) \
	  LANE_NETLIST=$(LAYOUT_$(4))/final.v LANE_SPEF=$(LAYOUT_$(4))/final_$(3).spef \
	  TOP_NETLIST=$(LAYOUT_$(5))/final.v TOP_SPEF=$(LAYOUT_$(5))/final_$(3).spef \
	  LANE_LIB=$(LAYOUT_$(4))/views/fdec_lane_$(3).lib \
	  $(TIME) -o $$@.time $(STA) -no_init -no_splash -exit -threads $(TIMING_THREADS) scripts/handoff/timing.tcl \
	  > $$@.partial 2>&1 || { tail -n 3 $$@.partial; exit 1; }
	mv $$@.partial $$@
endef
TIMING_LEVELS := fdec_lane fdec flat
TIMING_REPORTS := $(foreach level,$(TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(HANDOFF)/$(level)/timing/$(mode)-$(corner).rpt)))
$(foreach level,$(TIMING_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call timing_report,$(level),$(mode),$(corner),fdec_lane,fdec)))))

handoff-timing: $(TIMING_REPORTS)
	set -o pipefail; $(PYTHON) scripts/handoff/timing_summary.py --reports $(HANDOFF) --levels $(TIMING_LEVELS) \
	  --modes $(HANDOFF_MODES) --corners $(CORNERS) --run $(HANDOFF_RUN) | tee $(HANDOFF)/timing_summary.txt

# Scan shift and memory BIST on the sign-off's final netlists; their output and the simulators' logs are kept.
# The checks run through a variable, so that make -n lists this line and does not run it into the logs.
RUN_CHECK = $(MAKE) --no-print-directory
HANDOFF_TEST ?= $(HANDOFF)/test

handoff-test:
	mkdir -p $(HANDOFF_TEST)
	for check in checks-scan checks-bist; do \
	  set -o pipefail; $(TIME) -o $(HANDOFF_TEST)/$$check.time $(RUN_CHECK) $$check \
	    2>&1 | tee $(HANDOFF_TEST)/$$check.log || exit 1; \
	done
	for run in scan_lane scan bist bist_stuck; do \
	  cp $(CHECKS_WORK)/$$run/run.log $(HANDOFF_TEST)/$$run.run.log && \
	  cp $(CHECKS_WORK)/$$run/build.log $(HANDOFF_TEST)/$$run.build.log || exit 1; \
	done

# Hand-off of the compact outline, each level in a folder of its own name beside the standard ones. The
# levels keep their designs' cell names, so the lane's folder holds fdec_lane.lef. The flat timing, the
# summary and the test logs go to flat_compact, timing_summary_compact.txt and test_compact.
TIMING_LEVELS_COMPACT := fdec_lane_compact fdec_compact flat_compact
TIMING_REPORTS_COMPACT := $(foreach level,$(TIMING_LEVELS_COMPACT),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(level)/timing/$(mode)-$(corner).rpt)))
$(foreach level,$(TIMING_LEVELS_COMPACT),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call timing_report,$(level),$(mode),$(corner),fdec_lane_compact,fdec_compact)))))

.PHONY: handoff-compact handoff-views-compact handoff-timing-compact handoff-test-compact handoff-demo-compact
.NOTPARALLEL: handoff-compact handoff-timing-compact

handoff-compact: handoff-views-compact handoff-timing-compact handoff-test-compact \
  $(if $(HANDOFF_IR),handoff-ir-compact)
	@echo "hand-off of run $(HANDOFF_RUN) in $(HANDOFF), compact outline"

handoff-views-compact: layout-fdec_lane_compact layout-fdec_compact $(foreach level,$(COMPACT_LEVELS),\
  $(LAYOUT_$(level))/final.gds $(LAYOUT_$(level))/views/$(DESIGN_$(level)).lef)
	for entry in $(foreach level,$(COMPACT_LEVELS),$(level):$(DESIGN_$(level)):$(LAYOUT_$(level))); do \
	  IFS=: read -r level design layout <<< "$$entry" && \
	  mkdir -p $(HANDOFF)/$$level/sdc && \
	  cp $$layout/final.gds $$layout/final.v $$layout/views/$$design.lef $$layout/scan_chains.txt \
	    $(HANDOFF)/$$level/ && \
	  for corner in $(CORNERS); do \
	    cp $$layout/views/$${design}_$$corner.lib $$layout/final_$$corner.spef $(HANDOFF)/$$level/ || exit 1; \
	  done && \
	  cp -r constraints/$$design constraints/derate.sdc $(HANDOFF)/$$level/sdc/ || exit 1; \
	done
	$(PYTHON) scripts/handoff/supply_taps.py --lef $(LAYOUT_fdec_compact)/views/fdec.lef --macro fdec --run $(HANDOFF_RUN) \
	  > $(HANDOFF)/fdec_compact/supply_taps.txt || { cat $(HANDOFF)/fdec_compact/supply_taps.txt; exit 1; }
	$(PYTHON) scripts/handoff/clock_tree_paths.py $(foreach corner,$(CORNERS),--view $(corner) \
	  $(LAYOUT_fdec_compact)/views/fdec_$(corner).lib) --clock clk --clock reg_clk --clock tck --run $(HANDOFF_RUN) \
	  > $(HANDOFF)/fdec_compact/clock_insertion.txt || { cat $(HANDOFF)/fdec_compact/clock_insertion.txt; exit 1; }

handoff-timing-compact: $(TIMING_REPORTS_COMPACT)
	set -o pipefail; $(PYTHON) scripts/handoff/timing_summary.py --reports $(HANDOFF) --levels $(TIMING_LEVELS_COMPACT) \
	  --modes $(HANDOFF_MODES) --corners $(CORNERS) --run $(HANDOFF_RUN) | tee $(HANDOFF)/timing_summary_compact.txt

handoff-test-compact:
	$(MAKE) --no-print-directory handoff-test HANDOFF_TEST=$(HANDOFF)/test_compact $(CHECKS_COMPACT)

# a standard lane's report in the compact lane's folder must not pass for the compact lane's
handoff-demo-compact: $(HANDOFF)/fdec_lane/timing/func-slow.rpt
	mkdir -p $(HANDOFF_CASES)/swapped/fdec_lane_compact/timing
	cp $< $(HANDOFF_CASES)/swapped/fdec_lane_compact/timing/func-slow.rpt
	set -o pipefail; ! $(PYTHON) scripts/handoff/timing_summary.py --reports $(HANDOFF_CASES)/swapped \
	  --levels fdec_lane_compact --modes func --corners slow --run swapped | tee $(HANDOFF_CASES)/summary_swapped.log
	grep -q "^timing summary: .* does not end as a complete report of fdec_lane_compact func slow" \
	  $(HANDOFF_CASES)/summary_swapped.log
	@echo "timing summary failed on the standard lane's report, as it should"

# each hand-off script on a bad input, where it must fail for the reason shown
HANDOFF_CASES = $(HANDOFF)/cases

handoff-demo: $(HANDOFF)/fdec_lane/timing/func-slow.rpt $(if $(HANDOFF_IR),handoff-demo-ir)
	mkdir -p $(HANDOFF_CASES)
	set -o pipefail; ! LEVEL=fdec_lane MODE=func CORNER=slow LANE_NETLIST=$(BUILD)/fdec_lane/final.v \
	  LANE_SPEF=$(HANDOFF_CASES)/missing.spef $(STA) -no_init -no_splash -exit scripts/handoff/timing.tcl \
	  | tee $(HANDOFF_CASES)/timing.log
	grep -q "^timing report: no file for LANE_SPEF" $(HANDOFF_CASES)/timing.log
	for spoil in cut miss; do \
	  mkdir -p $(HANDOFF_CASES)/$$spoil/fdec_lane/timing && \
	  $(PYTHON) tests/cases/handoff/spoil_report.py $$spoil $< $(HANDOFF_CASES)/$$spoil/fdec_lane/timing/func-slow.rpt && \
	  set -o pipefail && ! $(PYTHON) scripts/handoff/timing_summary.py --reports $(HANDOFF_CASES)/$$spoil \
	    --levels fdec_lane --modes func --corners slow --run $$spoil | tee $(HANDOFF_CASES)/summary_$$spoil.log || exit 1; \
	done
	grep -q "^timing summary: .* does not end as a complete report" $(HANDOFF_CASES)/summary_cut.log
	grep -q "^timing summary: 1 of 1 reports show negative slack" $(HANDOFF_CASES)/summary_miss.log
	set -o pipefail; ! $(PYTHON) scripts/handoff/supply_taps.py --lef $(BUILD)/fdec_lane/views/fdec_lane.lef \
	  --macro fdec_lane --run case | tee $(HANDOFF_CASES)/supply_taps.log
	grep -q "^supply taps: fdec_lane has no supply pin on TopMetal2" $(HANDOFF_CASES)/supply_taps.log
	set -o pipefail; ! $(PYTHON) scripts/handoff/clock_tree_paths.py --view slow \
	  $(BUILD)/fdec_lane/views/fdec_lane_slow.lib --clock clk --clock reg_clk --run case | tee $(HANDOFF_CASES)/clock.log
	grep -q "^clock tree paths: .* has no pin reg_clk" $(HANDOFF_CASES)/clock.log
	@echo "hand-off scripts failed on their bad inputs, as they should"

include flow/eco/eco.mk
