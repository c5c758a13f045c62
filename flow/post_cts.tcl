# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(GERDA_SDC)

set here [file dirname [info script]]
source $here/clock_arrivals.tcl
source $here/sram_clock_branch.tcl
source $here/port_clock_leaves.tcl

# the reference pins of the port budgets are chosen again on the changed tree
source $::env(GERDA_SDC)
estimate_parasitics -placement

# the tree builder moves clock gates to their sinks and leaves their enable nets long
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
