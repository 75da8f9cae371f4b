source [file join [file dirname [info script]] setup.tcl]

# REPAIR

estimate_parasitics -placement
repair_design

# Setup is repaired before the clock tree too, because the APB read data and the staged
# configuration cross the die and miss once the cells are placed.
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
source [file join [file dirname [info script]] report.tcl]
