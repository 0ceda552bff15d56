POWER_BUILD ?= $(or $(BUILD),build)
POWER_PYTHON ?= $(or $(PYTHON),python3)
POWER_OUT ?= $(POWER_BUILD)/power
POWER_CORES ?= 4
POWER_LOADS ?= workload,bursts,idle

# sign-off folders, final netlists and configurations of the two levels
POWER_SIGNOFF_OUT ?= $(POWER_BUILD)/signoff
POWER_NAME_fdec ?= fdec
POWER_NAME_fdec_lane ?= fdec_lane
POWER_SIGNOFF_fdec ?= $(POWER_SIGNOFF_OUT)/$(POWER_NAME_fdec)
POWER_SIGNOFF_fdec_lane ?= $(POWER_SIGNOFF_OUT)/$(POWER_NAME_fdec_lane)
POWER_NETLIST_fdec ?= $(POWER_BUILD)/fdec/final.v
POWER_NETLIST_fdec_lane ?= $(POWER_BUILD)/fdec_lane/final.v
POWER_CONFIG_fdec ?= signoff/fdec.toml
POWER_CONFIG_fdec_lane ?= signoff/fdec_lane.toml

POWER_CASES := tests/cases/power
POWER_DEMO := $(POWER_OUT)/demo

.PHONY: power-breakdown power-loads power-gates power-demo

power-breakdown:
	$(POWER_PYTHON) scripts/power/breakdown.py --signoff $(POWER_SIGNOFF_fdec_lane) --netlist $(POWER_NETLIST_fdec_lane) \
	  --config $(POWER_CONFIG_fdec_lane) --out $(POWER_OUT)/breakdown/fdec_lane
	$(POWER_PYTHON) scripts/power/breakdown.py --signoff $(POWER_SIGNOFF_fdec) --netlist $(POWER_NETLIST_fdec) \
	  --config $(POWER_CONFIG_fdec) --out $(POWER_OUT)/breakdown/fdec

# the lane runs first, so that the top counts each lane at the lane's figure for the same load
power-loads:
	$(POWER_PYTHON) scripts/power/loads.py --out $(POWER_OUT)/loads --loads $(POWER_LOADS) -j $(POWER_CORES) \
	  $(POWER_CONFIG_fdec_lane) $(POWER_CONFIG_fdec)

# Clock gates of each level with their enable's share of the workload cycles and their registers'
# arrival before sizing recovery, from the repair stage's table
POWER_ARRIVALS_fdec ?= $(POWER_BUILD)/fdec/repair_gated.rpt
POWER_ARRIVALS_fdec_lane ?= $(POWER_BUILD)/fdec_lane/repair_gated.rpt

power-gates:
	mkdir -p $(POWER_OUT)
	for level in fdec_lane fdec; do \
	  arrivals=$(POWER_ARRIVALS_fdec_lane) signoff=$(POWER_SIGNOFF_fdec_lane); \
	  [ $$level = fdec ] && arrivals=$(POWER_ARRIVALS_fdec) signoff=$(POWER_SIGNOFF_fdec); \
	  $(POWER_PYTHON) scripts/power/gates.py --arrivals $$arrivals --activity $$signoff/activity/activity.tcl \
	    --level $$level > $(POWER_OUT)/gates_$$level.txt || exit 1; \
	  tail -n 1 $(POWER_OUT)/gates_$$level.txt; \
	done

# each script must fail on a bad input, for the reason it prints
power-demo:
	mkdir -p $(POWER_DEMO)
	! $(POWER_PYTHON) scripts/power/breakdown.py --signoff $(POWER_CASES)/breakdown_cut_row \
	  --netlist $(POWER_CASES)/demo_lane.v --out $(POWER_DEMO)/cut_row 2> $(POWER_DEMO)/cut_row.log
	cat $(POWER_DEMO)/cut_row.log
	grep -q "instances.tsv line 4: 5 fields, expected 6" $(POWER_DEMO)/cut_row.log
	! $(POWER_PYTHON) scripts/power/breakdown.py --signoff $(POWER_CASES)/breakdown_total_off \
	  --netlist $(POWER_CASES)/demo_lane.v --out $(POWER_DEMO)/total_off 2> $(POWER_DEMO)/total_off.log
	cat $(POWER_DEMO)/total_off.log
	grep -q "the sign-off's power_mw is 0.007386 mW (-1.97%, allowed 0.5%)" $(POWER_DEMO)/total_off.log
	! $(POWER_PYTHON) scripts/power/loads.py --collect --out $(POWER_CASES)/loads_no_power_mw --loads workload \
	  $(POWER_CONFIG_fdec_lane) 2> $(POWER_DEMO)/no_power_mw.log
	cat $(POWER_DEMO)/no_power_mw.log
	grep -q "the report of fdec_lane-workload has no power_mw" $(POWER_DEMO)/no_power_mw.log
	! $(POWER_PYTHON) scripts/power/gates.py --arrivals $(POWER_CASES)/gates_bad_row/arrivals.rpt \
	  --activity $(POWER_CASES)/gates_bad_row/arrivals.rpt --level fdec_lane 2> $(POWER_DEMO)/gates_bad_row.log
	cat $(POWER_DEMO)/gates_bad_row.log
	grep -q "line 2 is not an arrival row" $(POWER_DEMO)/gates_bad_row.log
	@echo "breakdown.py, loads.py and gates.py failed on each bad input, as they should"
