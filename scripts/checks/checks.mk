SHELL := /bin/bash
BUILD ?= build
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
YOSYS ?= yosys
CHECK_THREADS ?= 4
CHECKS_WORK ?= build/checks
SIGNOFF_OUT ?= build/signoff
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit
CHECK_STA = $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_MODES := func scan_shift scan_capture mbist
CHECK_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
SLEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# each level's layout folder and the name of its sign-off configuration, which names its output folder too
LAYOUT_fdec_lane ?= $(BUILD)/fdec_lane
LAYOUT_fdec ?= $(BUILD)/fdec
SIGNOFF_NAME_fdec_lane ?= fdec_lane
SIGNOFF_NAME_fdec ?= fdec
# the level's name where a script keys its targets or rows on it
CHECK_LEVEL_fdec_lane ?= fdec_lane
CHECK_LEVEL_fdec ?= fdec

# sign-off inputs
CHECK_ODB_fdec_lane ?= $(LAYOUT_fdec_lane)/final.odb
CHECK_ODB_fdec ?= $(LAYOUT_fdec)/final.odb
# databases from just before hold repair; without them the hold check counts by name and master alone
HOLD_BEFORE_fdec_lane ?=
HOLD_BEFORE_fdec ?=
FINAL_NETLIST_fdec_lane ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_fdec_lane)/layout/final.v
FINAL_NETLIST_fdec ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_fdec)/layout/final.v
PARASITICS_fdec_lane ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_fdec_lane)/parasitics
PARASITICS_fdec ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME_fdec)/parasitics
SCAN_CHAINS_fdec_lane ?= $(LAYOUT_fdec_lane)/scan_chains.txt
SCAN_CHAINS_fdec ?= $(LAYOUT_fdec)/scan_chains.txt
# signoff's drop analysis runs at its typical corner, 1.2 V
IR_SUPPLY ?= 1.20
IR_RUN ?= $(shell git rev-parse --short HEAD)
HOTSPOTS ?= $(CHECKS_WORK)/hotspots.csv

.PHONY: checks checks-outline checks-channels checks-topmetal2 checks-hold checks-insertion checks-flat-timing \
  checks-clock-slew checks-ir checks-ir-flat checks-scan checks-four-state checks-four-state-synth checks-bist \
  checks-demo checks-demo-outline \
  checks-demo-channels checks-demo-topmetal2 checks-demo-hold checks-demo-insertion checks-demo-flat-timing \
  checks-demo-flat-parasitics checks-demo-clock-slew checks-demo-ir checks-demo-ir-flat checks-demo-scan \
  checks-demo-tdr checks-demo-four-state checks-demo-bist checks-demo-supply checks-spare-cells checks-spare-grid checks-demo-spare-cells checks-demo-spare-grid \
  check-tdr-crossing checks-demo-tdr-crossing

checks: checks-outline checks-channels checks-topmetal2 checks-hold checks-insertion checks-flat-timing \
  checks-clock-slew checks-ir checks-ir-flat checks-scan checks-four-state checks-bist checks-spare-cells checks-spare-grid

checks-outline:
	LEVEL=$(CHECK_LEVEL_fdec_lane) ODB=$(CHECK_ODB_fdec_lane) $(CHECK_OPENROAD) scripts/checks/outline.tcl
	LEVEL=$(CHECK_LEVEL_fdec) ODB=$(CHECK_ODB_fdec) $(CHECK_OPENROAD) scripts/checks/outline.tcl

checks-channels:
	ODB=$(CHECK_ODB_fdec) $(CHECK_OPENROAD) scripts/checks/channels.tcl

checks-topmetal2:
	ODB=$(CHECK_ODB_fdec) $(CHECK_OPENROAD) scripts/checks/topmetal2_spacing.tcl

checks-hold:
	LEVEL=$(CHECK_LEVEL_fdec_lane) ODB=$(CHECK_ODB_fdec_lane) BEFORE_ODB=$(HOLD_BEFORE_fdec_lane) $(CHECK_OPENROAD) scripts/checks/hold_buffers.tcl
	LEVEL=$(CHECK_LEVEL_fdec) ODB=$(CHECK_ODB_fdec) BEFORE_ODB=$(HOLD_BEFORE_fdec) $(CHECK_OPENROAD) scripts/checks/hold_buffers.tcl

checks-insertion:
	TOP_NETLIST=$(FINAL_NETLIST_fdec) LANE_NETLIST=$(FINAL_NETLIST_fdec_lane) \
	  TOP_SPEF=$(PARASITICS_fdec)/slow_1p08V_125C.spef LANE_SPEF=$(PARASITICS_fdec_lane)/slow_1p08V_125C.spef \
	  MODE=func CORNER=slow $(CHECK_STA) scripts/checks/clock_insertion.tcl

