if {![info exists ::SIGNOFF_MODE]} {
    set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set shift [expr {$::SIGNOFF_MODE eq "shift"}]

# CLOCKS

create_clock -name dac_clk -period [expr {$shift ? 10000 : 800}] [get_ports dac_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TEST MODE

# Shift runs with scan_en high, functional operation with it low. It is also the clock-gate
# test enable, so holding it is what makes the gated clocks of each mode visible.
set_case_analysis $shift [get_ports scan_en]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load [expr {$shift ? 5 : 4}] [get_ports code_out*]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

source /opt/signoff/sdc.tcl
set dac_outside [at_mean_arrival dac_clk]
set apb_outside [at_mean_arrival apb_clk]

# SAMPLE AND CODE PORTS

# Shift keeps the functional budgets, which are loose at its period.
set_input_delay {*}$dac_outside -max 500 [get_ports {smp_data* smp_valid*}]
set_input_delay {*}$dac_outside -min 0 [get_ports {smp_data* smp_valid*}]
set_output_delay {*}$dac_outside -max 350 [get_ports code_out*]
set_output_delay {*}$dac_outside -min 0 [get_ports code_out*]

# APB PORTS

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS

# Chains 0 to 39 shift on dac_clk and chain 40 on apb_clk, with 4 ns of the 10 ns shift period
# outside.
set dac_scan_in {}
set dac_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend dac_scan_in [get_ports "scan_in\[$chain\]"]
    lappend dac_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dac_outside -max 4000 $dac_scan_in
set_input_delay {*}$dac_outside -min 0 $dac_scan_in
set_output_delay {*}$dac_outside -max 4000 $dac_scan_out
set_output_delay {*}$dac_outside -min 0 $dac_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[40]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[40]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[40]}]

# The chains move only in shift. In func scan_en holds every scan flop on its functional input,
# so nothing is captured from scan_in and scan_out is not read: the chain ends keep their hold
# check and have no setup check at the functional period.
if {!$shift} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# RESETS

# dac_rst_n and apb_rst_n are asserted asynchronously at the clear of their reset
# synchronizers. The path is bounded below one dac_clk period, so that a reset reaches both
# flops of its synchronizer within a cycle, and has no hold check because the release is
# synchronized there.
set_input_delay {*}$dac_outside 0 [get_ports dac_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
set_max_delay 640 -ignore_clock_latency -from [get_ports {dac_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {dac_rst_n apb_rst_n}]

# CLOCK DOMAIN CROSSINGS

# apb_clk to dac_clk: the MUTE bits, commit_req and apb_reset into their two-flop
# synchronizers, and the staged configuration into the shadow registers, which is held stable
# while the commit is pending and sampled only by load. Bounded below one dac_clk period, under the two-cycle
# latency of the synchronizers, and with no hold check between the unrelated clocks.
set_max_delay 640 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks dac_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks dac_clk]

# dac_clk to apb_clk: commit_ack into ack_sync and cfg_loaded into loaded_sync, both two-flop
# synchronizers. Bounded likewise, with no hold check.
set_max_delay 640 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks apb_clk]
