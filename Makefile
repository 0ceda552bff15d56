# Bogan-FDEC build and checks. Stage targets come from flow/flow.mk.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := fdec_lane fdec

include flow/flow.mk
include scripts/checks/checks.mk

.PHONY: ci cases model-check check-ci-lock check-ci-function check-ci-early check-ci-floorplan signoff handoff

# vectors of the bench, from the bit-exact model
cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/convergence.py

# what CI runs on every landing
ci: check-ci-function lane-gpl check-ci-floorplan check-floorplan-demo check-ci-early

check-ci-function:
	$(SIGNOFF) run signoff/fdec_lane.toml --only lock,design,bench,coverage,mutants -j 8
	$(SIGNOFF) run signoff/fdec.toml --only lock,design,bench,coverage,mutants -j 8

check-ci-floorplan: lane-gpl
	$(FLOORPLAN_CHECK)

check-ci-early: lane-gpl synth-fdec
	$(SIGNOFF) run signoff/fdec_lane.toml --early build/fdec_lane/gpl.odb -j 8
	$(SIGNOFF) run signoff/fdec.toml --early build/fdec/synth.v -j 8

# the floorplan check must fail on a lane floorplan with u_grad turned the wrong way
check-floorplan-demo: $(BUILD)/fdec_lane/synth.v
	mkdir -p $(BUILD)/floorplan_demo
	cp $(BUILD)/fdec_lane/synth.v $(BUILD)/floorplan_demo/
	sed 's/ R270$$/ R90/' flow/fdec_lane/floorplan.tcl > $(BUILD)/floorplan_demo/floorplan.tcl
	BUILD_DIR=$(BUILD)/floorplan_demo STAGE=floorplan $(OPENROAD) -no_init -no_splash -exit $(BUILD)/floorplan_demo/floorplan.tcl
	! BUILD_DIR=$(BUILD)/floorplan_demo DESIGN=fdec_lane STAGE=floorplan $(OPENROAD) -no_init -no_splash -exit \
	  flow/check_floorplan.tcl > $(BUILD)/floorplan_demo/check.log 2>&1
	grep -q "u_grad_orientation *R90 *MISS" $(BUILD)/floorplan_demo/check.log
	@echo "floorplan check failed on the turned u_grad, as it should"

# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
signoff: flow-layout handoff
	$(SIGNOFF) run signoff/fdec_lane.toml -j 8
	$(SIGNOFF) run signoff/fdec.toml -j 8
	$(MAKE) checks

# hand-off views of each level: GDS, LEF, Liberty for each corner, netlist, SPEF for each corner, SDC
HANDOFF ?= $(BUILD)/handoff
CORNERS := slow fast typ

$(BUILD)/fdec/views/fdec.lef: $(BUILD)/fdec/final.odb flow/fdec/views.tcl
	mkdir -p $(BUILD)/fdec/views
	for corner in $(CORNERS); do \
	  CORNER=$$corner $(call openroad_stage,fdec,views_$$corner,views) || exit 1; \
	done

handoff: layout-fdec_lane layout-fdec $(BUILD)/fdec_lane/views/fdec_lane.lef $(BUILD)/fdec/views/fdec.lef
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level/sdc && \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level/ && \
	  for corner in $(CORNERS); do \
	    cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(BUILD)/$$level/final_$$corner.spef $(HANDOFF)/$$level/ || exit 1; \
	  done && \
	  cp -r constraints/$$level constraints/derate.sdc $(HANDOFF)/$$level/sdc/ || exit 1; \
	done
	@echo "hand-off views in $(HANDOFF)"
