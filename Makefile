include tools/tools.mk
include tools/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(CURDIR)
BUILD ?= $(PROJECT)/build/flow
KEYS := $(BUILD)/keys
SYNTH_DIR := $(BUILD)/synth
ORFS_HOME := $(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/gerda_imd/base
SDC := constraints/gerda_imd.sdc
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
THREADS := 0-7

export PROJECT_SDC := $(PROJECT)/$(SDC)
ORFS := taskset -c $(THREADS) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	WORK_HOME=$(ORFS_HOME) SYNTH_DIR=$(SYNTH_DIR)

.PHONY: bench-case all synth floorplan place check-place check-floorplan picture timing signoff-early equivalence model ci \
	cts check-clock grt route eco finish eco-exposure signoff views clean scan-sim scan-sim-bad scan-sim-gates-bad reset-check \
	reset-check-bad FORCE
all: place

# a stage reruns when the text of its inputs changes, not when a file is touched
define content_key
	@mkdir -p $(KEYS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(KEYS)/synth.key: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(content_key)
$(KEYS)/floorplan.key: flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/macros.tcl flow/rows.tcl flow/scan_swap.tcl \
		flow/pdn.tcl FORCE
	$(content_key)
$(KEYS)/place.key: flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/flop_regions.tcl flow/fanout_trees.tcl FORCE
	$(content_key)

# synthesis
synth: $(SYNTH_DIR)/gerda_imd.v
$(SYNTH_DIR)/gerda_imd.v: $(KEYS)/synth.key
	rm -rf $(SYNTH_DIR).new
	taskset -c $(THREADS) $(SYNTHESIS) $(SYNTH_DIR).new $(RTL) 2>&1 | tee $(BUILD)/synth.log
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).new $(SYNTH_DIR)

# floorplan, macros, scan flops and grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/gerda_imd.v $(KEYS)/floorplan.key
	$(ORFS) synth
	$(ORFS) do-floorplan

# placement, pins and scan chains
place: $(BUILD)/placed.def check-place timing picture
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(KEYS)/place.key
	$(ORFS) do-place

$(BUILD)/placed.def $(BUILD)/placed.v &: $(RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$(BUILD)/placed.def LAYOUT_NETLIST=$(BUILD)/placed.v $(LAYOUT) flow/export.tcl

check-place: $(RESULTS)/3_place.odb
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode LAYOUT_DB=$< $(LAYOUT) flow/check_place.tcl 2>&1 | tee $(BUILD)/check_place_$$mode.log; \
	done

timing: $(BUILD)/place_timing.rpt
$(BUILD)/place_timing.rpt: $(RESULTS)/3_place.odb $(SDC)
	LAYOUT_DB=$< $(LAYOUT) flow/timing.tcl > $@

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def
	LAYOUT_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# own checks against the floorplan and scan targets
check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

# sign-off on the placed layout and the source
signoff-early: $(BUILD)/placed.def
	signoff run signoff/gerda_imd.toml --early $(BUILD)/placed.def

EQUIVALENCE_NETLIST ?= $(BUILD)/placed.v
EQUIVALENCE_WORK ?= $(BUILD)/equivalence
equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/gerda_imd.v
	$(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(SYNTH_DIR) $(EQUIVALENCE_WORK) $(RTL)

model:
	python3 model/check_model.py

# scan shift through every chain of the placed netlist, with one capture cycle
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_NETLIST ?= $(BUILD)/placed.v
SCAN_REPORT ?= $(ORFS_HOME)/logs/ihp-sg13g2/gerda_imd/base/3_1_place_gp_skip_io.log
SCAN_WORK ?= $(BUILD)/scan
scan-sim:
	taskset -c $(THREADS) python3 scripts/scan_shift.py plan --netlist $(SCAN_NETLIST) --liberty $(CELL_LIBERTY) \
		--chain-report $(SCAN_REPORT) --work $(SCAN_WORK)
	timeout 1800 taskset -c $(THREADS) $(SCAN_SIM) $(SCAN_WORK) $(SCAN_NETLIST) > $(SCAN_WORK)/simulation.out
	python3 scripts/scan_shift.py check --work $(SCAN_WORK) | tee $(SCAN_WORK)/check.log

# the same on a copy in which one flop of chain 4 skips its predecessor
scan-sim-bad:
	taskset -c $(THREADS) python3 scripts/scan_shift.py skip-link --netlist $(SCAN_NETLIST) --liberty $(CELL_LIBERTY) \
		--chain 4 --position 1000 --out $(BUILD)/scan_bad/placed.v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/scan_bad/placed.v SCAN_WORK=$(BUILD)/scan_bad

# the same with the clock gates opened by scan_mode instead of scan_en
scan-sim-gates-bad:
	taskset -c $(THREADS) python3 scripts/scan_shift.py move-gate-test --netlist $(SCAN_NETLIST) \
		--liberty $(CELL_LIBERTY) --net scan_mode --out $(BUILD)/scan_gates_bad/placed.v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/scan_gates_bad/placed.v SCAN_WORK=$(BUILD)/scan_gates_bad

# four-state reset sequence of the RTL: core_rst_n, hresetn, then both
RESET_SOURCES ?= $(RTL)
RESET_WORK ?= $(BUILD)/reset
reset-check:
	python3 scripts/reset_check.py --top $(filter %/gerda_imd.sv,$(RESET_SOURCES)) --out $(RESET_WORK)/reset_check_internal.svh
	timeout 600 taskset -c $(THREADS) $(RESET_CHECK) $(RESET_WORK) $(RESET_SOURCES) | grep -v warning | tail -n 25

# the same on a copy of the RTL whose output stage leaves enc_valid out of reset
reset-check-bad:
	rm -rf $(BUILD)/reset_bad
	mkdir -p $(BUILD)/reset_bad/rtl
	cp $(RTL) $(BUILD)/reset_bad/rtl/
	sed -i -f tests/flow/reset_bad/imd_out.sed $(BUILD)/reset_bad/rtl/imd_out.sv
	! cmp -s rtl/imd_out.sv $(BUILD)/reset_bad/rtl/imd_out.sv
	$(MAKE) --no-print-directory reset-check RESET_SOURCES="$(addprefix $(BUILD)/reset_bad/,$(RTL))" \
		RESET_WORK=$(BUILD)/reset_bad/work

# one model case through the testbench, CASE=name from tests/cases
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench-case:
	$(BENCH_CASE) $(BUILD)/bench-case/$(CASE) $(CASE) $(RTL) $(BENCH)

# clock tree, with the project's check of the trees
CORNERS := slow fast
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_DIR ?= $(BUILD)/clock
$(KEYS)/cts.key: flow/config.mk flow/sram_clock_detach.tcl flow/clock_arrivals.tcl flow/sram_clock_branch.tcl \
		flow/port_clock_leaves.tcl flow/post_cts.tcl FORCE
	$(content_key)

cts: $(RESULTS)/4_cts.odb check-clock
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(KEYS)/cts.key
	$(ORFS) do-cts

check-clock: $(foreach corner,$(CORNERS),$(CLOCK_DIR)/$(corner).tsv)
	python3 scripts/check_clock_tree.py $^ --corners $(CORNERS) | tee $(CLOCK_DIR)/check.txt

$(CLOCK_DIR)/%.tsv: $(CLOCK_DB) flow/clock_figures.tcl flow/clock_arrivals.tcl flow/load_layout.tcl
	mkdir -p $(CLOCK_DIR)
	CORNER=$* LAYOUT_DB=$< CLOCK_FIGURES=$@.new EXTRACTED_SPEF=$(CLOCK_DIR)/$*.spef taskset -c $(THREADS) $(LAYOUT) flow/clock_figures.tcl \
		> $(CLOCK_DIR)/$*.log 2>&1
	mv $@.new $@

# global and detailed routing
$(KEYS)/route.key: flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/route_layers.tcl FORCE
	$(content_key)

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(KEYS)/route.key
	$(ORFS) do-5_1_grt

# the repair after detailed routing is given here rather than in the flow settings, so that a change of it reroutes
# without placing again
$(KEYS)/routed_repair.key: flow/routed_repair.tcl $(ROUTED_TIMING_REPAIR) FORCE
	$(content_key)

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(KEYS)/routed_repair.key
	$(ORFS) POST_DETAIL_ROUTE_TCL=$(PROJECT)/flow/routed_repair.tcl ROUTED_TIMING_REPAIR=$(ROUTED_TIMING_REPAIR) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# the routed layout before the ECO round, as the sign-off reads it
ROUTED := $(BUILD)/routed
$(ROUTED)/gerda_imd.def: $(RESULTS)/6_final.odb
	mkdir -p $(ROUTED)
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(ROUTED)/gerda_imd.v $(LAYOUT) flow/export.tcl
	cp $(RESULTS)/6_final.gds $(ROUTED)/gerda_imd.gds

# ECO rounds: the sign-off's own extraction of a routed layout, cells resized on it, the changed nets routed again
# (flow/eco_setup.tcl); each result is finished as a flow variant of its own, from its fill stage on. A second round
# takes the first one's result, extracted again, because the first round's new wires and cells moved slack on paths
# that it had not looked at (run 16: +0.100 ns by the round's estimate, -0.032 ns at sign-off). A round's own new
# wires have moved its worst path by up to 0.103 ns (run 19), so each round repairs setup to 0.2 ns
ECO_SETUP_MARGIN ?= 0.2
ECO_HOLD_MARGIN ?= 0.03
ECO_CAP_MARGIN ?= 0.03
ECO_FILL_CELLS := $(shell sed -n "s/^export FILL_CELLS = //p" flow/config.mk)
ECO_DONT_USE := $(shell sed -n "s/^export DONT_USE_CELLS = //p" flow/config.mk)
$(KEYS)/eco.key: flow/eco_setup.tcl $(ECO_TIMING_REPAIR) FORCE
	$(content_key)

# $(1) variant, $(2) its working folder, $(3) the database that it starts from, $(4) that database's DEF and GDS
define eco_round
# The round reads only the check's SPEF files: its timing sessions, one mode and corner after another (six of
# 17 minutes each in run 17), are stopped once every SPEF file is written
$(2)/parasitics.done: $(4)/gerda_imd.def
	mkdir -p $(2)
	rm -rf $(2)/signoff
	setsid taskset -c $$(THREADS) signoff run signoff/gerda_imd.toml --only parasitics --out $(2)/signoff -j 3 \
		-D synth=$$(SYNTH_DIR)/gerda_imd.v -D layout=$$< -D gds=$(4)/gerda_imd.gds > $(2)/parasitics.log 2>&1 & \
	pid=$$$$!; \
	bash scripts/spef_written.sh $(2)/signoff $$$$pid
	ls $(2)/signoff/parasitics/slow_*.spef $(2)/signoff/parasitics/typ_*.spef $(2)/signoff/parasitics/fast_*.spef \
		> $$@.new
	[[ $$$$(wc -l < $$@.new) -eq 3 ]]
	grep -q "SCRIPT FINISHED" $(2)/signoff/parasitics/slow_*.log
	mv $$@.new $$@

$$(ORFS_HOME)/results/ihp-sg13g2/gerda_imd/$(1)/6_1_fill.odb: $(2)/parasitics.done $$(KEYS)/eco.key $(3)
	mkdir -p $$(dir $$@)
	LAYOUT_DB=$(3) ECO_SPEF_SLOW=$$$$(grep slow_ $$<) ECO_SPEF_FAST=$$$$(grep fast_ $$<) \
		ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) ECO_TIMING_REPAIR=$$(ECO_TIMING_REPAIR) \
		ECO_CAP_MARGIN=$$(ECO_CAP_MARGIN) ECO_DONT_USE="$$(ECO_DONT_USE)" \
		FILL_CELLS="$$(ECO_FILL_CELLS)" ECO_DB=$$@.new ECO_REPORT=$(2)/eco.txt \
		taskset -c $$(THREADS) $$(LAYOUT) flow/eco_setup.tcl > $(2)/eco.log 2>&1
	cp $$(RESULTS)/6_final.sdc $$(dir $$@)6_1_fill.sdc
	cp $$(RESULTS)/6_final.sdc $$(dir $$@)6_final.sdc
	mv $$@.new $$@

$$(ORFS_HOME)/results/ihp-sg13g2/gerda_imd/$(1)/6_final.odb: $$(ORFS_HOME)/results/ihp-sg13g2/gerda_imd/$(1)/6_1_fill.odb
	$$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

ECO_RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/gerda_imd/eco
ECO2_RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/gerda_imd/eco2
$(eval $(call eco_round,eco,$(BUILD)/eco_round,$(RESULTS)/6_final.odb,$(ROUTED)))

# the first round's result, as the sign-off reads it
$(BUILD)/eco_first/gerda_imd.def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(BUILD)/eco_first
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(BUILD)/eco_first/gerda_imd.v $(LAYOUT) flow/export.tcl
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/eco_first/gerda_imd.gds

$(eval $(call eco_round,eco2,$(BUILD)/eco_round2,$(ECO_RESULTS)/6_final.odb,$(BUILD)/eco_first))

# a third round on the second one's result: the second round's estimate is made on the first round's parasitics
# without its own new wires (run 18: +0.100 ns by the estimate, -0.0036 ns at sign-off)
ECO3_RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/gerda_imd/eco3
$(BUILD)/eco_second/gerda_imd.def: $(ECO2_RESULTS)/6_final.odb
	mkdir -p $(BUILD)/eco_second
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(BUILD)/eco_second/gerda_imd.v $(LAYOUT) flow/export.tcl
	cp $(ECO2_RESULTS)/6_final.gds $(BUILD)/eco_second/gerda_imd.gds

$(eval $(call eco_round,eco3,$(BUILD)/eco_round3,$(ECO2_RESULTS)/6_final.odb,$(BUILD)/eco_second))

eco: $(ECO3_RESULTS)/6_final.odb

finish: $(BUILD)/final/gerda_imd.def
$(BUILD)/final/gerda_imd.def: $(ECO3_RESULTS)/6_final.odb
	mkdir -p $(BUILD)/final
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(BUILD)/final/gerda_imd.v $(LAYOUT) flow/export.tcl
	cp $(ECO3_RESULTS)/6_final.gds $(BUILD)/final/gerda_imd.gds

# hand-off views of the final layout: GDS, netlist, abstract LEF, and for each corner the extracted SPEF, a Liberty
# model of the functional mode and the constraints resolved at that corner, each corner in a session of its own
VIEWS := $(BUILD)/views
views: $(VIEWS)/gerda_imd.gds $(VIEWS)/gerda_imd.v $(VIEWS)/gerda_imd.lef \
	$(foreach corner,$(CORNERS),$(VIEWS)/gerda_imd_$(corner).lib)
	ls -l $^ $(foreach corner,$(CORNERS),$(VIEWS)/gerda_imd_$(corner).spef $(VIEWS)/gerda_imd_func_$(corner).sdc)

$(VIEWS)/gerda_imd.gds $(VIEWS)/gerda_imd.v: $(BUILD)/final/gerda_imd.def
	mkdir -p $(VIEWS)
	cp $(BUILD)/final/$(notdir $@) $@

$(VIEWS)/gerda_imd.lef: $(ECO3_RESULTS)/6_final.odb flow/abstract.tcl
	mkdir -p $(VIEWS)
	LAYOUT_DB=$< VIEW_LEF=$@.new taskset -c $(THREADS) $(LAYOUT) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1
	grep -q '^MACRO gerda_imd' $@.new
	mv $@.new $@

$(VIEWS)/gerda_imd_%.lib: $(ECO3_RESULTS)/6_final.odb flow/views.tcl flow/load_layout.tcl $(SDC)
	mkdir -p $(VIEWS)
	CORNER=$* LAYOUT_DB=$< EXTRACTED_SPEF=$(VIEWS)/gerda_imd_$*.spef VIEW_LIB=$@.new \
		VIEW_SDC=$(VIEWS)/gerda_imd_func_$*.sdc taskset -c $(THREADS) $(LAYOUT) flow/views.tcl > $(VIEWS)/$*.log 2>&1
	grep -q 'cell *( *"\?gerda_imd' $@.new
	mv $@.new $@

# endpoints and cells within reach of an ECO, from the latest stage unless ECO_DB names one
ECO_DB ?= $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb \
	$(ECO3_RESULTS)/6_final.odb))
ECO_DIR ?= $(BUILD)/eco
eco-exposure: $(ECO_DB) flow/eco_exposure.tcl flow/load_layout.tcl
	mkdir -p $(ECO_DIR)
	CORNER=slow LAYOUT_DB=$< ECO_SLACK=0.25 ECO_DIR=$(ECO_DIR) EXTRACTED_SPEF=$(ECO_DIR)/slow.spef taskset -c $(THREADS) $(LAYOUT) flow/eco_exposure.tcl \
		> $(ECO_DIR)/exposure.log 2>&1
	python3 scripts/eco_exposure.py --slack 0.25 --budget 0.04 $(ECO_DIR) | tee $(ECO_DIR)/report.txt

# the whole sign-off of the final layout, after the project's own checks of it
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff: finish
	bash scripts/signoff_checks.sh $(BUILD) $(ECO3_RESULTS) $(THREADS) $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)
