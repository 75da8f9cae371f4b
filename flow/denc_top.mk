# TOP LEVEL

TOP := $(BUILD)/denc_top

# SRAM VIEW
# A run-time copy without power groups, so that the macro power of sign-off is its whole load.

TOP_SRAM_LIB := $(TOP)/fakeregfile_128x64.lib

$(TOP_SRAM_LIB): flow/sram_view.py $(LIB_DIR)/fakeregfile_128x64.lib
	python3 flow/sram_view.py $(LIB_DIR)/fakeregfile_128x64.lib $@

# SYNTHESIS
# The tile is a black box and the SRAM view is read after the kit's Liberty.

denc_top_RTL := rtl/denc_top.v $(sort $(wildcard rtl/top_*.v)) rtl/sync_2ff.v rtl/rst_sync.v \
	rtl/sram_2p_128x64.v $(denc_tile_RTL)
denc_top_PARAMETERS := $(if $(TAPS),TAPS=$(TAPS))
denc_top_BLACKBOXES := denc_tile
denc_top_EXTRA_LIBERTY := $(TOP_SRAM_LIB)
denc_top_EXTRA_LEF :=
denc_top_SDC := sdc/denc_top.sdc
denc_top_CLOCKS := dac_clk apb_clk
denc_top_CONSTANTS := scan_en: 0

# The reset synchronizers need the kit's asynchronous flop, which the tile bars.
denc_top_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))
$(eval $(call synthesis_rules,denc_top))

# TILE ABSTRACT AND VIEWS
# The tile's own views are copied once all four exist. Before that the abstract and the views
# are written here from the tile's latest database, and before there is one, an outline of the
# planned size is made from the tile's ports. The tile's files are never prerequisites here, so
# that no top target rebuilds a tile stage: a stamp of their sums stands for them.

TOP_TILE_LEF := $(TOP)/tile/denc_tile.lef
TOP_TILE_VIEWS := $(foreach corner,SS TT FF,$(TOP)/tile/denc_tile_$(corner).lib)
TOP_TILE_DB := $(lastword $(sort $(wildcard $(TILE)/[0-9]_[0-9]_*.odb)))
TILE_OWN_VIEWS := $(wildcard $(TILE)/views/denc_tile.lef $(TOP_TILE_VIEWS:$(TOP)/tile/%=$(TILE)/views/%))
TILE_VIEWS_READY := $(filter 4,$(words $(TILE_OWN_VIEWS)))

$(TOP)/tile/source.sum: FORCE
	$(call stamp,$(or $(if $(TILE_VIEWS_READY),$(TILE_OWN_VIEWS)),$(TOP_TILE_DB),rtl/denc_tile.v),$(TOP_TILE_DB))

$(TOP)/tile/ports.v: rtl/denc_tile.v
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p 'read_verilog -lib $<; setattr -mod -unset blackbox *; write_verilog -noattr -blackboxes $@'

$(TOP_TILE_LEF): flow/denc_top/tile_abstract.tcl $(TOP)/tile/source.sum $(if $(TOP_TILE_DB),,$(TOP)/tile/ports.v)
ifneq ($(TILE_VIEWS_READY),)
	cp $(TILE)/views/denc_tile.lef $@
else
	$(if $(TOP_TILE_DB),TILE_DB=$(TOP_TILE_DB),TILE_PORTS=$(TOP)/tile/ports.v) TILE_LEF=$@ \
	  $(LAYOUT) -log $(TOP)/tile/abstract.log flow/denc_top/tile_abstract.tcl
endif

# One corner a session, from the tile's constraints without their input drivers, which the
# model would otherwise count into every arc.

