# HAND-OFF
# Each level's set in $(HANDOFF)/LEVEL: GDS, abstract, Liberty at each corner, the netlist with
# and without its physical-only cells, sign-off's parasitics at each corner, the SDC of each mode
# and a manifest. Products of other targets are never prerequisites here, so that no hand-off
# target starts a layout stage, a view or a GDS: a stamp of each file's sum stands for it, and a
# missing file names the target that makes it.

HANDOFF := $(BUILD)/handoff
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_REFERENCE_CORNER := SS

# $(call handoff_copy,LEVEL,NAME,SOURCE,TARGET)
define handoff_copy
$(HANDOFF_STAMPS)/$(1)/$(2).sum: FORCE
	@test -f $(3) || { echo "handoff: $(3) is missing, make $(4) writes it"; exit 1; }
	$$(call stamp,$(3),)

$(HANDOFF)/$(1)/$(2): $(HANDOFF_STAMPS)/$(1)/$(2).sum
	@mkdir -p $$(@D)
	cp $(3) $$@

$(1)_HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
$(1)_HANDOFF_LIST += --file $(2) $(4) $(3)
endef

# $(call handoff_netlists,LEVEL,DATABASE,TARGET)
define handoff_netlists
$(HANDOFF_STAMPS)/$(1)/netlist.sum: FORCE
	@test -f $(2) || { echo "handoff: $(2) is missing, make $(3) writes it"; exit 1; }
	$$(call stamp,$(2) flow/handoff/netlist.tcl,)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $(HANDOFF_STAMPS)/$(1)/netlist.sum
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	HANDOFF_DB=$(2) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v \
	  $$(LAYOUT) -log $(HANDOFF_LOGS)/$(1)_netlist.log flow/handoff/netlist.tcl

$(1)_HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v
$(1)_HANDOFF_LIST += --file $(1).v handoff $(2) --file $(1)_physical.v handoff $(2)
endef

# $(call handoff_resolved_sdc,LEVEL,DATABASE,TARGET,MODE,SDC,LEF,LIBERTY,SPEF,SPEF TARGET) writes the
# constraints of one mode with the mode set and each port budget's reference register named, as
# picked on the Liberty and sign-off's parasitics of one corner.
handoff_records = $(foreach corner,$(HANDOFF_CORNERS),$(patsubst %/parasitics/$(HANDOFF_REFERENCE_CORNER).spef,%,$(1))/timing/$(2)/$(corner)/sta.tsv)

define handoff_resolved_sdc
$(HANDOFF_STAMPS)/$(1)/$(4)_resolved.sum: FORCE
	@test -f $(2) || { echo "handoff: $(2) is missing, make $(3) writes it"; exit 1; }
	@test -f $(8) || { echo "handoff: $(8) is missing, make $(9) writes it"; exit 1; }
	$$(call stamp,$(2) $(5) $(8) $$(call handoff_records,$(8),$(4)) flow/handoff/sdc.tcl,$(6) $(7))

$(HANDOFF)/$(1)/$(1)_$(4)_resolved.sdc: $(HANDOFF_STAMPS)/$(1)/$(4)_resolved.sum
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	HANDOFF_DB=$(2) HANDOFF_MODE=$(4) HANDOFF_SDC=$(5) HANDOFF_RESOLVED_SDC=$$@ \
	  HANDOFF_LEF='$(6)' HANDOFF_LIBERTY='$(7)' HANDOFF_SPEF=$(8) HANDOFF_RECORDS='$$(call handoff_records,$(8),$(4))' \
	  $$(LAYOUT) -log $(HANDOFF_LOGS)/$(1)_$(4)_sdc.log flow/handoff/sdc.tcl

$(1)_HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(4)_resolved.sdc
$(1)_HANDOFF_LIST += --file $(1)_$(4)_resolved.sdc handoff $(2)
endef

