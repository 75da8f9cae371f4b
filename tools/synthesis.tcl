set block $env(SYNTH_BLOCK)
set results $env(SYNTH_RESULTS)
file mkdir $results

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The kit's Liberty comes first, since the first file sets the units (ps, fF).

read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBERTY)
foreach liberty $env(SYNTH_EXTRA_LIBERTY) {
  read_liberty $liberty
}
read_lef {*}$env(SYNTH_LEF) {*}$env(SYNTH_EXTRA_LEF)

# SOURCES

set options [list -top $block]
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$env(SYNTH_RTL)

# REGISTERS
# Registers keep their source names and polarity, and constant or equal ones stay, so that the
# sign-off structure check and the equivalence check can pair them with the RTL.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD

synthesize -stages $results/stages

write_netlist $results/$block.v

# REPORTS

report_results > $results/results.txt
report_estimate -path_count 4 > $results/estimate.txt
report_cell_usage > $results/cells.txt
report_checks -path_count 10 -group_path_count 10 > $results/checks.txt
report_wns > $results/wns.txt
