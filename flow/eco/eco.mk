# Engineering change on a routed top: the patches in eco/ applied to a copy of the project, the
# changed cones found from the two netlists, and flow/eco/fdec.tcl on the final database of the top,
# followed by the flow's own repair, fill and final stages. Release 1.1 was made this way.

ECO_SRC := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/eco/fdec
ECO_SCRIPT := flow/eco/fdec.tcl
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_fdec))
ECO_FINAL := $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(CORNERS:%=$(ECO_BUILD)/final_%.spef) \
  $(ECO_BUILD)/scan_chains.txt

# Release 1.1 was made by cones, release 1.3.1 by metal alone.
ECO_METHOD ?= metal

.PHONY: eco-src eco-synth eco-layout eco-views handoff-eco checks-eco eco-metal eco-metal-goal eco-metal-trial \
  eco-metal-standin

# The patched copy is made of the tracked files as they stand in the working tree, and stamped by
# their content, so that a patch can be tried before it is committed.
$(BUILD)/eco/src.hash: FORCE
	@flow/stamp.sh $@ $$(git ls-files)

# no fuzz: a patch that no longer fits the tree stops here rather than landing elsewhere
$(ECO_SRC): $(BUILD)/eco/src.hash
	rm -rf $@ $@.partial
	mkdir -p $@.partial
	git ls-files -z | tar -c --null -T - -f - | tar -x -f - -C $@.partial
	cd $@.partial && ls eco/*.patch > /dev/null || { echo "eco-src: no patch in eco/"; exit 1; }
	cd $@.partial && for patch in eco/*.patch; do patch -p1 --batch --fuzz=0 -i $$patch || exit 1; done
	mv $@.partial $@

$(BUILD)/eco/design.json: $(ECO_SRC) flow/eco/design_json.py
	$(PYTHON) flow/eco/design_json.py --source $(ECO_SRC) --out $@

# the patched top with release 1.0's synthesis settings
$(ECO_BUILD)/synth.hash: $(ECO_SRC) FORCE
	@flow/stamp.sh $@ flow/synth.tcl $(ECO_RTL)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	DESIGN=fdec BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" BLACKBOXES="$(BLACKBOXES_fdec)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  TMPDIR=/tmp $(TIME) -o $(ECO_BUILD)/synth.time $(YOSYS) -q -l $(ECO_BUILD)/synth.log -c flow/synth.tcl

# the top's scripts find the lane in the folder beside their own
$(BUILD)/eco/fdec_lane:
	mkdir -p $(@D)
	ln -sfn ../fdec_lane $@

# an ECO stage: $(call eco_stage,STAGE,SCRIPT)
eco_stage = BUILD_DIR=$(ECO_BUILD) STAGE=$(1) START_ODB=$(BUILD)/fdec/final.odb CONES=$(ECO_BUILD)/cones.tcl \
  $(TIME) -o $(ECO_BUILD)/$(1).time $(PIN_CPUS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  -log $(ECO_BUILD)/$(1).log $(2)

# registers whose next state differs between the two netlists, and the cones that they take
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
  $(BUILD)/fdec_lane/views/fdec_lane_slow.lib

$(ECO_BUILD)/cones.hash: $(BUILD)/fdec/synth.v $(ECO_BUILD)/synth.v $(BUILD)/fdec_lane/views/fdec_lane.lef FORCE
	@flow/stamp.sh $@ $(BUILD)/fdec/synth.v $(ECO_BUILD)/synth.v flow/eco/cones.py $(ECO_LIBERTY)

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.hash
	$(PYTHON) flow/eco/cones.py --old $(BUILD)/fdec/synth.v --new $(ECO_BUILD)/synth.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_BUILD)/cones.json --tcl $@ > $(ECO_BUILD)/cones.log
	head -n 1 $(ECO_BUILD)/cones.log

ifeq ($(ECO_METHOD),metal)

# Metal-only change (ECO_METHOD=metal, which make eco-metal sets): spare cells of the routed top
# reconnected by flow/eco/metal.tcl, the changed nets routed on Metal1 to Metal4 in a session where
# every other net is special wiring, and the result spliced into the patched DEF. No stage repairs,
# fills or places, since each would add or move cells. METAL_SCRIPT=flow/eco/metal_trial.tcl gives
# the trial on a release without spares.
METAL_SCRIPT ?= flow/eco/metal.tcl
METAL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
METAL_CHECK_FLAGS ?= --every-listed
metal_stage = mkdir -p $(ECO_BUILD) && ln -sfn ../fdec_lane $(ECO_BUILD)/../fdec_lane && \
  BUILD_DIR=$(ECO_BUILD) STAGE=$(1) START_ODB=$(BUILD)/fdec/final.odb FLAG_GROUP=$(METAL_FLAG_GROUP) \
  $(TIME) -o $(ECO_BUILD)/$(1).time $(PIN_CPUS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  -log $(ECO_BUILD)/$(1).log $(2)

# the flag's spare group as the patched RTL names it, which the layout must confirm
METAL_FLAG_GROUP = $(shell sed -n 's/.*RESIDUAL_HELD_GROUP = \([0-9]*\);.*/\1/p' $(ECO_SRC)/rtl/top/fdec.sv 2>/dev/null)

