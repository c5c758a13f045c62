# synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# layout, on the stock flow and the hooks in flow/
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT = $(LAYOUT_EXE) -exit
export OPENROAD_EXE = $(LAYOUT_EXE)

# equivalence
EQUIVALENCE = tools/eqcheck.sh

# simulation
SIMULATE = poppy sim

# one model case through the testbench in the four-state simulator
BENCH_CASE = tools/bench_case.sh

# timing repair of the routed database, sourced by the flow's hook after detailed routing
ROUTED_TIMING_REPAIR = $(CURDIR)/tools/routed_timing.tcl

# resizing step of the ECO round on the routed database (flow/eco_setup.tcl)
ECO_TIMING_REPAIR = $(CURDIR)/tools/eco_repair.tcl
