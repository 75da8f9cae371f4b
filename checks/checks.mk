# PROJECT CHECKS

CHECKS := $(BUILD)/checks
CHECKS_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

CHECK_LEF := $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: checks check-reset4 check-gated check-vt check-floorplan-top check-latency check-scan \
	check-scan-top check-ir-sum check-power-ratios power-classes check-spare-distance check-scan-tied

checks: check-reset4 check-scan-tied check-gated check-vt check-floorplan-top check-latency check-scan check-scan-top \
	check-ir-sum check-power-ratios power-classes check-spare-distance check-handoff-lef check-handoff-timing

# CELL MODELS
# The kit's RVT models of its logic cells, the project's own models of its flops, latches and
# clock gates (checks/cells.v), and copies of both renamed for LVT and SLVT.

KIT_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS := $(KIT_CELL_MODELS) checks/cells.v $(CHECKS)/cells/lvt_slvt_cells.v

$(CHECKS)/cells/lvt_slvt_cells.v: checks/cell_models.py checks/netlist.py checks/cells.v
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) checks/cell_models.py $@ $(KIT_CELL_MODELS) checks/cells.v

# RESET
# RTL by default. For a netlist, name its files in RESET4_DESIGN, for example
#   make check-reset4 RESET4_DESIGN='build/denc_top/synth/denc_top.v build/denc_tile/synth/denc_tile.v'