$(ECO_BUILD)/metal.hash: $(BUILD)/fdec/final.odb $(ECO_SRC) FORCE
	@flow/stamp.sh $@ $(BUILD)/fdec/final.hash $(ECO_SRC)/rtl/top/fdec.sv $(METAL_SCRIPT) flow/eco/metal_lib.tcl flow/eco/metal_route.tcl \
	  flow/eco/metal_def.py $(FLOW_COMMON) flow/fdec/setup.tcl

$(ECO_BUILD)/metal_patch.def: $(ECO_BUILD)/metal.hash
	$(call metal_stage,metal_patch,$(METAL_SCRIPT))

$(ECO_BUILD)/metal_hold.def: $(ECO_BUILD)/metal_patch.def
	$(PYTHON) flow/eco/metal_def.py hold --lef $(METAL_LEF) --nets $(ECO_BUILD)/eco_nets.txt --patched $< --out $@

$(ECO_BUILD)/metal_routed.def: $(ECO_BUILD)/metal_hold.def
	$(call metal_stage,metal_route,flow/eco/metal_route.tcl)

$(ECO_BUILD)/metal_final.def: $(ECO_BUILD)/metal_routed.def
	$(PYTHON) flow/eco/metal_def.py splice --nets $(ECO_BUILD)/eco_nets.txt --patched $(ECO_BUILD)/metal_patch.def \
	  --routed $< --out $@

$(ECO_BUILD)/final.hash: $(ECO_BUILD)/metal_final.def FORCE
	@flow/stamp.sh $@ $(ECO_BUILD)/metal.hash

$(ECO_FINAL) $(ECO_BUILD)/final.def &: $(ECO_BUILD)/final.hash
	$(call metal_stage,metal_final,flow/eco/metal_route.tcl)

# every cell, every other net and the held masks as they were
$(ECO_BUILD)/metal_check.rpt: $(ECO_BUILD)/final.def
	$(PYTHON) flow/eco/metal_def.py check $(METAL_CHECK_FLAGS) --lef $(METAL_LEF) --nets $(ECO_BUILD)/eco_nets.txt \
	  --start $(ECO_BUILD)/metal_start.def --final $< --start-outline $(ECO_BUILD)/metal_start.outline \
	  --final-outline $(ECO_BUILD)/final.outline --report $@.partial
	mv $@.partial $@

else

# The patch on release 1.0's final database, routed, is this build's route.odb, and from there on
# the release's own stages repair, fill and finish it: extraction and repair after routing, fill,
# the final database with its netlist, SPEF and chain list.
$(ECO_BUILD)/route.hash: $(BUILD)/fdec/final.odb $(ECO_BUILD)/cones.tcl FORCE
	@flow/stamp.sh $@ $(BUILD)/fdec/final.hash $(ECO_BUILD)/cones.tcl $(ECO_SCRIPT) $(FLOW_COMMON) \
	  flow/lib/clock_tree.tcl flow/fdec/setup.tcl

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.hash | $(BUILD)/eco/fdec_lane
	$(call eco_stage,eco_patch,$(ECO_SCRIPT))

$(ECO_BUILD)/eco.hash: $(ECO_BUILD)/route.odb FORCE
	@flow/stamp.sh $@ $(ECO_BUILD)/route.hash flow/lib/eco.tcl flow/fdec/eco.tcl

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.hash
	$(call eco_stage,eco_parasitics,flow/fdec/eco.tcl)
	$(call eco_stage,eco,flow/fdec/eco.tcl)

$(ECO_BUILD)/fill.hash: $(ECO_BUILD)/eco.odb FORCE
	@flow/stamp.sh $@ $(ECO_BUILD)/eco.hash flow/fdec/final.tcl

$(ECO_BUILD)/fill.odb: $(ECO_BUILD)/fill.hash
	$(call eco_stage,fill,flow/fdec/final.tcl)

$(ECO_BUILD)/final.hash: $(ECO_BUILD)/fill.odb FORCE
	@flow/stamp.sh $@ $(ECO_BUILD)/fill.hash

$(ECO_FINAL) &: $(ECO_BUILD)/final.hash
	$(call eco_stage,final,flow/fdec/final.tcl)

endif

