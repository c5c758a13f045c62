# Timing repair of the routed database, sourced by flow/routed_repair.tcl after detailed routing.
# The layout tool's own repair of routed timing: it extracts the routed wires, repairs setup, hold and limits,
# routes the changed nets again and extracts anew, and takes back a round that does not gain. The margins
# come from the caller as routed_hold_margin and routed_setup_margin.
repair_routed_timing -hold_margin $::routed_hold_margin -setup_margin $::routed_setup_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
