source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. common scan_swap.tcl]

swap_scan_flops scan_en
global_connect

write_db $results/$stage.odb
write_def $results/$stage.def
