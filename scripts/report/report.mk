REPORT_WORK ?= build/report
REPORT_FIRST_COMMIT ?= e2e7324
REPORT_SIGNOFF ?= $(or $(SIGNOFF_OUT),build/signoff)
REPORT_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REPORT_LIBERTY := $(REPORT_LIBRARIES)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(REPORT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(REPORT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: report-tables report-outlines

# first synthesis rebuilt from its commit, the RTL's hierarchy of both synthesis runs, the placed cells,
# then the size table of the level
define report_size
	mkdir -p $(REPORT_WORK)/first/$(1) $(REPORT_WORK)/$(1)
	cd $(REPORT_WORK)/first && DESIGN=$(1) OUT_DIR=$(1) BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_$(1))" \
	  $(YOSYS) -q -l $(1)/synth.log -c $(CURDIR)/scripts/report/first_synthesis.tcl
	cd $(REPORT_WORK)/first && DESIGN=$(1) BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_$(1))" \
	  OUTPUT=$(1)/hierarchy.json $(YOSYS) -q -c $(CURDIR)/scripts/report/hierarchy.tcl
	DESIGN=$(1) BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_$(1))" OUTPUT=$(REPORT_WORK)/$(1)/hierarchy.json \
	  $(YOSYS) -q -c scripts/report/hierarchy.tcl
	ODB=$(BUILD)/$(1)/final.odb OUTPUT=$(REPORT_WORK)/$(1)/placed_cells.tsv \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/report/odb_cells.tcl
	$(PYTHON) scripts/report/size_table.py --level $(1) --liberty $(REPORT_LIBERTY) \
	  --first $(REPORT_WORK)/first/$(1)/synth.v $(REPORT_WORK)/first/$(1)/hierarchy.json \
	  --final $(BUILD)/$(1)/synth.v $(REPORT_WORK)/$(1)/hierarchy.json \
	  --placed $(REPORT_WORK)/$(1)/placed_cells.tsv --composition --rules $(REPORT_WORK)/$(1)/rules.txt \
	  --totals $(REPORT_WORK)/$(1)/totals.json > $(REPORT_WORK)/$(1)/size.rst
endef

# tables of the specification's Size and Power grid sections
report-tables:
	rm -rf $(REPORT_WORK)/first
	mkdir -p $(REPORT_WORK)/first
	git archive $(REPORT_FIRST_COMMIT) rtl | tar -x -C $(REPORT_WORK)/first
	$(call report_size,fdec_lane)
	$(call report_size,fdec)
	$(PYTHON) scripts/report/size_table.py --block $(REPORT_WORK)/fdec/totals.json $(REPORT_WORK)/fdec_lane/totals.json \
	  > $(REPORT_WORK)/block.rst
	$(PYTHON) scripts/report/power_table.py --config signoff/fdec.toml \
	  --top $(REPORT_SIGNOFF)/fdec/report.json $(REPORT_SIGNOFF)/fdec/power/instances.tsv \
	  --lane $(REPORT_SIGNOFF)/fdec_lane/report.json $(REPORT_SIGNOFF)/fdec_lane/power/instances.tsv \
	  > $(REPORT_WORK)/power.rst
	@echo "size of the block"; cat $(REPORT_WORK)/block.rst; echo
	@for level in fdec_lane fdec; do \
	  echo "size of $$level"; cat $(REPORT_WORK)/$$level/size.rst $(REPORT_WORK)/$$level/rules.txt; echo; \
	done
	@echo "power at the workload"; cat $(REPORT_WORK)/power.rst

# Setup of the sign-off's worst paths in each stage's database of a signed-off build, its estimates
# made by this flow and by the flow at SETUP_BEFORE, whose copy is taken from git
SETUP_BUILD ?= $(BUILD)
SETUP_SIGNOFF ?= $(REPORT_SIGNOFF)
SETUP_BEFORE ?= 7aa8a12
SETUP_WORK := $(REPORT_WORK)/setup
setup_spef = $(abspath $(SETUP_SIGNOFF))/$(1)/parasitics/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef

