# PER-CHANNEL GLITCH WEIGHTS
# A functional ECO on the routed top of release 1.2. The frozen design keeps its RTL and scripts,
# and the change stands as patches in eco/channel_weights, which make applies to a copy of the
# sources under $(CW)/src. The ECO's stages start from the 1.2 top's final database.

CW := $(BUILD)/denc_top_channel_weights
CW_SRC := $(CW)/src
CW_PATCHES := $(sort $(wildcard eco/channel_weights/*.patch))
CW_COPIED := design.json $(sort $(wildcard rtl/*.v model/*.py tb/* sim/* sdc/*.sdc tests/cases/*))

# SOURCE COPY
# The copy's design file names the copy's sources, so that sign-off reads the patched design and
# bench.

$(CW)/src.sum: FORCE
	$(call stamp,$(CW_COPIED) $(CW_PATCHES) eco/channel_weights/design.py,)

$(CW_SRC)/applied: $(CW)/src.sum
	rm -rf $(CW_SRC)
	mkdir -p $(CW_SRC)
	cp --parents $(CW_COPIED) $(CW_SRC)/
	for patch in $(CW_PATCHES); do patch -d $(CW_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	$(CHECKS_PYTHON) eco/channel_weights/design.py --prefix $(CW_SRC) $(CW_SRC)/design.json > $(CW_SRC)/design.moved
	mv $(CW_SRC)/design.moved $(CW_SRC)/design.json
	touch $@

CW_RTL = $(addprefix $(CW_SRC)/,$(denc_top_RTL))

.PHONY: cw-source
cw-source: $(CW_SRC)/applied

# SYNTHESIS
# The patched RTL with the 1.2 script and settings.

CW_SYNTH := $(CW)/synth
CW_SYNTH_INPUTS = $(CW_RTL) $(denc_top_SDC) $(denc_top_EXTRA_LIBERTY) tools/synthesis.tcl

$(CW_SYNTH)/inputs.sum: $(CW_SRC)/applied FORCE
	$(call stamp,$(CW_SYNTH_INPUTS),$(call synthesis_settings,denc_top))

$(CW_SYNTH)/denc_top.v: $(CW_SYNTH)/inputs.sum $(TOP_SRAM_LIB)
	SYNTH_BLOCK=denc_top \
	SYNTH_RTL='$(CW_RTL)' \
	SYNTH_PARAMETERS='$(denc_top_PARAMETERS)' \
	SYNTH_BLACKBOXES='$(denc_top_BLACKBOXES)' \
	SYNTH_LIBERTY='$(LIB_FILES_SS)' \
	SYNTH_EXTRA_LIBERTY='$(denc_top_EXTRA_LIBERTY)' \
	SYNTH_LEF='$(TECH_LEF) $(SC_LEF)' \
	SYNTH_EXTRA_LEF='$(denc_top_EXTRA_LEF)' \
	SYNTH_DONT_USE='$(call synthesis_dont_use,denc_top)' \
	SYNTH_SDC='$(denc_top_SDC)' \
	SYNTH_RESULTS='$(CW_SYNTH)' \
	SYNTH_THREADS='$(THREADS)' \
	$(SYNTHESIZE) 2>&1 | tee $(CW_SYNTH)/synth.log

.PHONY: cw-synth
cw-synth: $(CW_SYNTH)/denc_top.v

# EDIT
# The netlist of the 1.2 top's final database against the patched netlist gives the edit, which
# the first stage applies, places and stitches into the APB scan chain.

CW_START := $(TOP_FINAL).odb
CW_LIBERTY_FUNCTIONS = $(LIB_FILES_SS)
CW_LEF = $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF)

$(CW)/start.sum: FORCE
	@test -f $(CW_START) || { echo "no 1.2 top database at $(CW_START)"; exit 1; }
	$(call stamp,$(CW_START),)

$(CW)/start.v: $(CW)/start.sum
	CHECK_DB=$(CW_START) CHECK_NETLIST=$@ $(LAYOUT) -log $(CW)/start.log checks/write_netlist.tcl

$(CW)/edit.tcl: $(CW)/start.v $(CW_SYNTH)/denc_top.v flow/denc_top_weights/patch.py checks/netlist.py
	$(CHECKS_PYTHON) flow/denc_top_weights/patch.py --lef $(CW_LEF) --liberty $(CW_LIBERTY_FUNCTIONS) \
	  --old $(CW)/start.v --new $(CW_SYNTH)/denc_top.v --tcl $@.new --summary $(CW)/edit.json
	mv $@.new $@

CW_SETUP = flow/denc_top/setup.tcl flow/denc_top/output_hold.tcl flow/denc_top/settings.tcl $(LAYOUT_HOOKS) \
	$(denc_top_SDC) $(TOP_TILE_LEF) $(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)
cw_environment = TOP_RESULTS=$(CW) TOP_SDC=$(denc_top_SDC) TOP_TILE_LEF=$(TOP_TILE_LEF) \
	TOP_LIBERTY='$(call top_liberty,$(1))' TOP_DONT_USE='$(denc_top_DONT_USE)' \
	ECO_EDIT=$(CW)/edit.tcl ECO_TOUCHED=$(CW)/touched.txt ECO_START_CELLS=$(CW)/start_cells.txt ECO_START_NETS=$(CW)/start_nets.txt

$(CW)/7_1_edit.sum: $(CW)/edit.tcl $(CW)/start.sum FORCE
	$(call stamp,$(CW)/edit.tcl $(CW_START) $(CW_SETUP) flow/denc_top_weights/edit.tcl flow/denc_top_weights/hold_start.tcl,$(THREADS))

$(CW)/7_1_edit.odb: $(CW)/7_1_edit.sum
	STAGE=7_1_edit PREVIOUS=$(CW_START) $(call cw_environment,SS) \
	  $(LAYOUT) -log $(CW)/7_1_edit.log flow/denc_top_weights/edit.tcl

.PHONY: cw-edit
cw-edit: $(CW)/7_1_edit.odb

# REPAIR AND HOLD
# Setup and limits at SS and FF on extracted wires, then hold at FF alone with the fill. Start
# cells are held in both.

CW_REPAIR_SCRIPTS := flow/denc_top_weights/hold_start.tcl flow/denc_top/timing.tcl

$(CW)/7_2_repair.sum: $(CW)/7_1_edit.odb FORCE
	$(call stamp,$(CW)/7_1_edit.odb $(CW_SETUP) flow/denc_top_weights/repair.tcl $(CW_REPAIR_SCRIPTS),$(THREADS) SS FF)

$(CW)/7_2_repair.odb: $(CW)/7_2_repair.sum
	STAGE=7_2_repair PREVIOUS=$(CW)/7_1_edit.odb $(call cw_environment,SS) TOP_LIBERTY_FAST='$(call top_liberty,FF)' \
	  $(LAYOUT) -log $(CW)/7_2_repair.log flow/denc_top_weights/repair.tcl

$(CW)/7_3_hold.sum: $(CW)/7_2_repair.odb FORCE
	$(call stamp,$(CW)/7_2_repair.odb $(CW_SETUP) flow/denc_top_weights/hold.tcl $(CW_REPAIR_SCRIPTS),$(THREADS) FF alone)

$(CW)/7_3_hold.odb: $(CW)/7_3_hold.sum
	STAGE=7_3_hold PREVIOUS=$(CW)/7_2_repair.odb $(call cw_environment,FF) \
	  $(LAYOUT) -log $(CW)/7_3_hold.log flow/denc_top_weights/hold.tcl

CW_FINAL := $(CW)/7_3_hold

.PHONY: cw-repair cw-final
cw-repair: $(CW)/7_2_repair.odb
cw-final: $(CW_FINAL).odb

# GDS

$(CW)/denc_top.gds: $(CW_FINAL).odb flow/common/gds_merge.py $(TOP)/tile/gds.sum
	klayout -zz -r flow/common/gds_merge.py -rd def=$(CW_FINAL).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF)' \
	  -rd cells='$(TOP_GDS_CELLS) $(TILE_GDS)' -rd allow_empty='^fakeregfile_128x64$$' \
	  2>&1 | tee $(CW)/gds.log

.PHONY: cw-gds
cw-gds: $(CW)/denc_top.gds

# SIGN-OFF
# The ECO's own configuration: the locked top limits, the frozen table and the cell bars.

.PHONY: cw-signoff cw-bench
cw-signoff: $(CW)/denc_top.gds $(CW_SRC)/applied
	signoff run signoff/denc_top_channel_weights.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/denc_top_channel_weights

# The patched design and bench, in CI.
cw-bench: $(CW_SRC)/applied
	signoff run signoff/denc_top_channel_weights.toml --only lock,design,bench --out $(SIGNOFF_OUT)/denc_top_channel_weights-bench

CI_TARGETS += cw-bench

# ABSTRACT AGAINST 1.2
# The ECO keeps the outline and every pin, so its abstract equals that of the 1.2 top, written
# here from the start database by the same script.

$(CW)/start_views/denc_top.lef: $(CW)/start.sum flow/denc_top/views.tcl
	@mkdir -p $(@D)
	STAGE=views VIEW=abstract TOP_VIEW=$@ PREVIOUS=$(CW_START) $(call top_environment,SS) \
	  $(LAYOUT) -log $(@D)/abstract.log flow/denc_top/views.tcl

.PHONY: cw-check-lef
cw-check-lef: $(CW)/start_views/denc_top.lef $(CW)/views/denc_top.lef
	diff <(grep -v '^#' $(CW)/start_views/denc_top.lef) <(grep -v '^#' $(CW)/views/denc_top.lef) > $(CW)/lef.diff \
	  && echo "PASS: the ECO's abstract equals that of the 1.2 top" \
	  || { head -20 $(CW)/lef.diff; echo "FAIL: the ECO's abstract differs from that of the 1.2 top"; exit 1; }

# PICTURES
# Where the ECO's cells went, drawn from the final DEF, and the routed layout as for the 1.2 top.

.PHONY: cw-image
cw-image: $(CW_FINAL).odb flow/denc_top_weights/picture.py
	$(CHECKS_PYTHON) flow/denc_top_weights/picture.py --def $(CW_FINAL).def --lef $(CW_LEF) \
	  --start-cells $(CW)/start_cells.txt --edit $(CW)/edit.tcl --svg $(CW)/denc_top_eco.svg
	@mkdir -p doc/images
	convert $(CW)/denc_top_eco.svg -colors 32 PNG8:doc/images/denc_top_eco.png
	QT_QPA_PLATFORM=offscreen IMAGE=$(CW)/denc_top_route.png DEF=$(CW_FINAL).def \
	  TOP_TILE_LEF=$(TOP_TILE_LEF) openroad -no_splash -exit -threads $(THREADS) flow/denc_top/image.tcl
	convert $(CW)/denc_top_route.png -colors 32 PNG8:doc/images/denc_top_route.png

# HAND MUTANTS
# Sign-off draws its mutants over the whole design, and its draw reached no line of the change.
# Each of these edits the change's logic in a copy, and the bench must fail on every one.

.PHONY: cw-mutants
cw-mutants: $(CW_SRC)/applied tests/weight_mutants.sh
	bash tests/weight_mutants.sh $(abspath $(CW_SRC)) $(abspath $(CW)/mutants) 3
