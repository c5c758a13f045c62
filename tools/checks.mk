# scan shift of the placed netlist and reset check of the RTL, both four-state
SCAN_SIM = tools/scan_sim.sh
RESET_CHECK = tools/reset_check.sh
