source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] .. common scan_check.tcl]

check_scan_chains SDFH* scan_in scan_out $scan_chains
report_scan_enable_tree scan_en
