BUILD ?= build
THREADS ?= 4
# core clock at the slow corner, for synthesis: 150 MHz from release 2.0
CLOCK_PERIOD_PS := 6666
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
TIME := /usr/bin/time -f "%e s %M kB"

FLOW_LEVELS := fdec_lane fdec fdec_lane_compact fdec_compact
FLOW_COMMON := flow/lib/flow.tcl flow/stamp.sh

# Levels: each builds a design (its RTL, netlist, scripts in flow/DESIGN/) in an outline, whose file
# flow/DESIGN/outline_OUTLINE.tcl sets the core, the arrangement and the spare grid. The standard outline
# is the Statement of Work's; the compact one (release 2.1 on) is a derivative for a smaller die, built
# from the same netlists. A top level takes the lane level of its own outline.
DESIGN_fdec_lane := fdec_lane
DESIGN_fdec := fdec
DESIGN_fdec_lane_compact := fdec_lane
DESIGN_fdec_compact := fdec
OUTLINE_fdec_lane := standard
OUTLINE_fdec := standard
OUTLINE_fdec_lane_compact := compact
OUTLINE_fdec_compact := compact
LANE_LEVEL_fdec := fdec_lane
LANE_LEVEL_fdec_compact := fdec_lane_compact
LANE_LEVEL_fdec_lane := fdec_lane
LANE_LEVEL_fdec_lane_compact := fdec_lane_compact
COMPACT_LEVELS := fdec_lane_compact fdec_compact

