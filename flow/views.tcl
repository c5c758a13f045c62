# Hand-off timing views of the final layout at one corner (CORNER): the parasitics extracted from the routed wires
# (EXTRACTED_SPEF), a Liberty model of the block in the functional mode (VIEW_LIB) and the constraints as read at that
# corner, with the port budgets resolved to numbers (VIEW_SDC). One corner a session: with several corners loaded, the
# fast model would take the slow corner's delays.
source [file join [file dirname [info script]] load_layout.tcl]

if {$parasitics ne "extracted"} {
    error "the layout has no routed signal wires; the views are written only from a routed layout"
}
if {!$tree_built} {
    error "a clock still drives its registers from the port; the views are written only after the clock tree"
}
write_timing_model -library_name gerda_imd_$corner -cell_name gerda_imd $::env(VIEW_LIB)
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "wrote $::env(VIEW_LIB), $::env(VIEW_SDC) and $::env(EXTRACTED_SPEF)"