# stream with the lane's, picture and views
$(ECO_BUILD)/gds.hash: $(ECO_BUILD)/final.odb $(BUILD)/fdec_lane/final.gds FORCE
	@flow/stamp.sh $@ $(ECO_BUILD)/final.hash flow/gds.py $(BUILD)/fdec_lane/gds.hash

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.hash | $(BUILD)/eco/fdec_lane
	$(TIME) -o $(ECO_BUILD)/gds.time $(KLAYOUT) -zz -r flow/gds.py -rd design=fdec -rd build=$(ECO_BUILD) -rd lane_build=$(ECO_BUILD)/../fdec_lane \
	  -rd output=$(ECO_BUILD)/partial.gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -5 $(ECO_BUILD)/gds.log; exit 1; }
	mv $(ECO_BUILD)/partial.gds $@

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb flow/image.py | $(BUILD)/eco/fdec_lane
	$(KLAYOUT) -zz -r flow/image.py -rd design=fdec -rd build=$(ECO_BUILD) -rd lane_build=$(ECO_BUILD)/../fdec_lane -rd stage=final -rd output=$@

$(ECO_BUILD)/views.hash: $(ECO_BUILD)/final.odb $(BUILD)/fdec_lane/views/fdec_lane.lef FORCE
	@flow/stamp.sh $@ $(ECO_BUILD)/final.hash flow/fdec/views.tcl $(BUILD)/fdec_lane/views.hash

$(ECO_BUILD)/views/fdec.lef: $(ECO_BUILD)/views.hash | $(BUILD)/eco/fdec_lane
	mkdir -p $(ECO_BUILD)/views
	for corner in $(CORNERS); do \
	  CORNER=$$corner $(call eco_stage,views_$$corner,flow/fdec/views.tcl) || exit 1; \
	done

eco-src: $(ECO_SRC) $(BUILD)/eco/design.json
eco-synth: $(ECO_BUILD)/synth.v
eco-layout: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png
eco-views: $(ECO_BUILD)/views/fdec.lef

# The hand-off and the own checks with the top taken from the ECO, whose sign-off configuration is
# signoff/fdec_eco.toml.
ECO_RUN = LAYOUT_fdec=$(ECO_BUILD) SIGNOFF_NAME_fdec=fdec_eco HANDOFF=$(BUILD)/handoff-eco \
  CHECKS_WORK=$(BUILD)/eco/checks IR_WORK=$(BUILD)/eco/ir \
  $(if $(filter metal,$(ECO_METHOD)),SPARE_NETLIST_fdec=$(ECO_BUILD)/synth.v SPARES_IN_USE=$(ECO_BUILD)/eco_spares.txt)

handoff-eco: eco-layout eco-views
	$(MAKE) handoff $(ECO_RUN)

checks-eco:
	$(MAKE) checks $(ECO_RUN)

# The metal-only ECO to its stream, with its own check and the sign-off goal on its net list. The
# goal is written into signoff/fdec_eco.toml by eco-metal-goal, and checked here.
eco-metal:
	$(MAKE) ECO_METHOD=metal $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/metal_check.rpt
	$(PYTHON) flow/eco/metal_goal.py $(ECO_BUILD)/eco_nets.txt signoff/fdec_eco.toml --check

eco-metal-goal:
	$(PYTHON) flow/eco/metal_goal.py $(ECO_BUILD)/eco_nets.txt signoff/fdec_eco.toml

# the method on a release without spares: short nets at the east edge and one long tie net routed
# again, in a folder of its own; the top is taken as it stands
eco-metal-trial:
	$(MAKE) -o $(BUILD)/fdec/final.odb -o $(BUILD)/fdec_lane/final.gds ECO_METHOD=metal ECO_BUILD=$(BUILD)/trial/fdec \
	  METAL_SCRIPT=flow/eco/metal_trial.tcl METAL_CHECK_FLAGS= $(BUILD)/trial/fdec/metal_check.rpt $(BUILD)/trial/fdec/final.gds

# flow/eco/metal.tcl's search and reconnection on a stand-in with spare groups, patched only
STANDIN := $(BUILD)/standin/fdec
eco-metal-standin:
	mkdir -p $(STANDIN) && ln -sfn ../fdec_lane $(STANDIN)/../fdec_lane
	BUILD_DIR=$(STANDIN) START_ODB=$(BUILD)/fdec/final.odb $(OPENROAD) -no_init -no_splash -exit \
	  -log $(STANDIN)/standin.log flow/eco/metal_standin.tcl
	BUILD_DIR=$(STANDIN) STAGE=metal_patch START_ODB=$(STANDIN)/standin.odb FLAG_GROUP=0 $(OPENROAD) -no_init -no_splash -exit \
	  -log $(STANDIN)/metal_patch.log flow/eco/metal.tcl
	cat $(STANDIN)/eco_spares.txt $(STANDIN)/eco_nets.txt
