SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE

empty :=
space := $(empty) $(empty)
comma := ,

# KIT

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

VT_TAGS := LVT RVT SLVT
lib_files = $(foreach vt,$(VT_TAGS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIB_FILES_SS := $(call lib_files,SS)
LIB_FILES_TT := $(call lib_files,TT)
LIB_FILES_FF := $(call lib_files,FF)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Small cells are barred as in the platform, to ease routing. DFFHQx4, the set-reset flop,
# negative-edge flops and latches have no scan twin with the same pins, and scan flops and clock
# gates come only from the scan swap and the RTL's own gates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

THREADS := 4
BUILD := build

export FLOW_HOME PLATFORM_DIR TECH_LEF DONT_USE

# BLOCKS
# Each block names its sources and views, and may name its own BLOCK_DONT_USE. Synthesis and the
# equivalence check take them by the block's name, as $(call synthesis_rules,BLOCK) below shows.

# TAPS=N on the command line tries another tap count; by default the RTL's own value holds.
TAPS ?=

denc_tile_RTL := rtl/denc_tile.v $(sort $(wildcard rtl/tile_*.v)) rtl/cg_cell.v
denc_tile_PARAMETERS := $(if $(TAPS),TAPS=$(TAPS))
denc_tile_BLACKBOXES :=
denc_tile_EXTRA_LIBERTY :=
denc_tile_EXTRA_LEF :=
denc_tile_SDC := sdc/denc_tile.sdc
denc_tile_CLOCKS := dac_clk
denc_tile_CONSTANTS := scan_en: 0

include tools/tools.mk

# CONTENT STAMPS
# A stage depends on a stamp that holds the sums of its inputs and settings. The stamp is
# rewritten only when a sum changes, so a new date alone restarts nothing.
# $(call stamp,FILES,SETTINGS)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# $(BUILD)/BLOCK/synth/BLOCK.v, with the stages that guide the equivalence check.

synthesis_inputs = $($(1)_RTL) $($(1)_SDC) $($(1)_EXTRA_LIBERTY) $($(1)_EXTRA_LEF) tools/synthesis.tcl
synthesis_dont_use = $(or $($(1)_DONT_USE),$(DONT_USE))
synthesis_settings = $($(1)_PARAMETERS) | $($(1)_BLACKBOXES) | $(LIB_FILES_SS) | $(call synthesis_dont_use,$(1))

define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sum: $(call synthesis_inputs,$(1)) FORCE
	$$(call stamp,$(call synthesis_inputs,$(1)),$(call synthesis_settings,$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sum
	SYNTH_BLOCK='$(1)' \
	SYNTH_RTL='$($(1)_RTL)' \
	SYNTH_PARAMETERS='$($(1)_PARAMETERS)' \
	SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
	SYNTH_LIBERTY='$(LIB_FILES_SS)' \
	SYNTH_EXTRA_LIBERTY='$($(1)_EXTRA_LIBERTY)' \
	SYNTH_LEF='$(TECH_LEF) $(SC_LEF)' \
	SYNTH_EXTRA_LEF='$($(1)_EXTRA_LEF)' \
	SYNTH_DONT_USE='$(call synthesis_dont_use,$(1))' \
	SYNTH_SDC='$($(1)_SDC)' \
	SYNTH_RESULTS='$(BUILD)/$(1)/synth' \
	SYNTH_THREADS='$(THREADS)' \
	$$(SYNTHESIZE) 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
endef

# EQUIVALENCE
# $(call equivalence_rules,BLOCK,FOLDER,NETLIST) proves NETLIST equal to the block's RTL. The check
# runs in the real path of $(BUILD)/BLOCK/FOLDER, with its inputs one folder below.

define equivalence_rules
$(BUILD)/$(1)/$(2)/folder:
	mkdir -p $$(@D)
	touch $$@

$(BUILD)/$(1)/$(2)/job.yaml: $(BUILD)/$(1)/synth/inputs.sum | $(BUILD)/$(1)/$(2)/folder
	$$(file >$$@,$$(call equivalence_job,$(1),$($(1)_CLOCKS),$($(1)_CONSTANTS)))

$(BUILD)/$(1)/$(2)/pass: $(3) $(BUILD)/$(1)/$(2)/job.yaml
	rm -rf $(BUILD)/$(1)/$(2)/in $$@
	mkdir -p $(BUILD)/$(1)/$(2)/in
	cp $(3) $(BUILD)/$(1)/$(2)/in/$(1).v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/$(2)/in/stages
	$$(call write_reference,$(1),$(BUILD)/$(1)/$(2)/in/reference.v)
	cd $$$$(realpath $(BUILD)/$(1)/$(2)) && $$(EQUIVALENCE) job.yaml
	touch $$@
endef

$(eval $(call synthesis_rules,denc_tile))
$(eval $(call equivalence_rules,denc_tile,equivalence,$(BUILD)/denc_tile/synth/denc_tile.v))

# TILE LAYOUT
# Each stage reads the database of the one before and writes its own, with a DEF beside it.

TILE := $(BUILD)/denc_tile
POWER_TEST_VCD := $(BUILD)/power_test/workload.vcd
TILE_SETUP := flow/denc_tile/setup.tcl flow/denc_tile/open.tcl flow/denc_tile/settings.tcl flow/common/checks.tcl \
	flow/common/spares.tcl $(denc_tile_SDC) \
	$(POWER_TEST_VCD)

export TILE_RESULTS := $(TILE)
export POWER_TEST_VCD
export TILE_NETLIST := $(TILE)/synth/denc_tile.v
export TILE_SDC := $(denc_tile_SDC)
export LIB_FILES := $(LIB_FILES_SS)
export LIB_FILES_SS LIB_FILES_FF
export SC_LEF

# $(call layout_stage,NAME,PREVIOUS DATABASE,SCRIPTS)
define layout_stage
$(TILE)/$(1).sum: $(2) $(POWER_TEST_VCD) FORCE
	$$(call stamp,$(2) $(TILE_SETUP) $(3),$(THREADS) $(TILE_STAGE_CORNERS_$(1)))

$(TILE)/$(1).odb: $(TILE)/$(1).sum
	STAGE=$(1) PREVIOUS='$(2)' $(if $(TILE_STAGE_CORNERS_$(1)),TILE_STAGE_CORNERS='$(TILE_STAGE_CORNERS_$(1))') \
	  $$(LAYOUT) -log $(TILE)/$(1).log $(firstword $(3))
endef

$(eval $(call layout_stage,2_1_floorplan,$(TILE_NETLIST),flow/denc_tile/floorplan.tcl))
$(eval $(call layout_stage,2_2_pdn,$(TILE)/2_1_floorplan.odb,flow/denc_tile/pdn.tcl))
$(eval $(call layout_stage,2_3_scan,$(TILE)/2_2_pdn.odb,flow/denc_tile/scan.tcl flow/common/scan_swap.tcl))
$(eval $(call layout_stage,3_1_global_place,$(TILE)/2_3_scan.odb,flow/denc_tile/global_place.tcl flow/denc_tile/settings.tcl $(LAYOUT_HOOKS)))
$(TILE)/3_1_global_place.v: $(TILE)/3_1_global_place.odb ;
$(eval $(call equivalence_rules,denc_tile,equivalence_placed,$(TILE)/3_1_global_place.v))
$(eval $(call layout_stage,3_2_detail_place,$(TILE)/3_1_global_place.odb,flow/denc_tile/detail_place.tcl flow/denc_tile/report.tcl))
$(eval $(call layout_stage,3_3_scan_stitch,$(TILE)/3_2_detail_place.odb,flow/denc_tile/scan_stitch.tcl flow/denc_tile/settings.tcl flow/common/scan_stitch.tcl))

# From the clock tree on, stages open the design at SS and FF together. The hold repair runs at
# FF alone, as sign-off times hold.
TILE_STAGE_CORNERS_5_3_eco := ff
TILE_CORNERS := flow/denc_tile/open_corners.tcl flow/denc_tile/settings.tcl flow/denc_tile/timing.tcl $(LAYOUT_HOOKS)

$(eval $(call layout_stage,4_1_cts,$(TILE)/3_3_scan_stitch.odb,flow/denc_tile/cts.tcl $(TILE_CORNERS) flow/common/scan_stitch.tcl))
$(eval $(call layout_stage,5_1_global_route,$(TILE)/4_1_cts.odb,flow/denc_tile/global_route.tcl $(TILE_CORNERS)))
$(eval $(call layout_stage,5_2_detail_route,$(TILE)/5_1_global_route.odb,flow/denc_tile/detail_route.tcl $(TILE_CORNERS)))
$(eval $(call layout_stage,5_3_eco,$(TILE)/5_2_detail_route.odb,flow/denc_tile/eco.tcl $(TILE_CORNERS) $(LAYOUT_HOOKS)))
$(eval $(call layout_stage,5_4_fill,$(TILE)/5_3_eco.odb,flow/denc_tile/fill.tcl $(TILE_CORNERS)))


# The last stage's database, DEF and GDS are the tile's final layout.
TILE_FINAL := $(TILE)/5_4_fill
TILE_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/denc_tile.gds: $(TILE_FINAL).odb flow/common/gds_merge.py
	klayout -zz -r flow/common/gds_merge.py -rd def=$(TILE_FINAL).def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TECH_LEF) $(SC_LEF)' \
	  -rd cells='$(TILE_GDS_CELLS)' 2>&1 | tee $(TILE)/gds.log

# VIEWS FOR THE TOP
# The LEF from the final database, and Liberty at each corner in a session of its own, from the
# tile's constraints without their input drivers, which the model would otherwise count into
# every arc. The Liberty takes the parasitics of the tile's sign-off run, which therefore comes
# first. The layout's own extraction gives the tile about 10% more net capacitance.

TILE_VIEWS := $(TILE)/views

$(TILE_VIEWS)/denc_tile_model.sdc: $(denc_tile_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TILE_VIEWS)/denc_tile.lef: $(TILE_FINAL).odb flow/denc_tile/abstract.tcl
	@mkdir -p $(@D)
	STAGE=abstract PREVIOUS=$(TILE_FINAL).odb TILE_LEF=$@ \
	  $(LAYOUT) -log $(TILE_VIEWS)/abstract.log flow/denc_tile/abstract.tcl

.PRECIOUS: $(TILE_VIEWS)/denc_tile_%.lib
$(TILE_VIEWS)/denc_tile_%.lib: $(TILE_FINAL).odb flow/denc_tile/views.tcl flow/denc_tile/open_signoff.tcl \
		$(TILE_VIEWS)/denc_tile_model.sdc \
		$(BUILD)/signoff/denc_tile/parasitics/%.spef
	STAGE=views PREVIOUS=$(TILE_FINAL).odb CORNER=$* LIB_FILES='$(LIB_FILES_$*)' \
	  TILE_SDC=$(TILE_VIEWS)/denc_tile_model.sdc TILE_VIEW=$@ \
	  TILE_VIEW_SPEF=$(BUILD)/signoff/denc_tile/parasitics/$*.spef \
	  $(LAYOUT) -log $(TILE_VIEWS)/model_$*.log flow/denc_tile/views.tcl

# HOLD CELLS
# Hold cells by the paths they serve, and hold by kind of end, on the wires of the tile's sign-off
# run. No layout file is a prerequisite, so that the report never starts a stage.

TILE_HOLD_CELLS := $(TILE)/hold_cells
TILE_HOLD_SPEF ?= $(BUILD)/signoff/denc_tile/parasitics

$(TILE_HOLD_CELLS)/func_%.rpt: flow/denc_tile/hold_cells.tcl flow/denc_tile/open_signoff.tcl FORCE
	@mkdir -p $(@D)
	STAGE=hold_cells PREVIOUS=$(TILE_FINAL).odb CORNER=$* LIB_FILES='$(LIB_FILES_$*)' \
	  TILE_VIEW_SPEF=$(TILE_HOLD_SPEF)/$*.spef HOLD_REPORT=$@ \
	  $(LAYOUT) -log $(@D)/func_$*.log flow/denc_tile/hold_cells.tcl

# FLOW AGAINST SIGN-OFF
# Worst slack by group of endpoints on the final database, on the flow's own extraction,
# against the record of the tile's sign-off run: setup at SS and hold at FF.

TILE_GROUPS := $(TILE)/group_slack
group_delay = $(if $(filter FF,$(1)),min,max)

$(TILE_GROUPS)/flow_%.txt: flow/denc_tile/group_slack.tcl FORCE
	@mkdir -p $(@D)
	STAGE=group_slack PREVIOUS=$(TILE_FINAL).odb CORNER=$* DELAY=$(call group_delay,$*) GROUP_REPORT=$@ \
	  SIGNOFF_TIMING=$(BUILD)/signoff/denc_tile/timing/func/$*/sta.tsv SIGNOFF_REFERENCE_SDC=$(@D)/references_$*.sdc \
	  $(LAYOUT) -log $(@D)/flow_$*.log flow/denc_tile/group_slack.tcl

tile-group-slack: $(TILE_GROUPS)/flow_SS.txt $(TILE_GROUPS)/flow_FF.txt flow/common/group_slack.py
	for corner in SS FF; do \
	  python3 flow/common/group_slack.py denc_tile $$([ $$corner = FF ] && echo min || echo max) \
	    $(TILE_GROUPS)/flow_$$corner.txt $(BUILD)/signoff/denc_tile/timing/func/$$corner/sta.tsv \
	    | tee $(TILE_GROUPS)/compare_$$corner.txt || exit 1; \
	done

# TARGETS

.PHONY: tile-synth tile-equivalence tile-equivalence-placed tile-floorplan tile-gpl tile-place tile-check tile-early tile-image versions ci
.PHONY: tile-stitch tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views tile-scan-check tile-signoff
.PHONY: tile-signoff-timing tile-route-image tile-spare-image tile-hold-cells tile-group-slack

tile-synth: $(TILE)/synth/denc_tile.v
tile-equivalence: $(TILE)/equivalence/pass
tile-equivalence-placed: $(TILE)/equivalence_placed/pass
tile-floorplan: $(TILE)/2_3_scan.odb
tile-gpl: $(TILE)/3_1_global_place.odb
tile-place: $(TILE)/3_2_detail_place.odb
tile-stitch: $(TILE)/3_3_scan_stitch.odb
tile-cts: $(TILE)/4_1_cts.odb
tile-grt: $(TILE)/5_1_global_route.odb
tile-route: $(TILE)/5_2_detail_route.odb
tile-eco: $(TILE)/5_3_eco.odb
tile-final: $(TILE_FINAL).odb
tile-gds: $(TILE)/denc_tile.gds
tile-views: $(TILE_VIEWS)/denc_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/denc_tile_$(corner).lib)
tile-hold-cells: $(TILE_HOLD_CELLS)/func_FF.rpt

tile-check: $(TILE)/3_2_detail_place.odb
	CHECK_DB=$< $(LAYOUT) -log $(TILE)/check_floorplan.log flow/check_floorplan.tcl

tile-early: $(TILE)/3_1_global_place.odb
	signoff run signoff/denc_tile.toml --early $(TILE)/3_1_global_place.def --out $(SIGNOFF_OUT)/denc_tile-early

# The picture is drawn by the open OpenROAD, which reads the layout tool's DEF.
tile-image: $(TILE)/3_2_detail_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE=doc/images/denc_tile_place.png DEF=$(TILE)/3_2_detail_place.def \
	  openroad -no_splash -exit -threads $(THREADS) flow/common/image.tcl

# The whole sign-off of the final layout, and its timing alone between layouts.
tile-signoff: $(TILE)/denc_tile.gds
	signoff run signoff/denc_tile.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/denc_tile

# Chains traced port to port in the final database, since sign-off does not trace them.
tile-scan-check: $(TILE_FINAL).odb
	STAGE=scan_check PREVIOUS=$(TILE_FINAL).odb \
	  $(LAYOUT) -log $(TILE)/scan_check.log flow/denc_tile/scan_check.tcl

tile-signoff-timing: $(TILE_FINAL).odb
	signoff run signoff/denc_tile.toml --only slack,electrical --out $(BUILD)/signoff-scratch/tile-se

tile-route-image: $(TILE_FINAL).odb
	QT_QPA_PLATFORM=offscreen IMAGE=$(TILE)/denc_tile_route.png DEF=$(TILE_FINAL).def \
	  openroad -no_splash -exit -threads $(THREADS) flow/common/image.tcl
	@mkdir -p doc/images
	convert $(TILE)/denc_tile_route.png -colors 64 PNG8:doc/images/denc_tile_route_2_0.png

# Spare clusters in red among the tile's cells.
tile-spare-image: $(TILE_FINAL).odb flow/common/spare_picture.py
	python3 flow/common/spare_picture.py --def $(TILE_FINAL).def --lef $(TECH_LEF) $(SC_LEF) --scale 8 \
	  --svg $(TILE)/denc_tile_spares.svg
	@mkdir -p doc/images
	convert $(TILE)/denc_tile_spares.svg -colors 32 PNG8:doc/images/denc_tile_spares.png

versions:
	@$(SYNTHESIS_VERSION); $(LAYOUT_VERSION); $(EQUIVALENCE_VERSION)

# VERIFICATION
# The model's own checks, the committed cases against their generator, and the sign-off
# command's function checks of both levels. Each sign-off run gets its own folder.

SIGNOFF_OUT := $(BUILD)/signoff-ci
SIGNOFF_CORES := 8

.PHONY: model-check cases-check bench mutants

model-check:
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest -q test_model

cases-check:
	rm -rf $(BUILD)/cases
	PYTHONDONTWRITEBYTECODE=1 python3 model/cases.py $(BUILD)/cases > /dev/null
	PYTHONDONTWRITEBYTECODE=1 python3 model/tile_vectors.py $(BUILD)/cases > /dev/null
	diff -rq $(BUILD)/cases tests/cases

bench:
	signoff run signoff/denc_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/denc_top-bench
	signoff run signoff/denc_tile.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/denc_tile-bench

mutants: bench
	signoff run signoff/denc_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/denc_top-mutants
	signoff run signoff/denc_tile.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/denc_tile-mutants

# OTHER LEVELS
# Each level's make include adds its own targets, and those that CI runs to CI_TARGETS.

CI_TARGETS := model-check cases-check bench check-latency check-reset4 check-scan-tied mutants tile-gpl tile-early tile-equivalence tile-equivalence-placed tile-check

include $(wildcard flow/*.mk checks/*.mk)

# POWER TEST
# The full-load run of the testbench on the RTL. Placement and repairs of both levels price power
# by the activity of its ports.

POWER_TEST_FILES := $(sort $(wildcard rtl/*.v)) sim/fakeregfile_128x64.v $(CELL_MODELS) tb/denc_tb.sv

$(POWER_TEST_VCD): $(POWER_TEST_FILES) $(wildcard tests/cases/*)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(POWER_TEST_FILES)) > $(@D)/files.f
	$(call simulation,denc_tb,$(@D)/files.f,+test=workload +cases=tests/cases $(SIMULATION_DUMP) $@.new) \
	  > $(@D)/workload.log 2>&1 || { tail -5 $(@D)/workload.log; exit 1; }
	tail -1 $(@D)/workload.log | grep -q '^BENCH PASS'
	mv $@.new $@

# EARLY SIGN-OFF OF THE TOP
# On the synthesized netlist, with the tile's views from its placed database.

# The tile's views follow its latest database, which make finds when it reads the flow, so
# the run is a second make call once the tile is placed.

.PHONY: top-early top-early-run
top-early: tile-place
	$(MAKE) top-early-run

top-early-run: $(TOP)/synth/denc_top.v $(TOP_TILE_LEF) $(TOP_TILE_VIEWS)
	signoff run signoff/denc_top.toml --early $(TOP)/synth/denc_top.v --out $(SIGNOFF_OUT)/denc_top-early

CI_TARGETS += top-early

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS and its whole sign-off, tile first, then the top, with
# the project's own checks and the hand-off set. Each level is a make call of its own, so that the
# top reads the views of the tile just built. The tile's views take the parasitics of its
# sign-off run, which therefore comes before them.

.PHONY: signoff
signoff:
	$(MAKE) tile-gds tile-scan-check
	$(MAKE) tile-signoff
	$(MAKE) tile-views tile-hold-cells
	$(MAKE) top-gds
	$(MAKE) top-signoff
	$(MAKE) top-views top-flat top-hold-cells top-sram-timing
	$(MAKE) checks
	$(MAKE) handoff

ci: $(CI_TARGETS)