$(TOP)/tile/denc_tile_model.sdc: $(denc_tile_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

.PRECIOUS: $(TOP)/tile/denc_tile_%.lib
$(TOP)/tile/denc_tile_%.lib: flow/denc_top/tile_model.tcl $(TOP)/tile/denc_tile_model.sdc $(TOP)/tile/source.sum
ifneq ($(TILE_VIEWS_READY),)
	cp $(TILE)/views/denc_tile_$*.lib $@
else
	CORNER=$* TILE_DB=$(TOP_TILE_DB) TILE_MODEL_SDC=$(TOP)/tile/denc_tile_model.sdc \
	  TILE_LIBERTY='$(LIB_FILES_$*)' TILE_VIEW=$@ \
	  $(LAYOUT) -log $(TOP)/tile/model_$*.log flow/denc_top/tile_model.tcl
endif

# LAYOUT
# Each stage reads the database of the one before and writes its own, with a DEF beside it.

TOP_SETUP := flow/denc_top/setup.tcl flow/denc_top/output_hold.tcl flow/denc_top/settings.tcl flow/common/spares.tcl \
	$(LAYOUT_HOOKS) \
	$(denc_top_SDC) $(TOP_TILE_LEF) \
	$(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)
TOP_NETLIST := $(TOP)/synth/denc_top.v
top_liberty = $(LIB_FILES_$(1)) $(TOP_SRAM_LIB) $(TOP)/tile/denc_tile_$(1).lib
top_environment = TOP_RESULTS=$(TOP) TOP_SDC=$(denc_top_SDC) TOP_TILE_LEF=$(TOP_TILE_LEF) \
	TOP_LIBERTY='$(call top_liberty,$(1))' TOP_DONT_USE='$(denc_top_DONT_USE)'

# $(call top_stage,NAME,PREVIOUS DATABASE,SCRIPTS)
define top_stage
$(TOP)/$(1).sum: $(2) $(TOP_SETUP) FORCE
	$$(call stamp,$(2) $(TOP_SETUP) $(3),$(THREADS) $(call top_liberty,SS) $(if $(filter 6_1_eco,$(1)),FF alone))

$(TOP)/$(1).odb: $(TOP)/$(1).sum
	STAGE=$(1) PREVIOUS='$(2)' $$(call top_environment,$$(TOP_STAGE_CORNER)) $$(TOP_FAST) \
	  $$(LAYOUT) -log $(TOP)/$(1).log $(firstword $(3))
endef

$(eval $(call top_stage,2_1_floorplan,$(TOP_NETLIST),flow/denc_top/floorplan.tcl flow/denc_top/pins_2_0.txt))
$(eval $(call top_stage,2_2_pdn,$(TOP)/2_1_floorplan.odb,flow/denc_top/pdn.tcl))
$(eval $(call top_stage,2_3_scan,$(TOP)/2_2_pdn.odb,flow/denc_top/scan.tcl flow/common/scan_swap.tcl))
$(eval $(call top_stage,3_1_global_place,$(TOP)/2_3_scan.odb,flow/denc_top/global_place.tcl))
$(eval $(call top_stage,3_2_detail_place,$(TOP)/3_1_global_place.odb,flow/denc_top/detail_place.tcl flow/denc_top/report.tcl))
$(eval $(call top_stage,3_3_scan_stitch,$(TOP)/3_2_detail_place.odb,flow/denc_top/scan_stitch.tcl flow/denc_top/scan_domains.tcl flow/common/scan_stitch.tcl flow/common/scan_check.tcl))

# From the clock tree on, stages repair and report at SS and FF together.
TOP_CORNERS := flow/denc_top/timing.tcl

$(eval $(call top_stage,4_1_cts,$(TOP)/3_3_scan_stitch.odb,flow/denc_top/clock.tcl flow/denc_top/scan_domains.tcl flow/common/scan_stitch.tcl flow/common/scan_check.tcl $(TOP_CORNERS)))
$(eval $(call top_stage,5_1_global_route,$(TOP)/4_1_cts.odb,flow/denc_top/global_route.tcl $(TOP_CORNERS)))
$(eval $(call top_stage,5_2_detail_route,$(TOP)/5_1_global_route.odb,flow/denc_top/detail_route.tcl $(TOP_CORNERS)))
$(eval $(call top_stage,5_3_fill,$(TOP)/5_2_detail_route.odb,flow/denc_top/fill.tcl))

# A scripted ECO on the filled database, with the hold repair. It runs at FF alone, as sign-off
# times hold.
$(eval $(call top_stage,6_1_eco,$(TOP)/5_3_fill.odb,flow/denc_top/eco.tcl $(TOP_CORNERS)))

TOP_STAGE_CORNER := SS
$(TOP)/6_1_eco.odb: private TOP_STAGE_CORNER := FF

# The last setup ECO: delay cells on paths below the setup target at SS become faster cells,
# planned at SS and checked for hold at FF, each in a session of its own on sign-off's
# parasitics and reference registers of the hold-repaired layout, then swapped on the routed
# database. That sign-off run times the layout that the ECO mends, so its slack may fail; only
# its parasitics and timing records are read, and they must all be there.
TOP_SETUP_ECO := $(TOP)/6_2_setup
TOP_ECO_SIGNOFF := $(BUILD)/signoff-eco/denc_top
TOP_ECO_RECORDS := $(foreach corner,SS FF,$(TOP_ECO_SIGNOFF)/parasitics/$(corner).spef \
	$(TOP_ECO_SIGNOFF)/timing/func/$(corner)/sta.tsv)

$(TOP_ECO_SIGNOFF)/records.sum: $(TOP)/6_1_eco.odb
	signoff run signoff/denc_top.toml --only parasitics,slack -D stage=6_1_eco -j $(SIGNOFF_CORES) \
	  --out $(TOP_ECO_SIGNOFF) > $(BUILD)/signoff-eco.log 2>&1 || tail -4 $(BUILD)/signoff-eco.log
	sha256sum $(TOP_ECO_RECORDS) > $@

eco_liberty = $(foreach library,$(LIB_FILES_$(1)),$(or $(wildcard $(TOP_ECO_SIGNOFF)/liberty$(library)),$(library))) \
	$(TOP_SRAM_LIB) $(TOP)/tile/denc_tile_$(1).lib
setup_eco = STAGE=6_2_setup PREVIOUS=$(TOP)/6_1_eco.odb SETUP_ECO_STEP=$(1) \
	SETUP_ECO_SWAPS=$(TOP_SETUP_ECO)_$(2).txt SETUP_ECO_KEPT=$(TOP_SETUP_ECO)_kept.txt \
	$(call top_environment,$(3)) CORNER=$(3) SIGNOFF_MODE=func \
	SIGNOFF_TIMING=$(TOP_ECO_SIGNOFF)/timing/func/$(3)/sta.tsv SIGNOFF_SPEF=$(TOP_ECO_SIGNOFF)/parasitics/$(3).spef \
	SIGNOFF_REFERENCE_SDC=$(TOP_SETUP_ECO)_$(1)_references.sdc \
	$(if $(filter apply,$(1)),,TOP_LIBERTY='$(call eco_liberty,$(3))') \
	$(LAYOUT) -log $(TOP_SETUP_ECO)_$(1).log flow/denc_top/setup_eco.tcl

$(TOP_SETUP_ECO).sum: $(TOP)/6_1_eco.odb $(TOP_SETUP) $(TOP_ECO_SIGNOFF)/records.sum FORCE
	$(call stamp,$(TOP)/6_1_eco.odb $(TOP_SETUP) $(TOP_ECO_SIGNOFF)/records.sum flow/denc_top/setup_eco.tcl \
	  flow/denc_top/open_signoff.tcl flow/denc_top/signoff_references.tcl $(TOP_CORNERS),$(THREADS) \
	  $(call top_liberty,SS) $(call top_liberty,FF))

$(TOP_SETUP_ECO).odb: $(TOP_SETUP_ECO).sum
	$(call setup_eco,plan,planned,SS)
	$(call setup_eco,check,planned,FF)
	$(call setup_eco,apply,kept,SS)

# Timing at one corner a session, with the wires that the stage has: estimated from the
# placement or the global routes, or extracted once routed.
$(TOP)/%_SS.rpt: $(TOP)/%.odb flow/denc_top/report.tcl
	STAGE=$* PREVIOUS=$< CORNER=SS $(call top_environment,SS) \
	  $(LAYOUT) -log $(TOP)/$*_SS.log flow/denc_top/report.tcl

$(TOP)/%_FF.rpt: $(TOP)/%.odb flow/denc_top/report.tcl
	STAGE=$* PREVIOUS=$< CORNER=FF $(call top_environment,FF) \
	  $(LAYOUT) -log $(TOP)/$*_FF.log flow/denc_top/report.tcl

# GDS
# The kit's cells and the tile's own GDS are merged with the final DEF. The SRAM has no layout
# and stays a black box.

# The ECO stages mend what sign-off found on the filled layout, and the setup ECO's database is
# the final one.
TOP_FINAL := $(TOP_SETUP_ECO)

# Views, timing reports, checks and hand-off follow the released layout, the top above. ECO names
# a metal-only ECO on it, whose make include gives the cl-* stages; this grade has none.
ECO ?=
TOP_LEVEL := denc_top$(if $(ECO),_$(ECO))
TOP_RELEASED := $(if $(ECO),$(BUILD)/$(TOP_LEVEL)/6_2_lock,$(TOP_FINAL))
TOP_RELEASED_GDS := $(BUILD)/$(TOP_LEVEL)/denc_top.gds
TOP_SIGNOFF := $(BUILD)/signoff/$(TOP_LEVEL)
TOP_GDS_TARGET := $(if $(ECO),cl-gds,top-gds)
TOP_FINAL_TARGET := $(if $(ECO),cl-final,top-final)
TOP_SIGNOFF_TARGET := $(if $(ECO),cl-signoff,top-signoff)
TOP_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_GDS := $(TILE)/denc_tile.gds

# The tile's GDS is never a prerequisite, so that no top target rebuilds a tile stage: a stamp
# of its sum stands for it.
$(TOP)/tile/gds.sum: FORCE
	@test -f $(TILE_GDS) || { echo "no tile GDS at $(TILE_GDS)"; exit 1; }
	$(call stamp,$(TILE_GDS),)

$(TOP)/denc_top.gds: $(TOP_FINAL).odb flow/common/gds_merge.py $(TOP)/tile/gds.sum
	klayout -zz -r flow/common/gds_merge.py -rd def=$(TOP_FINAL).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs='$(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF)' \
	  -rd cells='$(TOP_GDS_CELLS) $(TILE_GDS)' -rd allow_empty='^fakeregfile_128x64$$' \
	  2>&1 | tee $(TOP)/gds.log

# VIEWS FOR HAND-OFF
# The abstract, the netlist with its SPEF and SDC, and Liberty at each corner in a session of
# its own, from the constraints without their input drivers and with the parasitics of the top's
# sign-off run, which therefore comes first.

TOP_VIEWS := $(BUILD)/$(TOP_LEVEL)/views

$(TOP_VIEWS)/denc_top_model.sdc: $(denc_top_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_VIEWS)/denc_top.lef: $(TOP_RELEASED).odb flow/denc_top/views.tcl
	@mkdir -p $(@D)
	STAGE=views VIEW=abstract TOP_VIEW=$@ PREVIOUS=$< $(call top_environment,SS) \
	  $(LAYOUT) -log $(TOP_VIEWS)/abstract.log flow/denc_top/views.tcl

$(TOP_VIEWS)/denc_top.v: $(TOP_RELEASED).odb flow/denc_top/views.tcl
	@mkdir -p $(@D)
	STAGE=views VIEW=netlist TOP_VIEW=$@ PREVIOUS=$< $(call top_environment,SS) \
	  $(LAYOUT) -log $(TOP_VIEWS)/netlist.log flow/denc_top/views.tcl

.PRECIOUS: $(TOP_VIEWS)/denc_top_%.lib
$(TOP_VIEWS)/denc_top_%.lib: $(TOP_RELEASED).odb flow/denc_top/views.tcl $(TOP_VIEWS)/denc_top_model.sdc \
		$(TOP_SIGNOFF)/parasitics/%.spef
	STAGE=views VIEW=$* TOP_VIEW=$@ PREVIOUS=$< $(call top_environment,$*) \
	  TOP_SDC=$(TOP_VIEWS)/denc_top_model.sdc TOP_VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$*.spef \
	  $(LAYOUT) -log $(TOP_VIEWS)/model_$*.log flow/denc_top/views.tcl

# FLAT TIMING
# The top's netlist with each tile's routed netlist, and the SPEF of both levels as their
# sign-off runs wrote them. One mode and corner a session; any negative slack fails the target.

TILE_SIGNOFF := $(BUILD)/signoff/denc_tile
TOP_FLAT := $(BUILD)/$(TOP_LEVEL)/flat

$(TOP_FLAT)/%.rpt: $(TOP_VIEWS)/denc_top.v flow/denc_top/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBERTY='$(LIB_FILES_$(word 2,$(subst _, ,$*))) $(TOP_SRAM_LIB)' \
	  FLAT_NETLISTS='$(TILE_SIGNOFF)/layout/final.v $(TOP_VIEWS)/denc_top.v' \
	  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  FLAT_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  FLAT_SDC=$(denc_top_SDC) FLAT_REPORT=$@.new \
	  SIGNOFF_TIMING=$(TOP_SIGNOFF)/timing/$(word 1,$(subst _, ,$*))/$(word 2,$(subst _, ,$*))/sta.tsv \
	  SIGNOFF_REFERENCE_SDC=$(TOP_FLAT)/$*_references.sdc \
	  $(LAYOUT) -log $(TOP_FLAT)/$*.log flow/denc_top/flat_timing.tcl
	mv $@.new $@

# TIMING ON SIGN-OFF PARASITICS
# The final database with the SPEF of the top's sign-off run, in func and one corner a session.
# Sign-off mends the clock gates' arcs in copies of the kit's SEQ views, and those copies are read
# where they exist. No layout file is a prerequisite, so that these reports never start a stage.

signoff_liberty = $(foreach library,$(LIB_FILES_$(1)),$(or $(wildcard $(TOP_SIGNOFF)/liberty$(library)),$(library))) \
	$(TOP_SRAM_LIB) $(TOP)/tile/denc_tile_$(1).lib
signoff_environment = CORNER=$(1) SIGNOFF_MODE=func PREVIOUS=$(TOP_RELEASED).odb TOP_SDC=$(denc_top_SDC) \
	SIGNOFF_TIMING=$(TOP_SIGNOFF)/timing/func/$(1)/sta.tsv \
	TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_LIBERTY='$(call signoff_liberty,$(1))' \
	SIGNOFF_SPEF=$(TOP_SIGNOFF)/parasitics/$(1).spef

# Worst setup and hold of the paths that rest on the SRAM's view, by group.
TOP_SRAM_TIMING := $(BUILD)/$(TOP_LEVEL)/sram_timing

$(TOP_SRAM_TIMING)/func_%.txt: flow/denc_top/sram_timing.tcl flow/denc_top/open_signoff.tcl FORCE
	@mkdir -p $(@D)
	$(call signoff_environment,$*) SIGNOFF_REFERENCE_SDC=$(@D)/func_$*_references.sdc SRAM_REPORT=$(@D)/func_$*.rpt SRAM_SUMMARY=$@ \
	  $(LAYOUT) -log $(@D)/func_$*.log flow/denc_top/sram_timing.tcl

# Hold cells by the paths they serve, hold at the ports and clock arrival at the input registers.
TOP_HOLD_CELLS := $(BUILD)/$(TOP_LEVEL)/hold_cells

$(TOP_HOLD_CELLS)/func_%.rpt: flow/denc_top/hold_cells.tcl flow/denc_top/open_signoff.tcl FORCE
	@mkdir -p $(@D)
	$(call signoff_environment,$*) SIGNOFF_REFERENCE_SDC=$(@D)/func_$*_references.sdc HOLD_REPORT=$@ \
	  $(LAYOUT) -log $(@D)/func_$*.log flow/denc_top/hold_cells.tcl

# FLOW AGAINST SIGN-OFF
# Worst slack by group of endpoints on the final database, on the flow's own extraction,
# against the record of the top's sign-off run: setup at SS and hold at FF.

TOP_GROUPS := $(BUILD)/$(TOP_LEVEL)/group_slack

$(TOP_GROUPS)/flow_%.txt: flow/denc_top/group_slack.tcl FORCE
	@mkdir -p $(@D)
	STAGE=group_slack PREVIOUS=$(TOP_RELEASED).odb $(call top_environment,$*) DELAY=$(call group_delay,$*) \
	  SIGNOFF_TIMING=$(TOP_SIGNOFF)/timing/func/$*/sta.tsv SIGNOFF_REFERENCE_SDC=$(@D)/references_$*.sdc \
	  GROUP_REPORT=$@ $(LAYOUT) -log $(@D)/flow_$*.log flow/denc_top/group_slack.tcl

top-group-slack: $(TOP_GROUPS)/flow_SS.txt $(TOP_GROUPS)/flow_FF.txt flow/common/group_slack.py
	for corner in SS FF; do \
	  python3 flow/common/group_slack.py denc_top $$([ $$corner = FF ] && echo min || echo max) \
	    $(TOP_GROUPS)/flow_$$corner.txt $(TOP_SIGNOFF)/timing/func/$$corner/sta.tsv \
	    | tee $(TOP_GROUPS)/compare_$$corner.txt || exit 1; \
	done

# TARGETS

.PHONY: top-synth top-tile-views top-floorplan top-gpl top-place top-hold top-stitch top-cts top-image
.PHONY: top-grt top-route top-fill top-final top-gds top-views top-flat top-signoff top-route-image top-spare-image
.PHONY: top-sram-timing top-hold-cells top-group-slack

top-synth: $(TOP)/synth/denc_top.v
top-tile-views: $(TOP_TILE_LEF) $(TOP_TILE_VIEWS)
top-floorplan: $(TOP)/2_3_scan.odb
top-gpl: $(TOP)/3_1_global_place.odb
top-place: $(TOP)/3_2_detail_place.odb
top-hold: $(TOP)/3_2_detail_place_FF.rpt
top-stitch: $(TOP)/3_3_scan_stitch.odb
top-cts: $(TOP)/4_1_cts_SS.rpt $(TOP)/4_1_cts_FF.rpt
top-grt: $(TOP)/5_1_global_route_SS.rpt $(TOP)/5_1_global_route_FF.rpt
top-route: $(TOP)/5_2_detail_route.odb
top-final: $(TOP_SETUP_ECO)_SS.rpt $(TOP_SETUP_ECO)_FF.rpt
top-fill: $(TOP)/5_3_fill_SS.rpt $(TOP)/5_3_fill_FF.rpt
top-gds: $(TOP)/denc_top.gds
top-views: $(TOP_VIEWS)/denc_top.lef $(TOP_VIEWS)/denc_top.v \
	$(foreach corner,SS TT FF,$(TOP_VIEWS)/denc_top_$(corner).lib)
top-flat: $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_FLAT)/$(mode)_$(corner).rpt))
top-hold-cells: $(foreach corner,SS FF,$(TOP_HOLD_CELLS)/func_$(corner).rpt)

