ECO_SRC := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/eco/fdec
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_fdec))

.PHONY: eco-src eco-synth

# The patched copy is made of the tracked files as they stand in the working tree, and stamped by
# their content, so that a patch can be tried before it is committed.
$(BUILD)/eco/src.hash: FORCE
	@flow/stamp.sh $@ $$(git ls-files)

# no fuzz: a patch that no longer fits the tree stops here rather than landing elsewhere
$(ECO_SRC): $(BUILD)/eco/src.hash
	rm -rf $@ $@.partial
	mkdir -p $@.partial
	git ls-files -z | tar -c --null -T - -f - | tar -x -f - -C $@.partial
	cd $@.partial && for patch in eco/*.patch; do patch -p1 --batch --fuzz=0 -i $$patch || exit 1; done
	mv $@.partial $@

$(BUILD)/eco/design.json: $(ECO_SRC) eco/design_json.py
	$(PYTHON) eco/design_json.py --source $(ECO_SRC) --out $@

# the patched top with release 1.0's synthesis settings
$(ECO_BUILD)/synth.hash: $(ECO_SRC) FORCE
	@flow/stamp.sh $@ flow/synth.tcl $(ECO_RTL)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	DESIGN=fdec BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" BLACKBOXES="$(BLACKBOXES_fdec)" CLOCK_PERIOD_PS=7407 \
	  TMPDIR=/tmp $(TIME) -o $(ECO_BUILD)/synth.time $(YOSYS) -q -l $(ECO_BUILD)/synth.log -c flow/synth.tcl

eco-src: $(ECO_SRC) $(BUILD)/eco/design.json
eco-synth: $(ECO_BUILD)/synth.v
