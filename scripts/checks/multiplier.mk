# lane multiplier against the exact product, at the filter's 24x16 and the gradient's 18x16
IVERILOG ?= iverilog
VVP ?= vvp
MULTIPLIER_WORK ?= $(BUILD)/multiplier
MULTIPLIER_SOURCES := rtl/lane/fdec_lane_adder.sv rtl/lane/fdec_lane_compressor.sv
MULTIPLIER_BENCH := tests/cases/multiplier/multiplier_tb.sv
# A_WIDTH:B_WIDTH:P_WIDTH as the datapath sets them
MULTIPLIER_SIZES := 24:16:41 18:16:36

# $(call multiplier_run,MULTIPLIER_FILE,FOLDER): every size in turn in a subshell, which exits 1 at the first
# size that fails to build, run or print its pass line
multiplier_run = (mkdir -p $(2) || exit 1; \
  for size in $(MULTIPLIER_SIZES); do \
    IFS=: read a_width b_width p_width <<< "$$size"; \
    name=$(2)/multiplier_$${a_width}x$${b_width}; \
    $(IVERILOG) -g2012 -o $$name -P multiplier_tb.A_WIDTH=$$a_width -P multiplier_tb.B_WIDTH=$$b_width \
      -P multiplier_tb.P_WIDTH=$$p_width $(MULTIPLIER_SOURCES) $(1) $(MULTIPLIER_BENCH) || exit 1; \
    $(VVP) -n $$name > $$name.log; status=$$?; cat $$name.log; \
    [ $$status -eq 0 ] || exit 1; \
    grep -q "^MULTIPLIER PASS $${a_width}x$${b_width}:" $$name.log || exit 1; \
  done)

.PHONY: check-multiplier check-multiplier-demo

check-multiplier:
	@$(call multiplier_run,rtl/lane/fdec_lane_multiplier.sv,$(MULTIPLIER_WORK))
	@echo "check-multiplier PASS: products exact at $(MULTIPLIER_SIZES)"

# The same check on a copy whose subtracted row takes its sign bit from the bit below, a fault seen only
# when b is negative and the two top bits of a differ. The check must fail on it.
check-multiplier-demo:
	@mkdir -p $(MULTIPLIER_WORK)/demo
	sed 's/({masked\[A_FULL-1\], ~masked/({masked[A_FULL-2], ~masked/' rtl/lane/fdec_lane_multiplier.sv \
	  > $(MULTIPLIER_WORK)/demo/fdec_lane_multiplier.sv
	! cmp -s rtl/lane/fdec_lane_multiplier.sv $(MULTIPLIER_WORK)/demo/fdec_lane_multiplier.sv
	! $(call multiplier_run,$(MULTIPLIER_WORK)/demo/fdec_lane_multiplier.sv,$(MULTIPLIER_WORK)/demo)
	grep -q "^MULTIPLIER FAIL" $(MULTIPLIER_WORK)/demo/multiplier_24x16.log
	@echo "check-multiplier-demo PASS: the check failed on the faulty copy, as it should"
