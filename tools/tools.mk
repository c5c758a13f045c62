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
