# VERSIONS

SYNTHESIS_VERSION := gatesyn --version
LAYOUT_VERSION := laypnr -version
EQUIVALENCE_VERSION := eqcheck --version

# SYNTHESIS
# tools/synthesis.tcl reads its inputs from the SYNTH_* variables.

SYNTHESIZE = gatesyn tools/synthesis.tcl

# Reference of the RTL for the equivalence check: $(call write_reference,BLOCK,OUTPUT)
write_reference = gatesyn ref --top $(1) $(foreach library,$(LIB_FILES_SS),--lib $(library)) \
	$(foreach library,$($(1)_EXTRA_LIBERTY),--lib $(library)) \
	$(foreach module,$($(1)_BLACKBOXES),--blackbox $(module)) \
	$(foreach parameter,$($(1)_PARAMETERS),-G $(parameter)) \
	--threads $(THREADS) --findings $(2).findings -o $(2) $($(1)_RTL)

# LAYOUT
# One stage a call, at a pinned thread count. The script's exit code is the run's.

LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# The layout tool's own commands, behind procedures that the layout scripts call.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# EQUIVALENCE
# The job runs in its own folder, which must be a real path with the inputs one folder below.

EQUIVALENCE = eqcheck --config

# Job file: $(call equivalence_job,BLOCK,CLOCKS,CONSTANTS)
define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/$(1).v', 'in/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(LIB_FILES_SS) $($(1)_EXTRA_LIBERTY),'$(library)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(subst $(space),$(comma) ,$(2))]
constants: {$(3)}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIVALENCE_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

EQUIVALENCE_WALL_S ?= 1200

# SIMULATION
# $(call simulation,TOP,FILE LIST,OPTIONS) runs in four states on one thread and exits 1 on
# $error or a failed assertion. A netlist run adds SIMULATION_NETLIST, which turns off the
# timing of the kit's cell models, and SIMULATION_DUMP FILE writes every signal's changes.

simulation = poppy sim --threads 1 --top $(1) -f $(2) $(3)
SIMULATION_NETLIST = -nospecify
SIMULATION_DUMP = -vcd
