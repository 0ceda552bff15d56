REPORT_WORK ?= build/report
REPORT_FIRST_COMMIT ?= e2e7324
REPORT_SIGNOFF ?= $(or $(SIGNOFF_OUT),build/signoff)
REPORT_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REPORT_LIBERTY := $(REPORT_LIBRARIES)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(REPORT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(REPORT_LIBRARIES)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: report-tables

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
