# CONFIGURATION LOCK
# Release 1.5 adds the LOCK register as a metal-only ECO on the routed top of release 1.4, with
# the top's spare cells. The frozen design keeps its RTL and scripts, and the change stands as
# patches in eco/config_lock, which make applies to a copy of the sources under $(CL)/src. The
# ECO's stages start from the 1.4 top's final database, which the same make run builds.

CL := $(BUILD)/denc_top_config_lock
CL_SRC := $(CL)/src
CL_PATCHES := $(sort $(wildcard eco/config_lock/*.patch))
CL_COPIED := design.json checks/reset4_tb.sv \
	$(sort $(wildcard rtl/*.v model/*.py tb/* sim/* sdc/*.sdc tests/cases/*))

# SOURCE COPY
# The copy's design file names the copy's sources, so that sign-off reads the patched design and
# bench.

$(CL)/src.sum: FORCE
	$(call stamp,$(CL_COPIED) $(CL_PATCHES) eco/config_lock/design.py,)

$(CL_SRC)/applied: $(CL)/src.sum
	rm -rf $(CL_SRC)
	mkdir -p $(CL_SRC)
	cp --parents $(CL_COPIED) $(CL_SRC)/
	for patch in $(CL_PATCHES); do patch -d $(CL_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	$(CHECKS_PYTHON) eco/config_lock/design.py --prefix $(CL_SRC) $(CL_SRC)/design.json > $(CL_SRC)/design.moved
	mv $(CL_SRC)/design.moved $(CL_SRC)/design.json
	touch $@

CL_RTL = $(addprefix $(CL_SRC)/,$(denc_top_RTL))

.PHONY: cl-source
cl-source: $(CL_SRC)/applied

# SYNTHESIS
# The patched RTL with the 1.4 script and settings, as the reference of the ECO's equivalence.

CL_SYNTH := $(CL)/synth
CL_SYNTH_INPUTS = $(CL_RTL) $(denc_top_SDC) $(denc_top_EXTRA_LIBERTY) tools/synthesis.tcl

$(CL_SYNTH)/inputs.sum: $(CL_SRC)/applied FORCE
	$(call stamp,$(CL_SYNTH_INPUTS),$(call synthesis_settings,denc_top))

$(CL_SYNTH)/denc_top.v: $(CL_SYNTH)/inputs.sum $(TOP_SRAM_LIB)
	SYNTH_BLOCK=denc_top \
	SYNTH_RTL='$(CL_RTL)' \
	SYNTH_PARAMETERS='$(denc_top_PARAMETERS)' \
	SYNTH_BLACKBOXES='$(denc_top_BLACKBOXES)' \
	SYNTH_LIBERTY='$(LIB_FILES_SS)' \
	SYNTH_EXTRA_LIBERTY='$(denc_top_EXTRA_LIBERTY)' \
	SYNTH_LEF='$(TECH_LEF) $(SC_LEF)' \
	SYNTH_EXTRA_LEF='$(denc_top_EXTRA_LEF)' \
	SYNTH_DONT_USE='$(call synthesis_dont_use,denc_top)' \
	SYNTH_SDC='$(denc_top_SDC)' \
	SYNTH_RESULTS='$(CL_SYNTH)' \
	SYNTH_THREADS='$(THREADS)' \
	$(SYNTHESIZE) 2>&1 | tee $(CL_SYNTH)/synth.log

.PHONY: cl-synth
cl-synth: $(CL_SYNTH)/denc_top.v

# BENCH
# The patched design and bench; CI runs them too.

.PHONY: cl-bench
cl-bench: $(CL_SRC)/applied
	signoff run signoff/denc_top_config_lock.toml --only lock,design,bench --out $(SIGNOFF_OUT)/denc_top_config_lock-bench

CI_TARGETS += cl-bench

# MAPPING
# The table names the spare cells and, for every 1.4 net they join, a query; the script finds
# each net in the netlist of the 1.4 database, checks the edited netlist against the patched
# netlist by simulation, and writes the router's commands.

CL_START = $(TOP_FINAL).odb
CL_LIBERTY_FUNCTIONS = $(LIB_FILES_SS)
CL_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF)
CL_TABLE := flow/denc_top_config_lock/mapping.txt

$(CL)/start.sum: FORCE
	@test -f $(CL_START) || { echo "no 1.4 top database at $(CL_START)"; exit 1; }
	$(call stamp,$(CL_START),)

$(CL)/start.v: $(CL)/start.sum
	CHECK_DB=$(CL_START) CHECK_NETLIST=$@ $(LAYOUT) -log $(CL)/start.log checks/write_netlist.tcl

$(CL)/edit_commands.tcl: $(CL)/start.v $(CL_SYNTH)/denc_top.v $(CL_TABLE) flow/denc_top_config_lock/mapping.py checks/netlist.py
	$(CHECKS_PYTHON) flow/denc_top_config_lock/mapping.py --table $(CL_TABLE) \
	  --start $(CL)/start.v --start-def $(TOP_FINAL).def --synth $(CL_SYNTH)/denc_top.v \
	  --liberty $(CL_LIBERTY_FUNCTIONS) --macro-lef $(CL_MACRO_LEF) \
	  --resolved $(CL)/mapping.txt --tcl $@.new --summary $(CL)/mapping.json --netlist $(CL)/edited.v \
	  | tee $(CL)/mapping.log
	mv $@.new $@

.PHONY: cl-mapping
cl-mapping: $(CL)/edit_commands.tcl

# EDIT AND ROUTE
# The spare pins leave their tie nets, every touched net loses its wires, and the router routes
# them again on the 1.4 database. Reports follow at SS and FF, a corner a session.

CL_SETUP = flow/denc_top/setup.tcl flow/denc_top/output_hold.tcl flow/denc_top/settings.tcl flow/common/spares.tcl \
	$(LAYOUT_HOOKS) $(denc_top_SDC) $(TOP_TILE_LEF) $(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)
cl_environment = TOP_RESULTS=$(CL) TOP_SDC=$(denc_top_SDC) TOP_TILE_LEF=$(TOP_TILE_LEF) \
	TOP_LIBERTY='$(call top_liberty,$(1))' TOP_DONT_USE='$(denc_top_DONT_USE)'

$(CL)/6_2_lock.sum: $(CL)/edit_commands.tcl $(CL)/start.sum FORCE
	$(call stamp,$(CL)/edit_commands.tcl $(CL_START) $(CL_SETUP) flow/denc_top_config_lock/edit.tcl flow/denc_top/timing.tcl,$(THREADS))

$(CL)/6_2_lock.odb: $(CL)/6_2_lock.sum
	STAGE=6_2_lock PREVIOUS=$(CL_START) ECO_COMMANDS=$(CL)/edit_commands.tcl $(call cl_environment,SS) \
	  $(LAYOUT) -log $(CL)/6_2_lock.log flow/denc_top_config_lock/edit.tcl

$(CL)/6_2_lock_%.rpt: $(CL)/6_2_lock.odb flow/denc_top/report.tcl
	STAGE=6_2_lock PREVIOUS=$< CORNER=$* $(call cl_environment,$*) \
	  $(LAYOUT) -log $(CL)/6_2_lock_$*.log flow/denc_top/report.tcl

CL_FINAL := $(CL)/6_2_lock

.PHONY: cl-final
cl-final: $(CL)/6_2_lock_SS.rpt $(CL)/6_2_lock_FF.rpt

# GDS

$(CL)/denc_top.gds: $(CL_FINAL).odb flow/common/gds_merge.py $(TOP)/tile/gds.sum
	klayout -zz -r flow/common/gds_merge.py -rd def=$(CL_FINAL).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF)' \
	  -rd cells='$(TOP_GDS_CELLS) $(TILE_GDS)' -rd allow_empty='^fakeregfile_128x64$$' \
	  2>&1 | tee $(CL)/gds.log

.PHONY: cl-gds
cl-gds: $(CL)/denc_top.gds

# SIGN-OFF
# The ECO's own configuration: the locked top limits, the frozen table and its goals.

.PHONY: cl-signoff
cl-signoff: $(CL)/denc_top.gds $(CL_SRC)/applied
	signoff run signoff/denc_top_config_lock.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/denc_top_config_lock

# ABSTRACT AGAINST 1.4
# The ECO keeps the outline and every pin, so its abstract equals that of the 1.4 top, written
# here from the start database by the same script.

$(CL)/start_views/denc_top.lef: $(CL)/start.sum flow/denc_top/views.tcl
	@mkdir -p $(@D)
	STAGE=views VIEW=abstract TOP_VIEW=$@ PREVIOUS=$(CL_START) $(call top_environment,SS) \
	  $(LAYOUT) -log $(@D)/abstract.log flow/denc_top/views.tcl

.PHONY: cl-check-lef
cl-check-lef: $(CL)/start_views/denc_top.lef $(CL)/views/denc_top.lef
	diff <(grep -v '^#' $(CL)/start_views/denc_top.lef) <(grep -v '^#' $(CL)/views/denc_top.lef) > $(CL)/lef.diff \
	  && echo "PASS: the ECO's abstract equals that of the 1.4 top" \
	  || { head -20 $(CL)/lef.diff; echo "FAIL: the ECO's abstract differs from that of the 1.4 top"; exit 1; }

# FOUR-STATE RESET CHECK
# On the ECO's netlist with the tile's, by the patched check, which reads LOCK and writes a CHAN
# register after reset. The second target edits the 1.4 netlist by a table whose LOCK ignores
# the APB reset, and passes only if the check fails on it.

CL_RESET4_TB = $(CL_SRC)/checks/reset4_tb.sv

.PHONY: cl-reset4 cl-reset4-fault
cl-reset4: $(CL_SRC)/applied
	$(MAKE) check-reset4 RESET4_DESIGN='$(call netlist_of_db,$(CL_FINAL).odb) $(TILE_CHECK_NETLIST)' \
	  RESET4_TB=$(CL_RESET4_TB) RESET4_DIR=$(CHECKS)/reset4_config_lock

$(CL)/fault_no_reset/edited.v: tests/cases/config_lock_no_reset.txt $(CL)/edit_commands.tcl
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) flow/denc_top_config_lock/mapping.py --table $< \
	  --start $(CL)/start.v --start-def $(TOP_FINAL).def --synth $(CL_SYNTH)/denc_top.v \
	  --liberty $(CL_LIBERTY_FUNCTIONS) --macro-lef $(CL_MACRO_LEF) --resolved $(@D)/mapping.txt \
	  --tcl $(@D)/edit_commands.tcl --summary $(@D)/mapping.json --netlist $@.new > $(@D)/mapping.log \
	  && { echo "the mapping check passed a table without the reset term"; exit 1; } \
	  || { tail -4 $(@D)/mapping.log; echo "the mapping check failed on the table without the reset term, as it must"; }
	mv $@.new $@

cl-reset4-fault: $(CL)/fault_no_reset/edited.v $(CL_SRC)/applied
	! $(MAKE) check-reset4 RESET4_DESIGN='$< $(TILE_CHECK_NETLIST)' \
	  RESET4_TB=$(CL_RESET4_TB) RESET4_DIR=$(CHECKS)/reset4_config_lock_fault
	@echo "PASS: the four-state check failed on the mapping without the reset term"

# PICTURE
# Where the used spare cells sit: the cluster's cells in use in blue among the 1.4 cells, the
# cells whose pins moved in orange, the other spare cells in red.

.PHONY: cl-image
cl-image: $(CL_FINAL).odb flow/common/spare_picture.py
	python3 flow/common/spare_picture.py --def $(CL_FINAL).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF) \
	  --used $(CL)/mapping.json --window 250 70 345 110 --scale 12 --svg $(CL)/denc_top_lock.svg
	@mkdir -p doc/images
	convert $(CL)/denc_top_lock.svg -colors 32 PNG8:doc/images/denc_top_lock.png

# HAND MUTANTS
# Sign-off draws its mutants over the whole design. Each of these edits the lock's logic in a
# copy of the patched sources, and the bench must fail on every one.

.PHONY: cl-mutants
cl-mutants: $(CL_SRC)/applied tests/lock_mutants.sh
	bash tests/lock_mutants.sh $(abspath $(CL)/mutants)
