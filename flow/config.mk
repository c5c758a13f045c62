export DESIGN_NAME = gerda_imd
export DESIGN_NICKNAME = gerda_imd
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_DIR)/flow
SYNTH_DIR ?= $(PROJECT_DIR)/build/flow/synth
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/gerda_imd.v
export SDC_FILE = $(PROJECT_DIR)/constraints/gerda_imd.sdc
export GERDA_SDC = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# the instantiated clock gates stay, scan flops come from the swap only
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 4.8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_KEEPOUT = 40
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
# rows stay this far from the macros' sides, so that fill beside an SRAM keeps the well spacing (flow/rows.tcl)
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export ROW_MACRO_GAP_X = 2.6
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SCAN_CHAINS = 48

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/flop_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fanout_trees.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the placer's own routing estimate ended with its top 1 % of gcells at 1.135 times its aim, and global routing
# then left Metal4 over its adjusted capacity in the lanes (runs 09 and 10): cells swell until demand is at 0.9
# of capacity, the margin that the routing adjustments assume
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# clock tree
# a set distance between clock buffers gave a trunk 50 cells deep and 4.3 ns long, so the tree builder
# keeps its own spacing
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SRAM_CLOCK_AHEAD = 0.9
# port registers are held to 0.8 % of the period at the tree, because routing moved some by 0.11 ns more
# (run 12: 0.186 ns against the 2 % bound)
export PORT_CLOCK_SHARE = 0.008

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# run 14 left 15 tracks over the adjusted capacity (6 gcell edges on Metal2, 8 on Metal4, 1 on Metal5), each with
# free tracks: Metal2 and the upper layers are derated less
export GRT_ADJUST_METAL2 = 0.15
export GRT_ADJUST_METAL3 = 0.1
export GRT_ADJUST_UPPER = 0.05
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
# decap cells next to each other break the rule M1.b, so the gaps get plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
