# the constraints that the flow wrote after the clock tree have lost the 5 % derates, so the repairs of global
# routing read the project's constraints again, as after the tree
set ::clock_tree_built 1
source $::env(GERDA_SDC)

# the placer saw the floorplan's adjustments, and global routing takes lighter ones, so that only what
# exceeds the tracks of the dense trellis lanes counts as overflow
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# clock nets on the upper layers, because on all four they detoured over the lanes and spread the tree
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