# $(call handoff_manifest,LEVEL), once every file of the level has its rule.
define handoff_manifest
$(HANDOFF)/$(1)/MANIFEST.txt: $$($(1)_HANDOFF_FILES) flow/handoff/manifest.py FORCE
	$$(CHECKS_PYTHON) flow/handoff/manifest.py --block $(1) --folder $(HANDOFF)/$(1) $$($(1)_HANDOFF_LIST) \
	  --same $(HANDOFF_CORNERS:%=$(1)_%.spef) \
	  --note "$(1).v leaves out the physical-only cells (fill, tap, decap), which $(1)_physical.v holds with their supply pins." \
	  --note "The Liberty models the func mode, from $(1).sdc without its set_driving_cell lines, one corner a session." \
	  --note "$(1).sdc and $(1)_shift.sdc source the sign-off command's sdc.tcl for at_mean_arrival; $(1)_func_resolved.sdc and $(1)_shift_resolved.sdc hold the same constraints with each reference register named, the one whose largest distance from the mean clock arrival of every corner in sign-off's records is least, and need no helper."
	@cat $$@
endef

# $(call handoff_level,LEVEL,GDS,VIEWS FOLDER,DATABASE,GDS TARGET,VIEWS TARGET,DATABASE TARGET,SIGN-OFF TARGET,
#   LEF,LIBERTY AT THE REFERENCE CORNER,SIGN-OFF FOLDER)
define handoff_level
$(eval $(call handoff_copy,$(1),$(1).gds,$(2),$(5)))
$(eval $(call handoff_copy,$(1),$(1).lef,$(3)/$(1).lef,$(6)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(1),$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib,$(6))))
$(eval $(call handoff_netlists,$(1),$(4),$(7)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(1),$(1)_$(corner).spef,$(11)/parasitics/$(corner).spef,$(8))))
$(eval $(call handoff_copy,$(1),$(1).sdc,sdc/$(1).sdc,handoff))
$(eval $(call handoff_copy,$(1),$(1)_shift.sdc,sdc/$(1)_shift.sdc,handoff))
$(foreach mode,func shift,$(eval $(call handoff_resolved_sdc,$(1),$(4),$(7),$(mode),sdc/$(1).sdc,$(9),$(10),$(11)/parasitics/$(HANDOFF_REFERENCE_CORNER).spef,$(8))))
$(eval $(call handoff_manifest,$(1)))
endef

$(call handoff_level,denc_tile,$(TILE)/denc_tile.gds,$(TILE_VIEWS),$(TILE_FINAL).odb,tile-gds,tile-views,tile-final,tile-signoff,\
	$(SC_LEF),$(LIB_FILES_$(HANDOFF_REFERENCE_CORNER)),$(BUILD)/signoff/denc_tile)
$(call handoff_level,denc_top,$(TOP_RELEASED_GDS),$(TOP_VIEWS),$(TOP_RELEASED).odb,$(TOP_GDS_TARGET),top-views,$(TOP_FINAL_TARGET),$(TOP_SIGNOFF_TARGET),\
	$(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF),\
	$(LIB_FILES_$(HANDOFF_REFERENCE_CORNER)) $(TOP_SRAM_LIB) $(TOP)/tile/denc_tile_$(HANDOFF_REFERENCE_CORNER).lib,$(TOP_SIGNOFF))

.PHONY: handoff
handoff: $(HANDOFF)/denc_tile/MANIFEST.txt $(HANDOFF)/denc_top/MANIFEST.txt check-handoff-references

# LIBERTY AGAINST FLAT TIMING
# The top's Liberty at SS and FF against the flat layout, figure by figure at the ports. The flat
# layout takes the hand-off netlists of both levels with sign-off's parasitics, which the Liberty
# was written with too; HANDOFF_FLAT_SPEF=layout takes the layout's own extraction for the top.
#
# A figure may differ by 5% of its value, the derate of the constraints, or by 0.5% of its
# clock's period, whichever is larger. The period share is 5 ps at dac_clk and 50 ps at apb_clk,
# where the model's coarse load tables put the APB outputs' clock-to-output up to 30 ps off.
#
# A stale or trial Liberty is checked with, for example,
#   make check-handoff-timing HANDOFF_TOP_LIBERTY_SS=FILE HANDOFF_TIMING_OUT=build/handoff-scratch/FOLDER

HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_VALUE_PCT := 5
HANDOFF_PERIOD_PCT := 0.5
HANDOFF_PERIODS := dac_clk=800 apb_clk=10000
HANDOFF_FLAT_SPEF ?= handoff
HANDOFF_TIMING_OUT ?= $(HANDOFF_CHECKS)
HANDOFF_TOP_LIBERTY_SS ?= $(HANDOFF)/denc_top/denc_top_SS.lib
HANDOFF_TOP_LIBERTY_FF ?= $(HANDOFF)/denc_top/denc_top_FF.lib

