source [file join [file dirname [info script]] setup.tcl]
set view $::env(VIEW)

# The graph is built ahead of the extraction, so that the FF library's missing XOR arcs
# (STA-1122) warn here and not against the views.
report_worst_slack -max

if {$view eq "abstract"} {

    # ABSTRACT

    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW)

} elseif {$view eq "netlist"} {

    # NETLIST, PARASITICS AND CONSTRAINTS

    write_verilog $::env(TOP_VIEW)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef [file rootname $::env(TOP_VIEW)].spef
    write_sdc [file rootname $::env(TOP_VIEW)].sdc

} else {

    # TIMING VIEW
    # One corner a session, from constraints without input drivers, which the model would
    # otherwise count into every arc. The parasitics are sign-off's, which the macro's users get
    # as its SPEF; the layout's own extraction gives about 9% more capacitance.

    read_spef $::env(TOP_VIEW_SPEF)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name denc_top_$view -cell_name denc_top $::env(TOP_VIEW)
}
