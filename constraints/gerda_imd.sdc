# without SIGNOFF_MODE the layout flow times the functional mode with scan_en and scan_mode as live inputs
set mode implementation
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

set core_period 7.25
if {[info exists ::PERIOD]} {
    set core_period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set core_period $::env(PERIOD)
}
set fabric_period 10.0
if {$mode eq "shift"} {
    set core_period 40.0
    set fabric_period 40.0
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

# the setup uncertainty stays at the base figure when the period moves
if {$mode eq "shift"} {
    set_clock_uncertainty -setup 0.3 [get_clocks {core_clk hclk}]
} else {
    set_clock_uncertainty -setup 0.2175 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.3 [get_clocks hclk]
}
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "shift"} {
    # in shift scan_en selects the scan inputs and opens every clock gate, and scan_mode bypasses the reset synchronisers
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "func"} {
    # functional mode holds both test controls low
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    # the layout keeps scan_mode live: in shift it passes core_rst_n through the bypass beside each reset
    # synchroniser to the flops' reset pins, a path that the shift mode bounds below and that placement and repair
    # must see (run 16 missed that bound by 2.73 ns with scan_mode held at 0 here); scan_mode itself gets its
    # budget with the test controls below
}

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

proc port_budget {direction outside share period ports args} {
    set_${direction}_delay {*}$outside -max [expr {$share * $period}] {*}$args $ports
    set_${direction}_delay {*}$outside -min 0.0 {*}$args $ports
}

if {$mode eq "shift"} {
    set source_share 0.5
    set link_share 0.5
    set fabric_share 0.5
} else {
    set source_share 0.45
    set link_share 0.65
    set fabric_share 0.5
}

# source stream, core_clk
port_budget input $core_outside $source_share $core_period [get_ports {src_valid src_first src_data*}]
port_budget output $core_outside $source_share $core_period [get_ports src_ready]

# coder link, core_clk
port_budget input $core_outside $link_share $core_period [get_ports enc_ready]
port_budget output $core_outside $link_share $core_period [get_ports {enc_valid enc_data*}]

# ahb-lite, hclk
port_budget input $fabric_outside $fabric_share $fabric_period [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
port_budget output $fabric_outside $fabric_share $fabric_period [get_ports {hreadyout hresp hrdata*}]

# scan chains, the last one in the hclk domain
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget input $core_outside 0.5 $core_period [get_ports $core_scan_in]
port_budget output $core_outside 0.5 $core_period [get_ports $core_scan_out]
port_budget input $fabric_outside 0.5 $fabric_period [get_ports "scan_in\[$last_chain\]"]
port_budget output $fabric_outside 0.5 $fabric_period [get_ports "scan_out\[$last_chain\]"]

# scan_en reaches the hclk chain as well, where the crossing bound below covers it
# scan_en only changes between shift and capture, under the shift clock, and is timed here only to keep
# both inputs of every scan flop live for hold repair, so its tree gets the whole functional period
if {$mode eq "implementation"} {
    port_budget input $core_outside 0.0 $core_period [get_ports scan_en]
    # scan_mode is static in every signed-off mode and only carries the bypass above into timing, where it gets
    # the whole functional period; being static, it has no hold
    port_budget input $core_outside 0.0 $core_period [get_ports scan_mode]
    set_false_path -hold -from [get_ports scan_mode]
}

# core_rst_n is timed only by its bound below
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]

# clock domain crossings
# core_clk and hclk are asynchronous and each crossing ends in a synchroniser or in a register loaded behind one,
# so every crossing is bounded by one base core period without clock latency
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# bound for the bridge request, held address and data, as above
set_max_delay 7.25 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# hold between unrelated clocks has no meaning behind a synchroniser
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# the same for crossings into the core domain
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# asynchronous reset
# core_rst_n is asynchronous to both clocks and enters through the reset synchronisers, bypassed in shift,
# so it gets the crossing bound
set_max_delay 7.25 -ignore_clock_latency -from [get_ports core_rst_n]
# both of its edges are sampled by the synchronisers, and in shift it is held while the clocks run, so hold is not
# checked
set_false_path -hold -from [get_ports core_rst_n]