handoff_flat_top_spef = $(if $(filter handoff,$(HANDOFF_FLAT_SPEF)),$(HANDOFF)/denc_top/denc_top_$(1).spef,$(TOP_VIEWS)/denc_top.spef)
handoff_flat_top_source = $(if $(filter handoff,$(HANDOFF_FLAT_SPEF)),$(HANDOFF)/denc_top/denc_top_$(1).spef,$(HANDOFF_STAMPS)/checks/denc_top_views_spef.sum)
handoff_flat_inputs = $(HANDOFF)/denc_tile/denc_tile.v $(HANDOFF)/denc_top/denc_top.v \
	$(HANDOFF)/denc_tile/denc_tile_$(1).spef $(call handoff_flat_top_spef,$(1)) \
	$(HANDOFF_CHECKS)/denc_top_model.sdc flow/handoff/port_timing.tcl

$(HANDOFF_CHECKS)/denc_top_model.sdc: $(denc_top_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF_STAMPS)/checks/denc_top_views_spef.sum: FORCE
	@test -f $(TOP_VIEWS)/denc_top.spef || { echo "handoff: $(TOP_VIEWS)/denc_top.spef is missing, make top-views writes it"; exit 1; }
	$(call stamp,$(TOP_VIEWS)/denc_top.spef,)

# The flat figures wait for the stamp of their inputs, the top's view parasitics among them.
.PRECIOUS: $(HANDOFF_CHECKS)/flat_$(HANDOFF_FLAT_SPEF)_%.sum $(HANDOFF_CHECKS)/flat_$(HANDOFF_FLAT_SPEF)_%.txt
$(HANDOFF_CHECKS)/flat_$(HANDOFF_FLAT_SPEF)_%.sum: $(HANDOFF)/denc_tile/denc_tile.v $(HANDOFF)/denc_top/denc_top.v \
		$(HANDOFF)/denc_tile/denc_tile_%.spef $(call handoff_flat_top_source,%) $(HANDOFF_CHECKS)/denc_top_model.sdc FORCE
	$(call stamp,$(call handoff_flat_inputs,$*),$(LIB_FILES_$*) $(TOP_SRAM_LIB))

$(HANDOFF_CHECKS)/flat_$(HANDOFF_FLAT_SPEF)_%.txt: $(HANDOFF_CHECKS)/flat_$(HANDOFF_FLAT_SPEF)_%.sum
	PORT_VIEW=flat PORT_FIGURES=$@.new PORT_LIBERTY='$(LIB_FILES_$*) $(TOP_SRAM_LIB)' \
	  PORT_NETLISTS='$(HANDOFF)/denc_tile/denc_tile.v $(HANDOFF)/denc_top/denc_top.v' \
	  PORT_TOP_SPEF=$(call handoff_flat_top_spef,$*) PORT_TILE_SPEF=$(HANDOFF)/denc_tile/denc_tile_$*.spef \
	  PORT_SDC=$(HANDOFF_CHECKS)/denc_top_model.sdc \
	  $(LAYOUT) -log $(HANDOFF_CHECKS)/flat_$(HANDOFF_FLAT_SPEF)_$*.log flow/handoff/port_timing.tcl
	mv $@.new $@

.PHONY: check-handoff-timing check-handoff-timing-SS check-handoff-timing-FF
check-handoff-timing: check-handoff-timing-SS check-handoff-timing-FF