# $(call setup_session,LEVEL,LABEL,ODB,PARASITICS[,FAST_SPEF[,ROOT]]), in LABEL/LEVEL, beside a link to the
# build's lane views, which a top's setup finds there
setup_session = mkdir -p $(SETUP_WORK)/$(2)/$(1) $(SETUP_WORK)/$(2)/fdec_lane && \
  ln -sfn $(abspath $(SETUP_BUILD))/fdec_lane/views $(SETUP_WORK)/$(2)/fdec_lane/views && \
  cd $(or $(6),$(CURDIR)) && LEVEL=$(1) ODB=$(3) PARASITICS=$(4) FAST_SPEF=$(5) \
  PATHS=$(abspath $(SETUP_WORK))/$(1)/pairs.txt OUTPUT=$(abspath $(SETUP_WORK))/$(1)/$(2).paths \
  BUILD_DIR=$(abspath $(SETUP_WORK))/$(2)/$(1) $(PIN_CPUS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
  $(CURDIR)/scripts/report/setup_paths.tcl > $(abspath $(SETUP_WORK))/$(1)/$(2).log 2>&1

define report_setup
	rm -rf $(SETUP_WORK)/$(1) $(SETUP_WORK)/*/$(1)
	mkdir -p $(SETUP_WORK)/$(1)
	$(PYTHON) scripts/report/setup_table.py pairs --count 3 \
	  $(SETUP_SIGNOFF)/$(1)/timing/func/slow_1p08V_125C/setup.rpt > $(SETUP_WORK)/$(1)/pairs.txt
	$(call setup_session,$(1),repair_before,$(abspath $(SETUP_BUILD))/$(1)/repair.odb,placement,,$(abspath $(SETUP_WORK))/before)
	$(call setup_session,$(1),grt_before,$(abspath $(SETUP_BUILD))/$(1)/grt.odb,global_routing,,$(abspath $(SETUP_WORK))/before)
	$(call setup_session,$(1),repair,$(abspath $(SETUP_BUILD))/$(1)/repair.odb,placement)
	$(call setup_session,$(1),grt,$(abspath $(SETUP_BUILD))/$(1)/grt.odb,global_routing)
	$(call setup_session,$(1),route_estimate,$(abspath $(SETUP_BUILD))/$(1)/route.odb,placement)
	$(call setup_session,$(1),route,$(abspath $(SETUP_BUILD))/$(1)/route.odb,extracted)
	$(call setup_session,$(1),eco,$(abspath $(SETUP_BUILD))/$(1)/eco.odb,extracted)
	$(call setup_session,$(1),signoff,$(abspath $(SETUP_SIGNOFF))/$(1)/layout/final.odb,$(call setup_spef,$(1),slow),$(call setup_spef,$(1),fast))
	$(PYTHON) scripts/report/setup_table.py table --level $(1) --build $(SETUP_BUILD)/$(1) --count 3 \
	  --signoff-json $(SETUP_SIGNOFF)/$(1)/report.json \
	  --signoff-report $(SETUP_SIGNOFF)/$(1)/timing/func/slow_1p08V_125C/setup.rpt \
	  "repair, $(SETUP_BEFORE)=$(SETUP_WORK)/$(1)/repair_before.paths" "repair=$(SETUP_WORK)/$(1)/repair.paths" \
	  "global route, $(SETUP_BEFORE)=$(SETUP_WORK)/$(1)/grt_before.paths" "global route=$(SETUP_WORK)/$(1)/grt.paths" \
	  "detailed route, estimate=$(SETUP_WORK)/$(1)/route_estimate.paths" "detailed route=$(SETUP_WORK)/$(1)/route.paths" "eco=$(SETUP_WORK)/$(1)/eco.paths" \
	  "sign-off=$(SETUP_WORK)/$(1)/signoff.paths" > $(SETUP_WORK)/$(1).rst
endef

.PHONY: report-setup-estimate
report-setup-estimate:
	rm -rf $(SETUP_WORK)/before
	mkdir -p $(SETUP_WORK)/before
	git archive $(SETUP_BEFORE) flow constraints | tar -x -C $(SETUP_WORK)/before
	$(call report_setup,fdec_lane)
	$(call report_setup,fdec)
	@for level in fdec_lane fdec; do cat $(SETUP_WORK)/$$level.rst; echo; done

# clock arrival of release 1.3.1's flag against the residual port registers, slow and fast corners each
# in a session of its own, on the changed top
FLAG_INSTANCE ?= g_spare[$(METAL_FLAG_GROUP)].u_spare.u_flop
.PHONY: report-flag-arrival
report-flag-arrival:
	mkdir -p $(REPORT_WORK)
	for corner in slow fast; do \
	  BUILD_DIR=$(ECO_BUILD) CORNER=$$corner FLAG='$(FLAG_INSTANCE)' OUTPUT=$(REPORT_WORK)/flag_$$corner.txt \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/report/flag_arrival.tcl \
	    > $(REPORT_WORK)/flag_$$corner.log 2>&1 || { tail -3 $(REPORT_WORK)/flag_$$corner.log; exit 1; }; \
	done
	cat $(REPORT_WORK)/flag_slow.txt $(REPORT_WORK)/flag_fast.txt

# the standard and the compact outline side by side, from the flow's stage reports and the sign-off
OUTLINE_LEVELS := fdec_lane fdec_lane_compact fdec fdec_compact

report-outlines:
	mkdir -p $(REPORT_WORK)/outlines
	: > $(REPORT_WORK)/outlines/density.txt
	: > $(REPORT_WORK)/outlines/hold.txt
	for level in $(OUTLINE_LEVELS); do \
	  for stage in placed final; do \
	    ODB=$(BUILD)/$$level/$$stage.odb $(OPENROAD) -no_init -no_splash -exit scripts/report/row_density.tcl \
	      > $(REPORT_WORK)/outlines/density_$$level-$$stage.log 2>&1 || exit 1; \
	    sed -n "s/^row density: .*, \([0-9.]*\)%$$/$$level $$stage \1/p" $(REPORT_WORK)/outlines/density_$$level-$$stage.log \
	      >> $(REPORT_WORK)/outlines/density.txt; \
	  done; \
	  LEVEL=$$level ODB=$(BUILD)/$$level/final.odb BEFORE_ODB= $(OPENROAD) -no_init -no_splash -exit \
	    scripts/checks/hold_buffers.tcl > $(REPORT_WORK)/outlines/hold_$$level.log 2>&1 || exit 1; \
	  echo "$$level $$(sed -n 's/^share pct *//p' $(REPORT_WORK)/outlines/hold_$$level.log) \
	    $$(sed -n 's/^hold cells *//p' $(REPORT_WORK)/outlines/hold_$$level.log)" >> $(REPORT_WORK)/outlines/hold.txt; \
	done
	$(PYTHON) scripts/report/outline_table.py --build $(BUILD) --signoff $(REPORT_SIGNOFF) \
	  --density $(REPORT_WORK)/outlines/density.txt --hold $(REPORT_WORK)/outlines/hold.txt \
	  > $(REPORT_WORK)/outlines/tables.rst
	@echo "outline tables in $(REPORT_WORK)/outlines/tables.rst"