# The figures of both corners, marked as estimates since the SRAM has a typical view only.
top-sram-timing: $(foreach corner,SS FF,$(TOP_SRAM_TIMING)/func_$(corner).txt)
	@cat $^

# The whole sign-off of the final layout, one run at a time on this machine.
top-signoff: $(TOP)/denc_top.gds
	signoff run signoff/denc_top.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/denc_top

top-route-image: $(TOP_FINAL).odb flow/denc_top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$(TOP)/denc_top_route.png DEF=$(TOP_FINAL).def \
	  TOP_TILE_LEF=$(TOP_TILE_LEF) openroad -no_splash -exit -threads $(THREADS) flow/denc_top/image.tcl
	@mkdir -p doc/images
	convert $(TOP)/denc_top_route.png -colors 32 PNG8:doc/images/denc_top_route_2_0.png

# Spare clusters in red among the top's cells, with the tiles and SRAMs in grey.
top-spare-image: $(TOP_FINAL).odb flow/common/spare_picture.py
	python3 flow/common/spare_picture.py --def $(TOP_FINAL).def \
	  --lef $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF) \
	  --scale 2 --svg $(TOP)/denc_top_spares.svg
	@mkdir -p doc/images
	convert $(TOP)/denc_top_spares.svg -colors 32 PNG8:doc/images/denc_top_spares.png

# The picture is drawn by the open OpenROAD from the layout tool's DEF, then cut to a palette
# of 32 colors to keep it small.
top-image: $(TOP)/3_2_detail_place.odb flow/denc_top/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE=$(TOP)/3_2_detail_place.png DEF=$(TOP)/3_2_detail_place.def \
	  TOP_TILE_LEF=$(TOP_TILE_LEF) openroad -no_splash -exit -threads $(THREADS) flow/denc_top/image.tcl
	@mkdir -p doc/images
	convert $(TOP)/3_2_detail_place.png -colors 32 PNG8:doc/images/denc_top_place.png

# The top's layout waits for a tile database, which a clean tree has only after the tile's own
# stages, so CI runs the top's synthesis alone for now.
CI_TARGETS += top-synth