RESET4_DESIGN ?= $(sort $(wildcard rtl/*.v))
RESET4_SEEDS ?= 1 2
RESET4_DIR ?= $(CHECKS)/reset4
RESET4_TB ?= checks/reset4_tb.sv
RESET4_FILES := $(RESET4_DESIGN) $(CELL_MODELS) sim/fakeregfile_128x64.v $(RESET4_TB)

check-reset4: $(CHECKS)/cells/lvt_slvt_cells.v
	$(call write_netlists,$(RESET4_FILES))
	@mkdir -p $(RESET4_DIR)
	@printf '%s\n' $(abspath $(RESET4_FILES)) > $(RESET4_DIR)/files.f
	@failed=0; \
	for run in unknown:0 $(addprefix random:,$(RESET4_SEEDS)); do \
	  log=$(RESET4_DIR)/$${run/:/_}.log; \
	  inputs=$${run%%:*}; seed=$${run#*:}; \
	  $(call simulation,reset4_tb,$(RESET4_DIR)/files.f,$(SIMULATION_NETLIST) +inputs=$$inputs +seed=$$seed) \
	    > $$log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(inputs|dac cycles|APB samples|RESET4)' $$log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET4 PASS' $$log; then \
	    echo "run $$run failed (exit $$status), see $$log"; tail -5 $$log; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo FAIL; exit 1; fi; echo PASS

# SCAN TIE-OFFS
# RTL by default, or the synthesized netlists, whose chains are not yet stitched, for example
#   make check-scan-tied SCAN_TIED_DESIGN='build/denc_top/synth/denc_top.v build/denc_tile/synth/denc_tile.v'

SCAN_TIED_DESIGN ?= $(sort $(wildcard rtl/*.v))
SCAN_TIED_SEEDS ?= 1 2
SCAN_TIED_DIR ?= $(CHECKS)/scan-tied
SCAN_TIED_FILES := $(SCAN_TIED_DESIGN) $(CELL_MODELS) sim/fakeregfile_128x64.v checks/scan_tied_tb.sv

check-scan-tied: $(CHECKS)/cells/lvt_slvt_cells.v
	@mkdir -p $(SCAN_TIED_DIR)
	@printf '%s\n' $(abspath $(SCAN_TIED_FILES)) > $(SCAN_TIED_DIR)/files.f
	@failed=0; \
	for seed in $(SCAN_TIED_SEEDS); do \
	  log=$(SCAN_TIED_DIR)/seed_$$seed.log; \
	  $(call simulation,scan_tied_tb,$(SCAN_TIED_DIR)/files.f,$(SIMULATION_NETLIST) +seed=$$seed) \
	    > $$log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(seed|samples|scan_out|SCAN TIED)' $$log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN TIED PASS' $$log; then \
	    echo "seed $$seed failed (exit $$status), see $$log"; tail -5 $$log; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo FAIL; exit 1; fi; echo PASS

# INPUTS OF EACH LEVEL
# By default the database of the latest layout stage, else the synthesized netlist. Layout
# products are never prerequisites here, so that no check starts a stage of the flow: a check
# reads what is there and fails on what is missing. A stage's netlist is written from its
# database into the checks' own folder.

latest_db = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.odb)))
latest_def = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.def)))
netlist_of_db = $(CHECKS)/netlists/$(notdir $(patsubst %/,%,$(dir $(1))))/$(notdir $(basename $(1))).v

TILE_CHECK_DB := $(call latest_db,denc_tile)
TOP_CHECK_DB := $(call latest_db,$(TOP_LEVEL))
TILE_CHECK_NETLIST := $(if $(TILE_CHECK_DB),$(call netlist_of_db,$(TILE_CHECK_DB)),$(BUILD)/denc_tile/synth/denc_tile.v)
TOP_CHECK_NETLIST := $(if $(TOP_CHECK_DB),$(call netlist_of_db,$(TOP_CHECK_DB)),$(BUILD)/denc_top/synth/denc_top.v)

# $(call write_netlists,NETLISTS) writes each netlist that stands for a database and is older
# than it; any other file must exist.
define write_netlists
	@for netlist in $(1); do \
	  database=$$(echo $$netlist | sed -n 's|^$(CHECKS)/netlists/\(.*\)\.v$$|$(BUILD)/\1.odb|p'); \
	  if [ -n "$$database" ]; then \
	    [ -f "$$database" ] || { echo "error: $$database is missing"; echo FAIL; exit 2; }; \
	    [ "$$netlist" -nt "$$database" ] && continue; \
	    mkdir -p $$(dirname $$netlist); \
	    CHECK_DB=$$database CHECK_NETLIST=$$netlist $(LAYOUT) -log $${netlist%.v}.log checks/write_netlist.tcl \
	      > /dev/null || { echo "error: no netlist from $$database"; echo FAIL; exit 2; }; \
	  elif [ ! -f "$$netlist" ]; then \
	    echo "error: $$netlist is missing"; echo FAIL; exit 2; \
	  fi; \
	done
endef

CHECK_TILE_LEF ?= $(BUILD)/denc_top/tile/denc_tile.lef

# CLOCK GATING

GATED_MIN_PCT := 90
GATED_TILE_NETLIST ?= $(TILE_CHECK_NETLIST)
GATED_TOP_NETLIST ?= $(TOP_CHECK_NETLIST)

check-gated:
	$(call write_netlists,$(GATED_TILE_NETLIST) $(GATED_TOP_NETLIST))
	$(CHECKS_PYTHON) checks/gated.py --top denc_tile --min-pct $(GATED_MIN_PCT) \
	  --lef $(CHECK_LEF) -- $(GATED_TILE_NETLIST)
	$(CHECKS_PYTHON) checks/gated.py --top denc_top --min-pct $(GATED_MIN_PCT) \
	  --lef $(CHECK_LEF) $(CHECK_TILE_LEF) -- $(GATED_TOP_NETLIST)

# THRESHOLD VOLTAGES
# A DEF or a netlist of each level.

VT_MAX_SLVT_PCT := 35
VT_TILE_DESIGN ?= $(or $(call latest_def,denc_tile),$(BUILD)/denc_tile/synth/denc_tile.v)
VT_TOP_DESIGN ?= $(or $(call latest_def,$(TOP_LEVEL)),$(BUILD)/denc_top/synth/denc_top.v)

check-vt:
	$(CHECKS_PYTHON) checks/vt.py --top denc_tile --max-pct $(VT_MAX_SLVT_PCT) --lef $(CHECK_LEF) \
	  -- $(VT_TILE_DESIGN)
	$(CHECKS_PYTHON) checks/vt.py --top denc_top --max-pct $(VT_MAX_SLVT_PCT) --lef $(CHECK_LEF) \
	  -- $(VT_TOP_DESIGN)

# TOP FLOORPLAN

FLOORPLAN_TOP_DEF ?= $(or $(call latest_def,$(TOP_LEVEL)),$(BUILD)/denc_top/3_2_detail_place.def)
FLOORPLAN_TOP_UTILIZATION_PCT := 52
FLOORPLAN_TOP_CHANNEL_UM := 10

check-floorplan-top:
	$(CHECKS_PYTHON) checks/floorplan_top.py --lef $(CHECK_LEF) $(CHECK_TILE_LEF) \
	  --utilization-pct $(FLOORPLAN_TOP_UTILIZATION_PCT) --channel-max-um $(FLOORPLAN_TOP_CHANNEL_UM) \
	  -- $(FLOORPLAN_TOP_DEF)

# SPARE CELLS
# The clusters of each level's final layout and how far they lie from its logic.

SPARE_TILE_DEF ?= $(TILE_FINAL).def
SPARE_TOP_DEF ?= $(TOP_RELEASED).def

check-spare-distance:
	$(CHECKS_PYTHON) checks/spare_distance.py --lef $(CHECK_LEF) -- $(SPARE_TILE_DEF)
	$(CHECKS_PYTHON) checks/spare_distance.py --lef $(CHECK_LEF) $(CHECK_TILE_LEF) -- $(SPARE_TOP_DEF)

# FIGURES OF SIGN-OFF REPORTS
# Latency from the top's whole sign-off run, else its bench run, and IR drop from the whole
# runs of both levels.

LATENCY_REPORT ?= $(or $(wildcard $(BUILD)/signoff/$(TOP_LEVEL)/report.json),$(SIGNOFF_OUT)/denc_top-bench/report.json)
LATENCY_MAX_CYCLES := 22
IR_TILE_REPORT ?= $(BUILD)/signoff/denc_tile/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/$(TOP_LEVEL)/report.json
IR_MAX_PCT := 3

check-latency:
	$(CHECKS_PYTHON) checks/figure_limit.py --figure bench_latency_cycles --max $(LATENCY_MAX_CYCLES) \
	  -- $(LATENCY_REPORT)

check-ir-sum:
	$(CHECKS_PYTHON) checks/figure_limit.py --whole --figure ir_drop_pct --max $(IR_MAX_PCT) \
	  -- $(IR_TILE_REPORT) $(IR_TOP_REPORT)

# SCAN SHIFT
# The tile by default. For the top, name both netlists and both clocks, for example
#   make check-scan SCAN_MODULE=denc_top SCAN_CLOCKS='dac_clk apb_clk' \
#     SCAN_NETLIST='build/denc_top/6_final.v build/denc_tile/6_final.v'

SCAN_MODULE ?= denc_tile
SCAN_CLOCKS ?= dac_clk
SCAN_NETLIST ?= $(TILE_CHECK_NETLIST)
SCAN_DIR ?= $(CHECKS)/scan

check-scan: $(CHECKS)/cells/lvt_slvt_cells.v
	$(call write_netlists,$(SCAN_NETLIST))
	@mkdir -p $(SCAN_DIR)
	$(CHECKS_PYTHON) checks/scan.py trace --top $(SCAN_MODULE) --clocks $(SCAN_CLOCKS) \
	  --lef $(CHECK_LEF) $(CHECK_TILE_LEF) --bench $(SCAN_DIR)/scan_tb.v --chains $(SCAN_DIR)/chains.json \
	  -- $(SCAN_NETLIST)
	@printf '%s\n' $(abspath $(SCAN_NETLIST) $(CELL_MODELS) sim/fakeregfile_128x64.v $(SCAN_DIR)/scan_tb.v) \
	  > $(SCAN_DIR)/files.f
	$(call simulation,scan_tb,$(SCAN_DIR)/files.f,$(SIMULATION_NETLIST)) > $(SCAN_DIR)/scan.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/scan.log; echo FAIL; exit 1; }
	$(CHECKS_PYTHON) checks/scan.py judge --chains $(SCAN_DIR)/chains.json $(SCAN_DIR)/scan.log

# Every chain of the top, the tiles' included.
check-scan-top:
	$(MAKE) check-scan SCAN_MODULE=denc_top SCAN_CLOCKS='dac_clk apb_clk' SCAN_DIR=$(CHECKS)/scan-top \
	  SCAN_NETLIST='$(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST)'

# POWER RATIOS
# The bench's full, partial and idle runs on the routed netlists of both levels, read at TT,
# where sign-off judges power, with the parasitics that sign-off extracted. The tiles' SPEF
# joins the top's at the tile pins, so every net is annotated, and each instance's power counts
# with its own level. Power is read over the whole run and over its steady window, which
# checks/power_window.py finds by replaying the case, and the ratios are judged over the
# windows. POWER_REUSE_VCD=1 reads the activity of an earlier simulation again.

POWER_RUNS := workload partial idle
POWER_TILES := 0 1 2 3 4 5 6 7
POWER_IDLE_MAX_PCT := 15
POWER_PARTIAL_MAX_PCT := 60
POWER_DIR ?= $(CHECKS)/power
POWER_CASES ?= tests/cases
POWER_BENCH ?= tb/denc_tb.sv

# The runs take the clock of the speed grade. The bench's fixed ratio then runs apb_clk at
# 8 ns, ten dac_clk periods, whose share of the power is small.
POWER_PERIOD_NS := 0.8

# Runs whose power is read and reported beside the ratios: the full load with a weight pair of
# its own in each channel.
POWER_EXTRA_RUNS ?= workload_weights
POWER_LIBERTY := $(LIB_FILES_TT) $(TOP_SRAM_LIB)
POWER_TOP_SPEF ?= $(BUILD)/signoff/$(TOP_LEVEL)/parasitics/TT.spef
POWER_TILE_SPEF ?= $(BUILD)/signoff/denc_tile/parasitics/TT.spef
POWER_SCOPE ?= denc_tb/dut
POWER_REUSE_VCD ?=

# The tile's netlist comes first, so that the top's instances of it link to its cells.
POWER_DESIGN_FILES ?= $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)

check-power-ratios: $(CHECKS)/cells/lvt_slvt_cells.v
	$(call write_netlists,$(POWER_DESIGN_FILES) $(TOP_SRAM_LIB))
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(abspath $(POWER_DESIGN_FILES) $(CELL_MODELS) sim/fakeregfile_128x64.v $(POWER_BENCH)) \
	  > $(POWER_DIR)/files.f
	@for run in $(POWER_RUNS) $(POWER_EXTRA_RUNS); do \
	  echo "run $$run"; \
	  if [ -z "$(POWER_REUSE_VCD)" ] || [ ! -f $(POWER_DIR)/$$run.vcd ]; then \
	    $(call simulation,denc_tb,$(POWER_DIR)/files.f,$(SIMULATION_NETLIST) +test=$$run +cases=$(POWER_CASES) +period_ns=$(POWER_PERIOD_NS) \
	      $(SIMULATION_DUMP) $(POWER_DIR)/$$run.vcd) > $(POWER_DIR)/$$run.log 2>&1 \
	      && tail -1 $(POWER_DIR)/$$run.log | grep -q '^BENCH PASS' \
	      || { tail -5 $(POWER_DIR)/$$run.log; echo "error: the $$run run failed on the netlist"; echo FAIL; exit 2; }; \
	  fi; \
	  window=$$($(CHECKS_PYTHON) checks/power_window.py --cases $(POWER_CASES) --log $(POWER_DIR)/$$run.log \
	    --vcd $(POWER_DIR)/$$run.vcd $$run) \
	    || { printf '%s\n' "$$window" | grep -v '^FAIL$$'; echo "error: no steady window for the $$run run"; echo FAIL; exit 2; }; \
	  read first last begin end <<< "$$window"; \
	  echo "steady window from edge $$first to $$last, dump times $$begin to $$end"; \
	  POWER_LIBERTY='$(POWER_LIBERTY)' POWER_VERILOG='$(POWER_DESIGN_FILES)' POWER_TOP=denc_top \
	    POWER_TILE=denc_tile POWER_TILE_COUNT=$(words $(POWER_TILES)) POWER_SDC=sdc/denc_top.sdc \
	    POWER_TOP_SPEF='$(POWER_TOP_SPEF)' POWER_TILE_SPEF='$(POWER_TILE_SPEF)' \
	    POWER_SCOPE='$(POWER_SCOPE)' POWER_VCD=$(POWER_DIR)/$$run.vcd POWER_WINDOW="$$window" \
	    $(LAYOUT) checks/power.tcl > $(POWER_DIR)/$$run.power.log 2>&1 \
	    || { grep -m3 -i 'error' $(POWER_DIR)/$$run.power.log; echo "error: power of the $$run run not read"; echo FAIL; exit 2; }; \
	  [ -n "$(POWER_REUSE_VCD)" ] || rm -f $(POWER_DIR)/$$run.vcd; \
	done
	$(CHECKS_PYTHON) checks/power_ratios.py --idle-max-pct $(POWER_IDLE_MAX_PCT) \
	  --partial-max-pct $(POWER_PARTIAL_MAX_PCT) --cases $(POWER_CASES) --limits signoff/denc_top.limits.toml \
	  --tiles $(words $(POWER_TILES)) --table $(POWER_DIR)/power_table.rst \
	  --top-spef $(POWER_TOP_SPEF) --tile-spef $(POWER_TILE_SPEF) \
	  $(foreach run,$(POWER_RUNS),$(run)=$(POWER_DIR)/$(run).power.log)

# The full-load run's power by cell class and drive, from the same power log.
power-classes:
	$(CHECKS_PYTHON) checks/power_classes.py --tiles $(words $(POWER_TILES)) --lef $(CHECK_LEF) \
	  --table $(POWER_DIR)/power_classes.rst $(POWER_DIR)/workload.power.log
