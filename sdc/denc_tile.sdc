# MODE

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

switch -- $mode {
  func    { set period 800.0 }
  shift   { set period 10000.0 }
  default { error "denc_tile.sdc: unknown mode $mode" }
}

# Port budgets are written for 1.25 GHz and keep their share of the period in shift.
set scale [expr {$period / 800.0}]

# DAC_CLK
# Times are in ps and loads in fF, the units of the kit's Liberty.

create_clock -name dac_clk -period $period [get_ports dac_clk]
set_clock_uncertainty -setup 30 [get_clocks dac_clk]
set_clock_uncertainty -hold 10 [get_clocks dac_clk]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS

# Scan shift enable and clock gate test enable. It is held low in func so that only functional
# paths and gated clocks are timed, and high in shift so that only the chains and open gates are.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dac_clk]

# Feeder
set feeder_inputs [get_ports {feed_window[*] dac_rst_n}]
set_input_delay {*}$outside -max [expr {300 * $scale}] $feeder_inputs
set_input_delay {*}$outside -min 0 $feeder_inputs

# Channel control
# The top drives these from a register copy at the tile's north pins. The rest of the cycle
# goes to the enables of the datapath gates, which sit at the first level of the tree.
set control_inputs [get_ports {ctl_mute ctl_mode[*] ctl_hold}]
set_input_delay {*}$outside -max [expr {150 * $scale}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Configuration
# cfg_coef and the weights are loaded together at a commit and cfg_odd is tied at the top. All
# are still timed as ordinary inputs, because a commit loads the tile in the next cycle.
set configuration_inputs [get_ports {cfg_coef[*] cfg_weight_rise[*] cfg_weight_fall[*] cfg_odd}]
set_input_delay {*}$outside -max [expr {300 * $scale}] $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs

# Code words to the analog cores
set_output_delay {*}$outside -max [expr {520 * $scale}] [get_ports {code_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {code_out[*]}]

# Partner exchange
set exchange_inputs [get_ports {xe_code_in[*] xw_code_in[*]}]
set exchange_outputs [get_ports {xe_code_out[*] xw_code_out[*]}]
set_input_delay {*}$outside -max [expr {260 * $scale}] $exchange_inputs
set_input_delay {*}$outside -min 0 $exchange_inputs
set_output_delay {*}$outside -max [expr {570 * $scale}] $exchange_outputs
set_output_delay {*}$outside -min 0 $exchange_outputs

# Scan
# Chain ends take the budgets of the north inputs and of code_out. scan_en is under case
# analysis above and has no delay.
set_input_delay {*}$outside -max [expr {300 * $scale}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {520 * $scale}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