# Each mode and corner in a session of its own; every one runs before the verdict. A session fails on
# negative slack and on any net with a load but no parasitics, at either level.
checks-flat-timing:
	@mkdir -p $(CHECKS_WORK)/flat_timing; \
	status=0; \
	for pair in $(CHECK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    log=$(CHECKS_WORK)/flat_timing/$$mode-$${pair%%:*}.log; \
	    TOP_NETLIST=$(FINAL_NETLIST_fdec) LANE_NETLIST=$(FINAL_NETLIST_fdec_lane) \
	      TOP_SPEF=$(PARASITICS_fdec)/$${pair#*:}.spef LANE_SPEF=$(PARASITICS_fdec_lane)/$${pair#*:}.spef \
	      MODE=$$mode CORNER=$${pair%%:*} $(CHECK_STA) scripts/checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	    tail -n 1 $$log; \
	  done; \
	done; \
	grep "^parasitics: " $(CHECKS_WORK)/flat_timing/func-*.log; \
	grep -h -m 1 "^mode " $(CHECKS_WORK)/flat_timing/func-slow.log; \
	grep -h -E "^(func|scan_shift|scan_capture|mbist) " $(CHECKS_WORK)/flat_timing/*.log; \
	exit $$status

# Clock slew of each level alone, the top flat with its lanes, in every mode and corner, one session each.
# Only the typical corner is held to the limit. A session that ends without its rows fails too.
checks-clock-slew:
	@mkdir -p $(CHECKS_WORK)/clock_slew; \
	status=0; \
	for pair in $(SLEW_CORNERS); do \
	  corner=$${pair%%:*}; \
	  for mode in $(CHECK_MODES); do \
	    LEVEL=$(CHECK_LEVEL_fdec_lane) MODE=$$mode CORNER=$$corner NETLIST=$(FINAL_NETLIST_fdec_lane) \
	      SPEF=$(PARASITICS_fdec_lane)/$${pair#*:}.spef $(CHECK_STA) scripts/checks/clock_slew.tcl \
	      > $(CHECKS_WORK)/clock_slew/$(CHECK_LEVEL_fdec_lane)-$$mode-$$corner.log 2>&1 || status=1; \
	    LEVEL=$(CHECK_LEVEL_fdec) MODE=$$mode CORNER=$$corner NETLIST=$(FINAL_NETLIST_fdec) \
	      SPEF=$(PARASITICS_fdec)/$${pair#*:}.spef LANE_NETLIST=$(FINAL_NETLIST_fdec_lane) \
	      LANE_SPEF=$(PARASITICS_fdec_lane)/$${pair#*:}.spef $(CHECK_STA) scripts/checks/clock_slew.tcl \
	      > $(CHECKS_WORK)/clock_slew/$(CHECK_LEVEL_fdec)-$$mode-$$corner.log 2>&1 || status=1; \
	    tail -n 1 $(CHECKS_WORK)/clock_slew/$(CHECK_LEVEL_fdec_lane)-$$mode-$$corner.log; \
	    tail -n 1 $(CHECKS_WORK)/clock_slew/$(CHECK_LEVEL_fdec)-$$mode-$$corner.log; \
	  done; \
	done; \
	echo "clock slew summary, limit 150 ps at register and macro clock pins at the typical corner"; \
	grep -h -m 1 "^level " $(CHECKS_WORK)/clock_slew/$(CHECK_LEVEL_fdec_lane)-func-typ.log; \
	for level in $(CHECK_LEVEL_fdec_lane) $(CHECK_LEVEL_fdec); do \
	  for mode in $(CHECK_MODES); do \
	    for pair in $(SLEW_CORNERS); do \
	      log=$(CHECKS_WORK)/clock_slew/$$level-$$mode-$${pair%%:*}.log; \
	      [ "$$(grep -c "^$$level " $$log)" = 2 ] || { echo "$$level $$mode $${pair%%:*}: no result, see $$log"; status=1; }; \
	      grep -h "^$$level " $$log; \
	    done; \
	  done; \
	done; \
	exit $$status

# drop regions of the signed-off databases, in a list of their own so that the tracked list in
# runs/hotspots.csv (make hotspots) keeps its named revisions
checks-ir:
	mkdir -p $(CHECKS_WORK)/ir
	ODB=$(CHECK_ODB_fdec_lane) OUT=$(CHECKS_WORK)/ir/fdec_lane_cells.tsv OUT_PINS=$(CHECKS_WORK)/ir/fdec_lane_pins.tsv \
	  $(CHECK_OPENROAD) scripts/handoff/ir_cells.tcl
	$(PYTHON) scripts/handoff/ir_regions.py --revision $(IR_RUN) --commit $(IR_RUN) --level $(CHECK_LEVEL_fdec_lane) \
	  --signoff $(SIGNOFF_OUT)/$(SIGNOFF_NAME_fdec_lane) --cells $(CHECKS_WORK)/ir/fdec_lane_cells.tsv \
	  --pins $(CHECKS_WORK)/ir/fdec_lane_pins.tsv --config signoff/$(SIGNOFF_NAME_fdec_lane).toml \
	  --odb $(CHECK_ODB_fdec_lane) --supply $(IR_SUPPLY) --table $(HOTSPOTS)
	ODB=$(CHECK_ODB_fdec) OUT=$(CHECKS_WORK)/ir/fdec_cells.tsv OUT_PINS=$(CHECKS_WORK)/ir/fdec_pins.tsv \
	  $(CHECK_OPENROAD) scripts/handoff/ir_cells.tcl
	$(PYTHON) scripts/handoff/ir_regions.py --revision $(IR_RUN) --commit $(IR_RUN) --level $(CHECK_LEVEL_fdec) \
	  --signoff $(SIGNOFF_OUT)/$(SIGNOFF_NAME_fdec) --cells $(CHECKS_WORK)/ir/fdec_cells.tsv \
	  --pins $(CHECKS_WORK)/ir/fdec_pins.tsv --config signoff/$(SIGNOFF_NAME_fdec).toml --odb $(CHECK_ODB_fdec) \
	  --supply $(IR_SUPPLY) --table $(HOTSPOTS)

# The two levels' drops add: the top's at each lane's supply pins and the lane's own worst. Their sum must
# stay within 2% at 1.25 times the workload's power, which is 1.6% at the workload.
IR_FLAT_LIMIT ?= 1.6

checks-ir-flat:
	$(PYTHON) scripts/checks/ir_flat.py --top-ir $(SIGNOFF_OUT)/$(SIGNOFF_NAME_fdec)/ir \
	  --lane-ir $(SIGNOFF_OUT)/$(SIGNOFF_NAME_fdec_lane)/ir \
	  --supply $(IR_SUPPLY) --limit-pct $(IR_FLAT_LIMIT)

checks-scan:
	$(PYTHON) scripts/checks/scan_shift.py --top fdec_lane --netlist $(FINAL_NETLIST_fdec_lane) \
	  --chains $(SCAN_CHAINS_fdec_lane) --work $(CHECKS_WORK)/scan_lane
	$(PYTHON) scripts/checks/scan_shift.py --top fdec --netlist $(FINAL_NETLIST_fdec) --netlist $(FINAL_NETLIST_fdec_lane) \
	  --chains $(SCAN_CHAINS_fdec) --lane-chains $(SCAN_CHAINS_fdec_lane) --work $(CHECKS_WORK)/scan

checks-four-state:
	$(PYTHON) scripts/checks/four_state.py --netlist $(FINAL_NETLIST_fdec) --netlist $(FINAL_NETLIST_fdec_lane) \
	  --work $(CHECKS_WORK)/four_state

# every macro passes, then a stuck read data bit must show in its own BIST_RESULT bit and no other
BIST_NETLISTS = --netlist $(FINAL_NETLIST_fdec) --netlist $(FINAL_NETLIST_fdec_lane)
BIST_STUCK ?= u_lane2/u_coef1:29:1
BIST_STUCK_MACRO = $(firstword $(subst :, ,$(BIST_STUCK)))

checks-bist:
	$(PYTHON) scripts/checks/bist_sim.py $(BIST_NETLISTS) --work $(CHECKS_WORK)/bist
	$(PYTHON) scripts/checks/bist_sim.py $(BIST_NETLISTS) --stuck $(BIST_STUCK) --expect-fail $(BIST_STUCK_MACRO) \
	  --work $(CHECKS_WORK)/bist_stuck

# Spare groups: every cell by name and master in the synthesized netlist and the final database, the
# ties and inputs as drawn, three tie-lows a group and no tie over eight inputs, every spare flop on a
# listed chain; then each row's reach to a group.
SPARE_NETLIST_fdec_lane ?= $(BUILD)/fdec_lane/synth.v
SPARE_NETLIST_fdec ?= $(BUILD)/fdec/synth.v
SPARES_IN_USE ?=

checks-spare-cells:
	LEVEL=$(CHECK_LEVEL_fdec_lane) NETLIST=$(SPARE_NETLIST_fdec_lane) ODB=$(CHECK_ODB_fdec_lane) CHAINS=$(SCAN_CHAINS_fdec_lane) \
	  $(CHECK_OPENROAD) scripts/checks/spare_cells.tcl
	LEVEL=$(CHECK_LEVEL_fdec) NETLIST=$(SPARE_NETLIST_fdec) ODB=$(CHECK_ODB_fdec) CHAINS=$(SCAN_CHAINS_fdec) \
	  $(if $(SPARES_IN_USE),IN_USE=$(SPARES_IN_USE)) $(CHECK_OPENROAD) scripts/checks/spare_cells.tcl

checks-spare-grid:
	LEVEL=$(CHECK_LEVEL_fdec_lane) NETLIST=$(SPARE_NETLIST_fdec_lane) ODB=$(CHECK_ODB_fdec_lane) $(CHECK_OPENROAD) scripts/checks/spare_grid.tcl
	LEVEL=$(CHECK_LEVEL_fdec) NETLIST=$(SPARE_NETLIST_fdec) ODB=$(CHECK_ODB_fdec) $(CHECK_OPENROAD) scripts/checks/spare_grid.tcl

checks-four-state-synth:
	$(PYTHON) scripts/checks/four_state.py --netlist $(BUILD)/fdec/synth.v --netlist $(BUILD)/fdec_lane/synth.v \
	  --work $(CHECKS_WORK)/four_state_synth

# The compact outline: every check above on its levels' layouts and sign-off outputs, in a work folder of
# its own. Scripts that key on a level get its name as LEVEL; cells and modules keep their designs' names.
LAYOUT_fdec_lane_compact ?= $(BUILD)/fdec_lane_compact
LAYOUT_fdec_compact ?= $(BUILD)/fdec_compact
SIGNOFF_NAME_fdec_lane_compact ?= fdec_lane_compact
SIGNOFF_NAME_fdec_compact ?= fdec_compact
CHECKS_WORK_COMPACT ?= $(BUILD)/checks_compact
CHECKS_COMPACT = LAYOUT_fdec_lane=$(LAYOUT_fdec_lane_compact) LAYOUT_fdec=$(LAYOUT_fdec_compact) \
  SIGNOFF_NAME_fdec_lane=$(SIGNOFF_NAME_fdec_lane_compact) SIGNOFF_NAME_fdec=$(SIGNOFF_NAME_fdec_compact) \
  CHECK_LEVEL_fdec_lane=fdec_lane_compact CHECK_LEVEL_fdec=fdec_compact \
  SPARE_NETLIST_fdec_lane=$(LAYOUT_fdec_lane_compact)/synth.v SPARE_NETLIST_fdec=$(LAYOUT_fdec_compact)/synth.v \
  CHECKS_WORK=$(CHECKS_WORK_COMPACT)

.PHONY: checks-compact checks-demo-compact

checks-compact:
	$(MAKE) --no-print-directory checks $(CHECKS_COMPACT)

# one check on the compact levels, as checks-compact-outline or checks-compact-scan
checks-compact-%:
	$(MAKE) --no-print-directory checks-$* $(CHECKS_COMPACT)

# the standard lane, under 60% full, must miss the compact lane's utilization
checks-demo-compact:
	mkdir -p $(DEMO_CASES)
	set -o pipefail; ! LEVEL=fdec_lane_compact ODB=$(CHECK_ODB_fdec_lane) $(CHECK_OPENROAD) scripts/checks/outline.tcl \
	  | tee $(DEMO_CASES)/outline_compact.log
	grep -q "^utilization_pct .* 60.0-70.0 MISS$$" $(DEMO_CASES)/outline_compact.log
	grep -q "^outline: 1 missed" $(DEMO_CASES)/outline_compact.log
	@echo "outline check failed on the standard lane against the compact targets, as it should"

# bad cases, from the latest databases of the flow; each check must fail on its case, for the reason shown
DEMO_LANE_ODB ?= $(BUILD)/fdec_lane/placed.odb
DEMO_TOP_ODB ?= $(BUILD)/fdec/pdn.odb
DEMO_TOP_PLACED_ODB ?= $(BUILD)/fdec/placed.odb
DEMO_CASES = $(CHECKS_WORK)/cases
LANE_VIEWS = slow $(BUILD)/fdec_lane/views/fdec_lane_slow.lib fast $(BUILD)/fdec_lane/views/fdec_lane_fast.lib

checks-demo: checks-demo-outline checks-demo-channels checks-demo-topmetal2 checks-demo-hold checks-demo-insertion \
  checks-demo-flat-timing checks-demo-flat-parasitics checks-demo-clock-slew checks-demo-ir checks-demo-ir-flat \
  checks-demo-scan checks-demo-tdr checks-demo-four-state checks-demo-bist checks-demo-supply checks-demo-spare-cells checks-demo-spare-grid \
  checks-demo-tdr-crossing

# the placement stage's supply stop must fail on a lane whose middle row lost its VDD rail
checks-demo-supply: $(DEMO_LANE_ODB)
	mkdir -p $(DEMO_CASES)
	BUILD_DIR=$(DEMO_CASES) IN=$(DEMO_LANE_ODB) OUT=$(DEMO_CASES)/cut_row.odb $(CHECK_OPENROAD) tests/cases/checks/cut_row_supply.tcl
	set -o pipefail; ! BUILD_DIR=$(DEMO_CASES) DESIGN=fdec_lane ODB=$(DEMO_CASES)/cut_row.odb $(CHECK_OPENROAD) \
	  flow/check_supplies.tcl 2>&1 | tee $(DEMO_CASES)/supply.log
	grep -q "PSM-0069" $(DEMO_CASES)/supply.log
	@echo "supply stop failed on the cut rail, as it should"

checks-demo-outline:
	mkdir -p $(DEMO_CASES)
	IN=$(DEMO_LANE_ODB) OUT=$(DEMO_CASES)/stretch_outline.odb $(CHECK_OPENROAD) tests/cases/checks/stretch_outline.tcl
	set -o pipefail; ! LEVEL=fdec_lane ODB=$(DEMO_CASES)/stretch_outline.odb $(CHECK_OPENROAD) \
	  scripts/checks/outline.tcl | tee $(DEMO_CASES)/outline.log
	grep -q "^outline: 2 missed" $(DEMO_CASES)/outline.log

checks-demo-channels:
	mkdir -p $(DEMO_CASES)
	IN=$(DEMO_TOP_ODB) OUT=$(DEMO_CASES)/move_lane.odb $(CHECK_OPENROAD) tests/cases/checks/move_lane.tcl
	set -o pipefail; ! ODB=$(DEMO_CASES)/move_lane.odb $(CHECK_OPENROAD) scripts/checks/channels.tcl \
	  | tee $(DEMO_CASES)/channels.log
	grep -q "^channels: 1 over 40.0 um" $(DEMO_CASES)/channels.log

checks-demo-topmetal2:
	mkdir -p $(DEMO_CASES)
	IN=$(DEMO_TOP_ODB) OUT=$(DEMO_CASES)/close_line.odb $(CHECK_OPENROAD) tests/cases/checks/close_line.tcl
	set -o pipefail; ! ODB=$(DEMO_CASES)/close_line.odb $(CHECK_OPENROAD) scripts/checks/topmetal2_spacing.tcl \
	  | tee $(DEMO_CASES)/topmetal2.log
	grep -q "^topmetal2_spacing: .* closer than 5 um" $(DEMO_CASES)/topmetal2.log

checks-demo-hold:
	mkdir -p $(DEMO_CASES)
	IN=$(DEMO_LANE_ODB) OUT=$(DEMO_CASES)/hold_overdone.odb SDC=constraints/fdec_lane/func.sdc \
	  $(CHECK_OPENROAD) -threads $(CHECK_THREADS) tests/cases/checks/hold_overdone.tcl > $(DEMO_CASES)/hold_overdone.log
	set -o pipefail; ! LEVEL=fdec_lane ODB=$(DEMO_CASES)/hold_overdone.odb BEFORE_ODB=$(DEMO_LANE_ODB) \
	  $(CHECK_OPENROAD) scripts/checks/hold_buffers.tcl | tee $(DEMO_CASES)/hold.log
	grep -q "^hold_buffers: .* of the cell area, limit under" $(DEMO_CASES)/hold.log

# both levels before their clock trees, with parasitics estimated from placement
$(DEMO_CASES)/lane_estimated/netlist.v: $(DEMO_LANE_ODB)
	IN=$< OUT=$(@D) SDC=constraints/fdec_lane/func.sdc $(CHECK_OPENROAD) tests/cases/checks/estimated_parasitics.tcl

$(DEMO_CASES)/top_estimated/netlist.v: $(DEMO_TOP_PLACED_ODB)
	IN=$< OUT=$(@D) SDC=constraints/fdec/func.sdc LANE_LIBS="$(LANE_VIEWS)" $(CHECK_OPENROAD) \
	  tests/cases/checks/estimated_parasitics.tcl

checks-demo-insertion: $(DEMO_CASES)/lane_estimated/netlist.v $(DEMO_CASES)/top_estimated/netlist.v
	set -o pipefail; ! TOP_NETLIST=$(DEMO_CASES)/top_estimated/netlist.v LANE_NETLIST=$(DEMO_CASES)/lane_estimated/netlist.v \
	  TOP_SPEF=$(DEMO_CASES)/top_estimated/estimated_slow.spef LANE_SPEF=$(DEMO_CASES)/lane_estimated/estimated_slow.spef \
	  MODE=func CORNER=slow $(CHECK_STA) scripts/checks/clock_insertion.tcl | tee $(DEMO_CASES)/insertion.log
	grep -q "^clock insertion: .* over 5.1 ns" $(DEMO_CASES)/insertion.log

# The estimate leaves out the gated clocks' nets, so this case also fails on their parasitics; it is here
# for the slack.
checks-demo-flat-timing: $(DEMO_CASES)/lane_estimated/netlist.v $(DEMO_CASES)/top_estimated/netlist.v
	set -o pipefail; ! TOP_NETLIST=$(DEMO_CASES)/top_estimated/netlist.v LANE_NETLIST=$(DEMO_CASES)/lane_estimated/netlist.v \
	  TOP_SPEF=$(DEMO_CASES)/top_estimated/estimated_slow.spef LANE_SPEF=$(DEMO_CASES)/lane_estimated/estimated_slow.spef \
	  MODE=func CORNER=slow $(CHECK_STA) scripts/checks/flat_timing.tcl | tee $(DEMO_CASES)/flat_timing.log
	grep -q "^flat timing: negative slack" $(DEMO_CASES)/flat_timing.log

# the output net of one lane spare flop left out of the lane's signed-off parasitics, so once from each lane
DEMO_UNANNOTATED_FLOP ?= g_spare[4].u_spare.u_flop

checks-demo-flat-parasitics:
	mkdir -p $(DEMO_CASES)
	$(PYTHON) tests/cases/checks/drop_spef_net.py $(PARASITICS_fdec_lane)/slow_1p08V_125C.spef \
	  $(DEMO_CASES)/lane_net_dropped.spef '$(DEMO_UNANNOTATED_FLOP)' Q
	set -o pipefail; ! TOP_NETLIST=$(FINAL_NETLIST_fdec) LANE_NETLIST=$(FINAL_NETLIST_fdec_lane) \
	  TOP_SPEF=$(PARASITICS_fdec)/slow_1p08V_125C.spef LANE_SPEF=$(DEMO_CASES)/lane_net_dropped.spef \
	  MODE=func CORNER=slow $(CHECK_STA) scripts/checks/flat_timing.tcl | tee $(DEMO_CASES)/flat_parasitics.log
	grep -q "^parasitics: fdec_lane 4 nets without" $(DEMO_CASES)/flat_parasitics.log
	grep -q "^flat timing: 4 nets without parasitics in mode func at the slow corner" $(DEMO_CASES)/flat_parasitics.log
	@echo "flat timing failed on the net left out, as it should"

checks-demo-ir:
	$(PYTHON) tests/cases/checks/ir_case.py $(DEMO_CASES)/ir
	$(PYTHON) tests/cases/checks/ir_case.py $(DEMO_CASES)/ir_spoiled spoiled
	$(PYTHON) scripts/handoff/ir_regions.py --revision case --commit case --level case --signoff $(DEMO_CASES)/ir \
	  --cells $(DEMO_CASES)/ir/cells.tsv --pins $(DEMO_CASES)/ir/pins.tsv --config $(DEMO_CASES)/ir/case.toml \
	  --supply 1.0 --table $(DEMO_CASES)/hotspots.csv
	set -o pipefail; ! $(PYTHON) scripts/handoff/ir_regions.py --revision spoiled --commit case --level case \
	  --signoff $(DEMO_CASES)/ir_spoiled --cells $(DEMO_CASES)/ir_spoiled/cells.tsv \
	  --pins $(DEMO_CASES)/ir_spoiled/pins.tsv --config $(DEMO_CASES)/ir_spoiled/case.toml --supply 1.0 \
	  --table $(DEMO_CASES)/hotspots.csv | tee $(DEMO_CASES)/ir.log
	grep -q "is not a number" $(DEMO_CASES)/ir.log

checks-demo-ir-flat:
	$(PYTHON) tests/cases/checks/ir_flat_case.py $(DEMO_CASES)/ir_flat
	$(PYTHON) tests/cases/checks/ir_flat_case.py $(DEMO_CASES)/ir_flat_deep deep
	$(PYTHON) scripts/checks/ir_flat.py --top-ir $(DEMO_CASES)/ir_flat/top --lane-ir $(DEMO_CASES)/ir_flat/lane \
	  --supply 1.2 --limit-pct $(IR_FLAT_LIMIT)
	set -o pipefail; ! $(PYTHON) scripts/checks/ir_flat.py --top-ir $(DEMO_CASES)/ir_flat_deep/top \
	  --lane-ir $(DEMO_CASES)/ir_flat_deep/lane --supply 1.2 --limit-pct $(IR_FLAT_LIMIT) | tee $(DEMO_CASES)/ir_flat.log
	grep -q "^ir flat: worst flat drop 1.667% over 1.6%" $(DEMO_CASES)/ir_flat.log

checks-demo-scan:
	mkdir -p $(DEMO_CASES)
	OUT=$(DEMO_CASES)/scan_pair.v $(YOSYS) -q -c tests/cases/checks/scan_pair_synth.tcl
	$(PYTHON) scripts/checks/scan_shift.py --top scan_pair --netlist $(DEMO_CASES)/scan_pair.v \
	  --chains tests/cases/checks/scan_pair.chains --work $(DEMO_CASES)/scan_pair
	$(PYTHON) tests/cases/checks/tie_pin.py $(DEMO_CASES)/scan_pair.v $(DEMO_CASES)/scan_pair_cut.v 'history[2]_reg' D 0
	set -o pipefail; ! $(PYTHON) scripts/checks/scan_shift.py --top scan_pair --netlist $(DEMO_CASES)/scan_pair_cut.v \
	  --chains tests/cases/checks/scan_pair.chains --work $(DEMO_CASES)/scan_pair_cut | tee $(DEMO_CASES)/scan.log
	grep -q "^scan shift: 1 of 2 chains do not shift as listed" $(DEMO_CASES)/scan.log

# The test data register alone, as designed and with its shift stage behind a clock gate whose test enable is
# its own scan enable. The gated one takes one more shift at Exit1-DR while leaving scan shift.
checks-demo-tdr:
	mkdir -p $(DEMO_CASES)
	TOP=fdec_tdr SOURCES="rtl/common/fdec_sync.sv rtl/top/fdec_tdr.sv" OUT=$(DEMO_CASES)/tdr.v \
	  $(YOSYS) -q -c tests/cases/checks/tdr_synth.tcl
	TOP=fdec_tdr_gated SOURCES="rtl/common/fdec_sync.sv tests/cases/checks/tdr_gated.sv" OUT=$(DEMO_CASES)/tdr_gated.v \
	  $(YOSYS) -q -c tests/cases/checks/tdr_synth.tcl
	$(PYTHON) scripts/checks/scan_shift.py --top fdec_tdr --netlist $(DEMO_CASES)/tdr.v --work $(DEMO_CASES)/tdr
	set -o pipefail; ! $(PYTHON) scripts/checks/scan_shift.py --top fdec_tdr_gated --netlist $(DEMO_CASES)/tdr_gated.v \
	  --work $(DEMO_CASES)/tdr_gated | tee $(DEMO_CASES)/tdr.log
	grep -q "^scan shift: test data register read back 0x01 where 0x02 was written to leave scan shift" $(DEMO_CASES)/tdr.log

# BIST done and fail into tck, with fail reaching the test data register a fraction of a tck period after done
IVERILOG ?= iverilog
VVP ?= vvp
TDR_CROSSING_WORK ?= $(CHECKS_WORK)/tdr_crossing
TDR_CROSSING_BENCH := tb/fdec_tdr_crossing_tb.sv

# $(call tdr_crossing_run,TDR_FILE,FOLDER): exits 1 unless the bench builds, runs and prints its pass line
tdr_crossing_run = (rm -rf $(2) && mkdir -p $(2) || exit 1; \
  $(IVERILOG) -g2012 -o $(2)/bench rtl/common/fdec_sync.sv $(1) $(TDR_CROSSING_BENCH) || exit 1; \
  $(VVP) -n $(2)/bench > $(2)/bench.log; status=$$?; cat $(2)/bench.log; \
  [ $$status -eq 0 ] || exit 1; \
  grep -q "^TDR CROSSING PASS:" $(2)/bench.log)

check-tdr-crossing:
	@$(call tdr_crossing_run,rtl/top/fdec_tdr.sv,$(TDR_CROSSING_WORK))
	@echo "check-tdr-crossing PASS: every capture with bist_done at 1 held the final bist_fail"

# The same bench on the earlier register, whose done and fail each had a synchronizer. A tck edge between
# their arrivals lets a capture read done without fail, so the bench must fail with that message.
checks-demo-tdr-crossing:
	! $(call tdr_crossing_run,tests/cases/checks/tdr_two_synchronizers.sv,$(TDR_CROSSING_WORK)_demo)
	grep -q "^TDR CROSSING FAIL: [1-9][0-9]* captures read bist_done at 1 with bist_fail at 0, 0 other errors" \
	  $(TDR_CROSSING_WORK)_demo/bench.log
	@echo "checks-demo-tdr-crossing PASS: the bench failed on the two synchronizers, as it should"

# one leaf buffer of the signed-off lane made single strength, with the lane's own parasitics
DEMO_WEAK_LEAF ?= clkbuf_leaf_0

checks-demo-clock-slew:
	mkdir -p $(DEMO_CASES)
	$(PYTHON) tests/cases/checks/swap_master.py $(FINAL_NETLIST_fdec_lane) $(DEMO_CASES)/weak_leaf.v $(DEMO_WEAK_LEAF) \
	  sg13g2_buf_1
	LEVEL=fdec_lane MODE=func CORNER=typ NETLIST=$(FINAL_NETLIST_fdec_lane) SPEF=$(PARASITICS_fdec_lane)/typ_1p20V_25C.spef \
	  $(CHECK_STA) scripts/checks/clock_slew.tcl
	set -o pipefail; ! LEVEL=fdec_lane MODE=func CORNER=typ NETLIST=$(DEMO_CASES)/weak_leaf.v \
	  SPEF=$(PARASITICS_fdec_lane)/typ_1p20V_25C.spef $(CHECK_STA) scripts/checks/clock_slew.tcl \
	  | tee $(DEMO_CASES)/clock_slew.log
	grep -q "^clock slew: [1-9][0-9]* register or macro clock pins of fdec_lane over 150.0 ps" $(DEMO_CASES)/clock_slew.log

checks-demo-four-state:
	mkdir -p $(DEMO_CASES)
	$(PYTHON) tests/cases/checks/tie_pin.py $(BUILD)/fdec/synth.v $(DEMO_CASES)/fdec_synth_tdo.v tap_tdo_reg RESET_B 1
	set -o pipefail; ! $(PYTHON) scripts/checks/four_state.py --netlist $(DEMO_CASES)/fdec_synth_tdo.v \
	  --netlist $(BUILD)/fdec_lane/synth.v --work $(CHECKS_WORK)/four_state_tdo | tee $(DEMO_CASES)/four_state.log
	grep -q "^four state: 1 control outputs unknown after reset" $(DEMO_CASES)/four_state.log

# the stuck bit with every macro expected to pass, then that macro expected to fail with nothing planted
checks-demo-bist:
	mkdir -p $(DEMO_CASES)
	set -o pipefail; ! $(PYTHON) scripts/checks/bist_sim.py $(BIST_NETLISTS) --stuck $(BIST_STUCK) \
	  --work $(DEMO_CASES)/bist_stuck | tee $(DEMO_CASES)/bist_stuck.log
	grep -q "^bist: 1 of 18 macros differ from the expectation: $(BIST_STUCK_MACRO)$$" $(DEMO_CASES)/bist_stuck.log
	set -o pipefail; ! $(PYTHON) scripts/checks/bist_sim.py $(BIST_NETLISTS) --expect-fail $(BIST_STUCK_MACRO) \
	  --work $(DEMO_CASES)/bist_unplanted | tee $(DEMO_CASES)/bist_unplanted.log
	grep -q "^bist: 1 of 18 macros differ from the expectation: $(BIST_STUCK_MACRO)$$" $(DEMO_CASES)/bist_unplanted.log

# A NOR of one lane spare group left out of the netlist, then the three tie-lows of another merged into
# one in the database, each against the lane's final database and chains.
DEMO_MERGED_GROUP ?= 7
DEMO_MERGED_FAILURE = ^database ties: 1 of [0-9]* groups with other than three tie-lows, .* worst fanout 21 inputs \
  (g_spare\[$(DEMO_MERGED_GROUP)\]\.u_spare\.u_tielo0), 1 over the limit of 8$$

checks-demo-spare-cells:
	mkdir -p $(DEMO_CASES)
	$(PYTHON) tests/cases/checks/drop_instance.py $(SPARE_NETLIST_fdec_lane) $(DEMO_CASES)/spare_dropped.v \
	  'g_spare[7].u_spare.u_nor1'
	set -o pipefail; ! LEVEL=fdec_lane NETLIST=$(DEMO_CASES)/spare_dropped.v ODB=$(CHECK_ODB_fdec_lane) \
	  CHAINS=$(SCAN_CHAINS_fdec_lane) $(CHECK_OPENROAD) scripts/checks/spare_cells.tcl | tee $(DEMO_CASES)/spare_cells.log
	grep -q "^netlist $(DEMO_CASES)/spare_dropped.v: .* 1 missing, 0 changed, 0 not expected" $(DEMO_CASES)/spare_cells.log
	@echo "spare cell check failed on the missing NOR, as it should"
	IN=$(CHECK_ODB_fdec_lane) OUT=$(DEMO_CASES)/ties_merged.odb GROUP=$(DEMO_MERGED_GROUP) $(CHECK_OPENROAD) \
	  tests/cases/checks/merge_ties.tcl
	set -o pipefail; ! LEVEL=fdec_lane NETLIST=$(SPARE_NETLIST_fdec_lane) ODB=$(DEMO_CASES)/ties_merged.odb \
	  CHAINS=$(SCAN_CHAINS_fdec_lane) $(CHECK_OPENROAD) scripts/checks/spare_cells.tcl | tee $(DEMO_CASES)/spare_ties.log
	grep -q "$(DEMO_MERGED_FAILURE)" $(DEMO_CASES)/spare_ties.log
	@echo "spare cell check failed on the merged tie-lows, as it should"

# the placed lane with its first spare group moved onto the history macro
checks-demo-spare-grid: $(DEMO_LANE_ODB)
	mkdir -p $(DEMO_CASES)
	IN=$(DEMO_LANE_ODB) OUT=$(DEMO_CASES)/spare_moved.odb $(CHECK_OPENROAD) tests/cases/checks/move_spare_group.tcl
	set -o pipefail; ! LEVEL=fdec_lane NETLIST=$(SPARE_NETLIST_fdec_lane) ODB=$(DEMO_CASES)/spare_moved.odb \
	  $(CHECK_OPENROAD) scripts/checks/spare_grid.tcl | tee $(DEMO_CASES)/spare_grid.log
	grep -q "^spare grid: fdec_lane .* 15 cells over a macro, halo or blockage" $(DEMO_CASES)/spare_grid.log
	@echo "spare grid check failed on the moved group, as it should"
