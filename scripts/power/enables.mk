PYTHON ?= python3
ENABLES_WORK ?= $(BUILD)/power/enables
ENABLES_REVISION ?= HEAD
ENABLES = $(PYTHON) scripts/power/enables.py --work $(ENABLES_WORK) --revision $(ENABLES_REVISION) --rtl $(RTL_fdec)

.PHONY: power-enables power-enables-demo

# load fraction of every register group on the workload run, tables in $(ENABLES_WORK)/enables.txt
power-enables:
	$(ENABLES)

# Each bad input must stop the run with its own message: a bench run that does not pass, a log that
# lacks a group's count, a flop that changed while its counted enable was low, and a word of the egress
# queue, behind the queue's gate with its own write select, that loads more often than the gate opens.
power-enables-demo: power-enables
	! $(ENABLES) --test no_such_run > $(ENABLES_WORK)/demo_test.out 2>&1
	grep "FAIL the bench run did not pass" $(ENABLES_WORK)/demo_test.out
	grep -v "^ENABLES group 7 " $(ENABLES_WORK)/bench_workload.log > $(ENABLES_WORK)/demo_missing.log
	! $(ENABLES) --log $(ENABLES_WORK)/demo_missing.log > $(ENABLES_WORK)/demo_missing.out 2>&1
	grep "FAIL .* has no count for group 7" $(ENABLES_WORK)/demo_missing.out
	sed 's/^\(ENABLES group 7 [0-9]*\) 0$$/\1 1/' $(ENABLES_WORK)/bench_workload.log > $(ENABLES_WORK)/demo_fault.log
	! $(ENABLES) --log $(ENABLES_WORK)/demo_fault.log > $(ENABLES_WORK)/demo_fault.out 2>&1
	grep "FAIL flops of group 7 .* changed 1 times" $(ENABLES_WORK)/demo_fault.out
	group=$$(grep -m1 '^[0-9]*,top,u_egress,u_egress.queue\[0\] ' $(ENABLES_WORK)/enables_groups.csv | cut -d, -f1); \
	  [ -n "$$group" ] || exit 1; \
	  sed 's/^ENABLES edges '$$group' [0-9]*$$/ENABLES edges '$$group' 0/' $(ENABLES_WORK)/bench_workload.log \
	    > $(ENABLES_WORK)/demo_edges.log; \
	  ! $(ENABLES) --log $(ENABLES_WORK)/demo_edges.log > $(ENABLES_WORK)/demo_edges.out 2>&1 || exit 1; \
	  grep "FAIL group $$group (u_egress.queue\[0\]) loads [0-9]* times on 0 edges of its clock" $(ENABLES_WORK)/demo_edges.out
	@echo "power-enables-demo: the four bad inputs failed"
