source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]

# SCAN FLOPS
# The reset synchronizers' first two flops have an asynchronous clear and no scan twin, so they
# stay plain and off the chains.

swap_scan_flops scan_en
global_connect

save_stage