check-handoff-timing-SS check-handoff-timing-FF: check-handoff-timing-%: \
		$(HANDOFF_CHECKS)/flat_$(HANDOFF_FLAT_SPEF)_%.txt $(HANDOFF_TOP_LIBERTY_SS) $(HANDOFF_TOP_LIBERTY_FF) \
		$(HANDOFF)/denc_top/denc_top.v $(HANDOFF_CHECKS)/denc_top_model.sdc
	@mkdir -p $(HANDOFF_TIMING_OUT)
	PORT_VIEW=liberty PORT_FIGURES=$(HANDOFF_TIMING_OUT)/liberty_$*.txt \
	  PORT_LIBERTY='$(LIB_FILES_$*) $(TOP_SRAM_LIB) $(HANDOFF_TOP_LIBERTY_$*)' \
	  PORT_TOP_NETLIST=$(HANDOFF)/denc_top/denc_top.v PORT_SDC=$(HANDOFF_CHECKS)/denc_top_model.sdc \
	  $(LAYOUT) -log $(HANDOFF_TIMING_OUT)/liberty_$*.log flow/handoff/port_timing.tcl
	$(CHECKS_PYTHON) flow/handoff/compare_timing.py --corner $* --value-pct $(HANDOFF_VALUE_PCT) \
	  --period-pct $(HANDOFF_PERIOD_PCT) $(HANDOFF_PERIODS:%=--period %) \
	  --parasitics 'top $(call handoff_flat_top_spef,$*), tile $(HANDOFF)/denc_tile/denc_tile_$*.spef' \
	  --report $(HANDOFF_TIMING_OUT)/port_timing_$*.rpt \
	  $(HANDOFF_CHECKS)/flat_$(HANDOFF_FLAT_SPEF)_$*.txt $(HANDOFF_TIMING_OUT)/liberty_$*.txt

# LEF AGAINST THE FINAL DEF
# Outline, pins (names, direction, layers and shapes) and layers of each level's abstract.
# A bad LEF is checked with, for example,
#   make check-handoff-lef HANDOFF_TOP_LEF=FILE HANDOFF_LEF_OUT=build/handoff-scratch/FOLDER

HANDOFF_TILE_LEF ?= $(HANDOFF)/denc_tile/denc_tile.lef
HANDOFF_TOP_LEF ?= $(HANDOFF)/denc_top/denc_top.lef
HANDOFF_LEF_OUT ?= $(HANDOFF_CHECKS)

.PHONY: check-handoff-lef
check-handoff-lef: $(HANDOFF_TILE_LEF) $(HANDOFF_TOP_LEF)
	@mkdir -p $(HANDOFF_LEF_OUT)
	@status=0; \
	for level in tile:$(HANDOFF_TILE_LEF):$(TILE_FINAL).def top:$(HANDOFF_TOP_LEF):$(TOP_RELEASED).def; do \
	  IFS=: read name lef def <<< "$$level"; \
	  $(CHECKS_PYTHON) flow/handoff/check_lef.py --tech $(TECH_LEF) --lef $$lef --def $$def \
	    --report $(HANDOFF_LEF_OUT)/lef_$$name.rpt || status=1; \
	done; \
	exit $$status

# REFERENCE REGISTERS AGAINST SIGN-OFF
# The register that each resolved SDC names for a clock, against the mean clock arrival of the
# registers in sign-off's timing record of the same mode, at every corner. An offset moves every
# port budget of its clock by as much, so it is held to the 5 ps that a Liberty figure may differ
# from flat timing at dac_clk. Resolved files from elsewhere are checked with, for example,
#   make check-handoff-references HANDOFF_RESOLVED=FOLDER HANDOFF_REFERENCE_OUT=build/handoff-scratch/FOLDER

HANDOFF_REFERENCE_PS := 5
HANDOFF_RESOLVED ?= $(HANDOFF)
HANDOFF_REFERENCE_OUT ?= $(HANDOFF_CHECKS)
handoff_resolved_files = $(foreach level,denc_tile denc_top,$(foreach mode,func shift,\
	$(HANDOFF_RESOLVED)/$(level)/$(level)_$(mode)_resolved.sdc))

.PHONY: check-handoff-references
check-handoff-references: $(handoff_resolved_files)
	@mkdir -p $(HANDOFF_REFERENCE_OUT)
	$(CHECKS_PYTHON) flow/handoff/check_references.py --corner $(HANDOFF_REFERENCE_CORNER) \
	  --limit $(HANDOFF_REFERENCE_PS) --corners $(HANDOFF_CORNERS) --report $(HANDOFF_REFERENCE_OUT)/references.rpt \
	  $(foreach mode,func shift,\
	    --check denc_tile $(mode) $(HANDOFF_RESOLVED)/denc_tile/denc_tile_$(mode)_resolved.sdc $(BUILD)/signoff/denc_tile/timing/$(mode) \
	    --check denc_top $(mode) $(HANDOFF_RESOLVED)/denc_top/denc_top_$(mode)_resolved.sdc $(TOP_SIGNOFF)/timing/$(mode))
