# Static-drop reports of the hand-off, and the drop regions of one grid revision in the hot-spot list.
# Both read the sign-off's power and ir outputs in $(SIGNOFF_OUT) and the databases they analysed in
# $(BUILD), and neither rebuilds anything: an earlier revision is given by its own BUILD and SIGNOFF_OUT.
BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF_OUT ?= build/signoff
HANDOFF ?= $(BUILD)/handoff
IR_SUPPLY ?= 1.20
IR_COMMIT ?= $(if $(HANDOFF_RUN),$(HANDOFF_RUN),$(shell git describe --always --dirty --abbrev=7))
IR_REVISION ?= $(IR_COMMIT)
IR_LEVELS ?= fdec_lane fdec
IR_WORK ?= $(BUILD)/ir
HOTSPOTS_LIST ?= runs/hotspots.csv
# the configurations that the sign-off ran with, for the lanes' macro_mw
IR_CONFIG ?= signoff

# each level's layout folder and the name of its sign-off run
LAYOUT_fdec_lane ?= $(BUILD)/fdec_lane
LAYOUT_fdec ?= $(BUILD)/fdec
SIGNOFF_NAME_fdec_lane ?= fdec_lane
SIGNOFF_NAME_fdec ?= fdec
LAYOUT_fdec_lane_compact ?= $(BUILD)/fdec_lane_compact
LAYOUT_fdec_compact ?= $(BUILD)/fdec_compact
SIGNOFF_NAME_fdec_lane_compact ?= fdec_lane_compact
SIGNOFF_NAME_fdec_compact ?= fdec_compact

# the specification's shares of the drop at the workload's power, 1.6% in all, which is 2% at 1.25 times
IR_SHARE_fdec_lane := 0.6
IR_SHARE_fdec := 1.0
IR_FLAT_SHARE := 1.6
IR_SHARE_fdec_lane_compact := $(IR_SHARE_fdec_lane)
IR_SHARE_fdec_compact := $(IR_SHARE_fdec)

ir_cells = ODB=$(LAYOUT_$(1))/final.odb OUT=$(IR_WORK)/$(1)_cells.tsv OUT_PINS=$(IR_WORK)/$(1)_pins.tsv \
  $(OPENROAD) -no_init -no_splash -exit scripts/handoff/ir_cells.tcl
ir_inputs = --signoff $(SIGNOFF_OUT)/$(SIGNOFF_NAME_$(1)) --cells $(IR_WORK)/$(1)_cells.tsv \
  --pins $(IR_WORK)/$(1)_pins.tsv --config $(IR_CONFIG)/$(SIGNOFF_NAME_$(1)).toml

.PHONY: handoff-ir handoff-ir-compact hotspots hotspots-compact handoff-demo-ir

# reports of a lane level and its top, each into the hand-off folder of its name
IR_LANE_LEVEL ?= fdec_lane
IR_TOP_LEVEL ?= fdec

handoff-ir:
	mkdir -p $(IR_WORK)
	$(call ir_cells,$(IR_LANE_LEVEL))
	$(call ir_cells,$(IR_TOP_LEVEL))
	$(PYTHON) scripts/handoff/ir_report.py --level $(IR_LANE_LEVEL) $(call ir_inputs,$(IR_LANE_LEVEL)) \
	  --odb $(LAYOUT_$(IR_LANE_LEVEL))/final.odb --supply $(IR_SUPPLY) --limit-pct $(IR_SHARE_$(IR_LANE_LEVEL)) \
	  --run "signoff power and ir in $(SIGNOFF_OUT)/$(SIGNOFF_NAME_$(IR_LANE_LEVEL))" --commit $(IR_COMMIT) \
	  --out $(HANDOFF)/$(IR_LANE_LEVEL)
	$(PYTHON) scripts/handoff/ir_report.py --level $(IR_TOP_LEVEL) $(call ir_inputs,$(IR_TOP_LEVEL)) --odb $(LAYOUT_$(IR_TOP_LEVEL))/final.odb \
	  --lane-signoff $(SIGNOFF_OUT)/$(SIGNOFF_NAME_$(IR_LANE_LEVEL)) --lane-cells $(IR_WORK)/$(IR_LANE_LEVEL)_cells.tsv \
	  --lane-pins $(IR_WORK)/$(IR_LANE_LEVEL)_pins.tsv --lane-config $(IR_CONFIG)/$(SIGNOFF_NAME_$(IR_LANE_LEVEL)).toml \
	  --supply $(IR_SUPPLY) --limit-pct $(IR_SHARE_$(IR_TOP_LEVEL)) --flat-limit-pct $(IR_FLAT_SHARE) \
	  --run "signoff power and ir in $(SIGNOFF_OUT)/$(SIGNOFF_NAME_$(IR_TOP_LEVEL))" --commit $(IR_COMMIT) --out $(HANDOFF)/$(IR_TOP_LEVEL)

handoff-ir-compact:
	$(MAKE) --no-print-directory handoff-ir IR_LANE_LEVEL=fdec_lane_compact IR_TOP_LEVEL=fdec_compact

# one revision's rows replace its earlier ones; other revisions stay in the list
hotspots:
	mkdir -p $(IR_WORK)
	$(foreach level,$(IR_LEVELS),$(call ir_cells,$(level)) && $(PYTHON) scripts/handoff/ir_regions.py \
	  --revision $(IR_REVISION) --commit $(IR_COMMIT) --level $(level) $(call ir_inputs,$(level)) \
	  --odb $(LAYOUT_$(level))/final.odb --supply $(IR_SUPPLY) --table $(HOTSPOTS_LIST) &&) true

# the compact outline's revision, named as in make hotspots-compact IR_REVISION=fdec-2.1-compact
hotspots-compact:
	$(MAKE) --no-print-directory hotspots IR_LEVELS="fdec_lane_compact fdec_compact"

# the report on a small case within the limit, then over it, then with a voltage that is not a number
IR_CASES ?= $(HANDOFF)/cases/ir
ir_case_inputs = --level case --signoff $(IR_CASES)/$(1) --cells $(IR_CASES)/$(1)/cells.tsv \
  --pins $(IR_CASES)/$(1)/pins.tsv --config $(IR_CASES)/$(1)/case.toml --supply 1.0 --run case --commit case \
  --out $(IR_CASES)/$(1)/report

handoff-demo-ir:
	$(PYTHON) tests/cases/checks/ir_case.py $(IR_CASES)/good
	$(PYTHON) tests/cases/checks/ir_case.py $(IR_CASES)/spoiled spoiled
	$(PYTHON) scripts/handoff/ir_report.py $(call ir_case_inputs,good) --limit-pct 1.6
	set -o pipefail; ! $(PYTHON) scripts/handoff/ir_report.py $(call ir_case_inputs,good) --limit-pct 1.0 \
	  | tee $(IR_CASES)/over.log
	grep -q "^ir report: 2 parts over the limit" $(IR_CASES)/over.log
	set -o pipefail; ! $(PYTHON) scripts/handoff/ir_report.py $(call ir_case_inputs,spoiled) --limit-pct 1.6 \
	  | tee $(IR_CASES)/spoiled.log
	grep -q "is not a number" $(IR_CASES)/spoiled.log
	@echo "ir report failed on its bad inputs, as it should"