# sources, the package first
RTL_fdec_lane := rtl/common/fdec_pkg.sv $(sort $(filter-out %/fdec_pkg.sv,$(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/lane/*.sv))
RTL_fdec := $(RTL_fdec_lane) $(sort $(wildcard rtl/top/*.sv))
BLACKBOXES_fdec := fdec_lane

SDC_fdec_lane := constraints/derate.sdc $(sort $(wildcard constraints/fdec_lane/*.sdc))
SDC_fdec := constraints/derate.sdc $(sort $(wildcard constraints/fdec/*.sdc))

# an OpenROAD stage: $(call openroad_stage,LEVEL,STAGE,SCRIPT), on the cores listed in CPUS when given
CPUS ?=
PIN_CPUS = $(if $(CPUS),taskset -c $(CPUS))
openroad_stage = BUILD_DIR=$(BUILD)/$(1) OUTLINE=$(OUTLINE_$(1)) STAGE=$(2) $(TIME) -o $(BUILD)/$(1)/$(2).time $(PIN_CPUS) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log flow/$(DESIGN_$(1))/$(3).tcl

.PHONY: FORCE flow-synth flow-floorplan flow-place flow-check flow-layout lane-gpl lane-placed lane-views \
  lane-compact-placed lane-compact-views
.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/synth.v $(BUILD)/%/floorplan.hash $(BUILD)/%/floorplan.odb \
  $(BUILD)/%/pdn.hash $(BUILD)/%/pdn.odb $(BUILD)/%/gpl.hash $(BUILD)/%/gpl.odb $(BUILD)/%/placed.hash $(BUILD)/%/placed.odb \
  $(BUILD)/%/placed.png $(BUILD)/%/cts.hash $(BUILD)/%/cts.odb $(BUILD)/%/repair.hash $(BUILD)/%/repair.odb \
  $(BUILD)/%/grt.hash $(BUILD)/%/grt.odb $(BUILD)/%/route.hash $(BUILD)/%/route.odb $(BUILD)/%/eco.hash \
  $(BUILD)/%/eco.odb $(BUILD)/%/fill.hash \
  $(BUILD)/%/fill.odb $(BUILD)/%/final.hash $(BUILD)/%/final.odb $(BUILD)/%/gds.hash $(BUILD)/%/final.gds \
  $(BUILD)/%/final.png
FORCE:

# Each stage has a stamp with the hash of its inputs, the previous stage's stamp among them, and is
# redone only when that hash changes. A stamp depends on the previous stage's output alone, so that
# make reaches every stamp along a single path. The floorplan stamps the netlist itself, so that an
# RTL change that leaves a level's netlist as it was (a package parameter of the other level) stops
# there.

# synthesis; a compact level takes its design's netlist of the standard level
$(foreach level,$(COMPACT_LEVELS),$(eval $(BUILD)/$(level)/synth.hash: $(BUILD)/$(DESIGN_$(level))/synth.v FORCE ; \
  @flow/stamp.sh $$@ $$<))
$(foreach level,$(COMPACT_LEVELS),$(eval $(BUILD)/$(level)/synth.v: $(BUILD)/$(level)/synth.hash ; \
  cp $(BUILD)/$(DESIGN_$(level))/synth.v $$@))

$(BUILD)/%/synth.hash: FORCE
	@flow/stamp.sh $@ flow/synth.tcl $(RTL_$*)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	DESIGN=$* BUILD_DIR=$(BUILD)/$* RTL_FILES="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) TMPDIR=/tmp \
	  $(TIME) -o $(BUILD)/$*/synth.time $(YOSYS) -q -l $(BUILD)/$*/synth.log -c flow/synth.tcl

# floorplan with scan flops, power grid, global placement with chains, legal placement
$(BUILD)/%/floorplan.hash: $(BUILD)/%/synth.v FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/synth.v $(FLOW_COMMON) flow/$(DESIGN_$*)/setup.tcl flow/$(DESIGN_$*)/floorplan.tcl \
	  flow/$(DESIGN_$*)/outline_$(OUTLINE_$*).tcl $(SDC_$(DESIGN_$*)) $(VIEWS_$*)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.hash
	$(call openroad_stage,$*,floorplan,floorplan)

$(BUILD)/%/pdn.hash: $(BUILD)/%/floorplan.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/floorplan.hash flow/$(DESIGN_$*)/pdn.tcl

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.hash
	$(call openroad_stage,$*,pdn,pdn)

$(BUILD)/%/gpl.hash: $(BUILD)/%/pdn.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/pdn.hash flow/$(DESIGN_$*)/place.tcl flow/$(DESIGN_$*)/pins.tcl

$(BUILD)/%/gpl.odb: $(BUILD)/%/gpl.hash
	$(call openroad_stage,$*,gpl,place)

$(BUILD)/%/placed.hash: $(BUILD)/%/gpl.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/gpl.hash

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.hash
	$(call openroad_stage,$*,placed,place)

# clock tree, timing repair (the database before hold repair kept as pre_hold.odb), global route
# with antenna repair, detailed route, fill, the final database and its stream
$(BUILD)/%/cts.hash: $(BUILD)/%/placed.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/placed.hash flow/lib/clock_tree.tcl flow/$(DESIGN_$*)/cts.tcl

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.hash
	$(call openroad_stage,$*,cts,cts)

$(BUILD)/%/repair.hash: $(BUILD)/%/cts.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/cts.hash flow/$(DESIGN_$*)/repair.tcl flow/lib/recovery.tcl

$(BUILD)/%/repair.odb: $(BUILD)/%/repair.hash
	$(call openroad_stage,$*,repair,repair)

$(BUILD)/%/grt.hash: $(BUILD)/%/repair.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/repair.hash flow/$(DESIGN_$*)/grt.tcl

$(BUILD)/%/grt.odb: $(BUILD)/%/grt.hash
	$(call openroad_stage,$*,grt,grt)

$(BUILD)/%/route.hash: $(BUILD)/%/grt.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/grt.hash flow/$(DESIGN_$*)/route.tcl

$(BUILD)/%/route.odb: $(BUILD)/%/route.hash
	$(call openroad_stage,$*,route,route)

# Repair after detailed routing, at the levels listed, whose fill starts from it. Its first session
# extracts the routed layout, and the second repairs and routes again. The reroute can lose some of
# the hold that the repair won, so up to two more rounds repair it, each in a session of its own on
# the last round's database and extracted files. They stop once no endpoint is under the margin.
ECO_LEVELS := fdec_lane fdec fdec_lane_compact fdec_compact
fill_source = $(if $(filter $(1),$(ECO_LEVELS)),eco,route)

$(BUILD)/%/eco.hash: $(BUILD)/%/route.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/route.hash flow/lib/eco.tcl flow/$(DESIGN_$*)/eco.tcl

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.hash
	$(call openroad_stage,$*,eco_parasitics,eco)
	$(call openroad_stage,$*,eco,eco) || { rm -f $@; exit 1; }
	for round in 2 3; do \
	  left=$$(sed -n 's/.* under_after \([0-9][0-9]*\) .*/\1/p' $(BUILD)/$*/eco_hold.rpt | tail -1); \
	  [ -n "$$left" ] || { echo "no under_after count in $(BUILD)/$*/eco_hold.rpt"; rm -f $@; exit 1; }; \
	  [ $$left -gt 0 ] || break; \
	  $(call openroad_stage,$*,eco_round$$round,eco) || { rm -f $@; exit 1; }; \
	done

$(BUILD)/%/fill.hash: $(BUILD)/%/route.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/$(call fill_source,$*).hash flow/$(DESIGN_$*)/final.tcl
$(ECO_LEVELS:%=$(BUILD)/%/fill.hash): $(BUILD)/%/fill.hash: $(BUILD)/%/eco.odb

$(BUILD)/%/fill.odb: $(BUILD)/%/fill.hash
	$(call openroad_stage,$*,fill,final)

$(BUILD)/%/final.hash: $(BUILD)/%/fill.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/fill.hash

$(BUILD)/%/final.odb: $(BUILD)/%/final.hash
	$(call openroad_stage,$*,final,final)

# the top's stream takes in its lane's
$(BUILD)/%/gds.hash: $(BUILD)/%/final.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/final.hash flow/gds.py $(GDS_BLOCKS_$*)

$(BUILD)/%/final.gds: $(BUILD)/%/gds.hash
	$(TIME) -o $(BUILD)/$*/gds.time $(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN_$*) -rd build=$(BUILD)/$* \
	  -rd lane_build=$(BUILD)/$(LANE_LEVEL_$*) -rd output=$(BUILD)/$*/partial.gds > $(BUILD)/$*/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/gds.log; exit 1; }
	mv $(BUILD)/$*/partial.gds $@

GDS_BLOCKS_fdec := $(BUILD)/fdec_lane/gds.hash
$(BUILD)/fdec/gds.hash: $(BUILD)/fdec_lane/final.gds
GDS_BLOCKS_fdec_compact := $(BUILD)/fdec_lane_compact/gds.hash
$(BUILD)/fdec_compact/gds.hash: $(BUILD)/fdec_lane_compact/final.gds

# views of each routed lane level for its top, each corner in a session of its own
LANE_LEVELS := fdec_lane fdec_lane_compact
$(LANE_LEVELS:%=$(BUILD)/%/views.hash): $(BUILD)/%/views.hash: $(BUILD)/%/final.odb FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/final.hash flow/fdec_lane/views.tcl

$(BUILD)/fdec_lane/views/fdec_lane.lef $(BUILD)/fdec_lane_compact/views/fdec_lane.lef: $(BUILD)/%/views/fdec_lane.lef: \
  $(BUILD)/%/views.hash
	mkdir -p $(BUILD)/$*/views
	for corner in slow fast typ; do \
	  CORNER=$$corner $(call openroad_stage,$*,views_$$corner,views) || exit 1; \
	done

VIEWS_fdec := $(BUILD)/fdec_lane/views.hash
$(BUILD)/fdec/floorplan.hash: $(BUILD)/fdec_lane/views/fdec_lane.lef
VIEWS_fdec_compact := $(BUILD)/fdec_lane_compact/views.hash
$(BUILD)/fdec_compact/floorplan.hash: $(BUILD)/fdec_lane_compact/views/fdec_lane.lef

# pictures of the placed and the routed level
$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb flow/image.py
	$(KLAYOUT) -zz -r flow/image.py -rd design=$(DESIGN_$*) -rd build=$(BUILD)/$* -rd lane_build=$(BUILD)/$(LANE_LEVEL_$*) \
	  -rd stage=placed -rd output=$@

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/image.py
	$(KLAYOUT) -zz -r flow/image.py -rd design=$(DESIGN_$*) -rd build=$(BUILD)/$* -rd lane_build=$(BUILD)/$(LANE_LEVEL_$*) \
	  -rd stage=final -rd output=$@

# floorplan and scan targets of a placed level
$(BUILD)/%/check_floorplan.log: $(BUILD)/%/placed.odb flow/check_floorplan.tcl
	BUILD_DIR=$(BUILD)/$* DESIGN=$(DESIGN_$*) OUTLINE=$(OUTLINE_$*) STAGE=placed $(OPENROAD) -no_init -no_splash -exit -log $@.partial flow/check_floorplan.tcl
	mv $@.partial $@

FLOORPLAN_CHECK = BUILD_DIR=$(BUILD)/fdec_lane DESIGN=fdec_lane STAGE=placed \
  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl
FLOORPLAN_CHECK_COMPACT = BUILD_DIR=$(BUILD)/fdec_lane_compact DESIGN=fdec_lane OUTLINE=compact STAGE=placed \
  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

flow-synth: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/synth.v)
flow-floorplan: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/pdn.odb)
flow-place: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/placed.odb $(BUILD)/$(level)/placed.png)
flow-check: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/check_floorplan.log)
flow-layout: $(foreach level,$(FLOW_LEVELS),layout-$(level))
lane-gpl: $(BUILD)/fdec_lane/gpl.odb
lane-placed: $(BUILD)/fdec_lane/placed.odb
lane-views: $(BUILD)/fdec_lane/views/fdec_lane.lef
lane-compact-placed: $(BUILD)/fdec_lane_compact/placed.odb
lane-compact-views: $(BUILD)/fdec_lane_compact/views/fdec_lane.lef

synth-%: $(BUILD)/%/synth.v ; @:
floorplan-%: $(BUILD)/%/floorplan.odb ; @:
pdn-%: $(BUILD)/%/pdn.odb ; @:
gpl-%: $(BUILD)/%/gpl.odb ; @:
place-%: $(BUILD)/%/placed.odb $(BUILD)/%/placed.png ; @:
check-floorplan-%: $(BUILD)/%/check_floorplan.log ; @:
cts-%: $(BUILD)/%/cts.odb ; @:
repair-%: $(BUILD)/%/repair.odb ; @:
grt-%: $(BUILD)/%/grt.odb ; @:
route-%: $(BUILD)/%/route.odb ; @:
eco-%: $(BUILD)/%/eco.odb ; @:
fill-%: $(BUILD)/%/fill.odb ; @:
final-%: $(BUILD)/%/final.odb ; @:
gds-%: $(BUILD)/%/final.gds ; @:
layout-%: $(BUILD)/%/final.odb $(BUILD)/%/final.gds $(BUILD)/%/final.png ; @:
