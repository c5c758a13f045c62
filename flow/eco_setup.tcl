# ECO round on the routed database, timed on the sign-off's own parasitics (make eco).
#
# The sign-off extracts the slow corner at maximum RC and read setup 0.36 ns worse than the layout flow's own
# extraction on the same layout (runs 12 and 13), where weak cells drive long wires in the trellis lanes. This
# stage reads the routed database with the sign-off's SPEF files of it, resizes cells on the late paths, lets only
# the resized cells move, routes again the nets whose pins moved, and fills the rows anew.
#
# Environment: LAYOUT_DB (routed database), ECO_SPEF_SLOW and ECO_SPEF_FAST (the sign-off's extraction of that
# layout), PROJECT_SDC, ECO_SETUP_MARGIN (ns, aimed for at the slow corner), ECO_HOLD_MARGIN (ns; the round
# stops if hold at the fast corner falls under it), ECO_CAP_MARGIN (share of a pin's capacitance limit kept
# free), ECO_DONT_USE (cells that the capacitance step does not choose), ECO_TIMING_REPAIR (the repair step, named
# by the tool notes), FILL_CELLS, ECO_DB (written), ECO_REPORT (summary, written).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# both corners of the sign-off's functional timing in one session; the design has no generated clock, whose
# latency would mix the corners
define_corners slow fast
foreach {corner cell_view sram_view} {slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
                                      fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/$cell_view.lib
    foreach macro $macros {
        read_liberty -corner $corner $sram/lib/${macro}_$sram_view.lib
    }
}
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl

# the layout's own mode, as the routed repair reads it: the functional mode with scan_en and scan_mode live, so that
# the round also sees core_rst_n through the reset synchronisers' scan bypass, which the shift mode bounds by one
# core period (run 16 resized in the functional mode alone, and the sign-off missed that bound by 2.73 ns)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set report [open $::env(ECO_REPORT) w]
proc note {text} {
    puts $::report $text
    flush $::report
    puts "ECO: $text"
}
proc slacks {when} {
    note [format "%s: setup WNS %.3f ns, TNS %.3f ns (slow); hold WNS %.3f ns (fast), %.3f ns (slow)" $when \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}
slacks "before, on the sign-off's parasitics"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {capacitance slew fanout} -digits 3 \
    > $::env(ECO_REPORT).before.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# masters and places before the repair, fill aside
set before {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

remove_fillers
global_route -start_incremental

# resizing only: a new buffer would bring a net that the sign-off's parasitics do not hold
set ::eco_setup_margin $::env(ECO_SETUP_MARGIN)
set ::eco_hold_margin $::env(ECO_HOLD_MARGIN)
source $::env(ECO_TIMING_REPAIR)
slacks "after resizing, on the sign-off's parasitics of the unchanged nets"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {capacitance slew fanout} -digits 3 \
    > $::env(ECO_REPORT).resized.rpt
# Output pins over or near their Liberty capacitance limit at the slow corner, on the sign-off's parasitics (run 18's
# sign-off found one pin at 301.2 fF against 300 fF, on a cell that no round had looked at). Each driver takes the
# smallest cell of the same function whose limit holds its load with ECO_CAP_MARGIN to spare; a driver that has no
# such cell is listed and left as it is. The limits are read from the slow corner's cell library, where a pin that
# names none takes the library's default.
proc liberty_cap_limits {path} {
    set limits {}
    set default 0
    set cell ""
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} {
                dict set limits $cell $value
            }
        }
    }
    close $in
    if {$default <= 0} {
        utl::error FLW 91 "no default_max_capacitance in $path"
    }
    return [list $default $limits]
}
proc cap_limit {master} {
    lassign $::cap_limits default limits
    if {[dict exists $limits $master]} {
        return [dict get $limits $master]
    }
    return $default
}
set ::cap_limits [liberty_cap_limits $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cap_share [expr {1.0 - $::env(ECO_CAP_MARGIN)}]
# the smallest limit of any cell, less the margin, lists every pin that can be near its own limit
set cap_floor [expr {$cap_share * [tcl::mathfunc::min [lindex $::cap_limits 0] {*}[dict values [lindex $::cap_limits 1]]]}]
set_max_capacitance $cap_floor [current_design]
report_check_types -max_capacitance -violators -corner slow -digits 4 > $::env(ECO_REPORT).cap.rpt
set_max_capacitance 1000 [current_design]
set cap_pins 0
set cap_fixed 0
set cap_lines 0
set in [open $::env(ECO_REPORT).cap.rpt]
while {[gets $in line] >= 0} {
    if {[string match *VIOLATED* $line]} {
        incr cap_lines
    }
    # pin, limit, capacitance and slack, in the user's capacitance unit (pF)
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit load slack]} {
        continue
    }
    incr cap_pins
    if {[llength [get_pins -quiet $pin]] == 0} {
        note [format "  capacitance: port %s carries %.1f fF, left as it is" $pin [expr {$load * 1000}]]
        continue
    }
    set inst [get_cells -of_objects [get_pins $pin]]
    set master [get_property $inst ref_name]
    set net [[[$block findInst [get_full_name $inst]] findITerm [lindex [split $pin /] end]] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        note [format "  capacitance: %s (%s) drives %.1f fF of a clock net, left to the clock tree" $pin $master \
            [expr {$load * 1000}]]
        continue
    }
    set own [cap_limit $master]
    if {$load <= $cap_share * $own} {
        continue
    }
    set best ""
    foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$master] 0]] {
        set name [get_name $cell]
        set barred [string match sg13g2_dly* $name]
        foreach pattern $::env(ECO_DONT_USE) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} {
            continue
        }
        if {$load <= $cap_share * [cap_limit $name] &&
            ($best eq "" || [get_property $cell area] < [get_property $best area])} {
            set best $cell
        }
    }
    if {$best eq ""} {
        note [format "  capacitance: %s (%s) drives %.1f fF against %.1f fF; no cell of its function holds it" \
            $pin $master [expr {$load * 1000}] [expr {$own * 1000}]]
        continue
    }
    replace_cell $inst [get_name $best]
    incr cap_fixed
    note [format "  capacitance: %s drives %.1f fF against %.1f fF; %s -> %s" $pin [expr {$load * 1000}] \
        [expr {$own * 1000}] $master [get_name $best]]
}
close $in
if {$cap_lines != $cap_pins} {
    utl::error FLW 92 "$cap_lines lines of $::env(ECO_REPORT).cap.rpt name a violation, $cap_pins of them were read"
}
note [format "capacitance: %d pins above %.1f fF, %d drivers resized for their load" $cap_pins \
    [expr {$cap_floor * 1000}] $cap_fixed]
slacks "after the capacitance step"

# a larger cell is faster on short paths too: the round stops if hold at the fast corner falls under its margin
if {[worst_slack -min -corner fast] < $::eco_hold_margin} {
    utl::error FLW 90 [format "hold at the fast corner fell to %.3f ns, under the ECO margin of %.3f ns" \
        [worst_slack -min -corner fast] $::eco_hold_margin]
}

# only resized and new cells move into legal places; the others are held where they stand
set resized {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend resized $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# the nets of every cell that changed or moved lose their wires and are routed again
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![dict exists $before $name]}]
    if {!$changed} {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            set changed 1
        } elseif {$location ne [$inst getLocation]} {
            set changed 1
            incr moved
        }
    }
    if {!$changed} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note [format "%d cells resized or added, %d cells moved by legalization, %d nets routed again" \
    [llength $resized] $moved [dict size $touched]]
foreach inst $resized {
    set name [$inst getName]
    set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
    note [format "  %s: %s -> %s" $name $was [[$inst getMaster] getName]]
}

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT).drc -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
slacks "after routing, the rerouted nets still carrying their old parasitics"
close $report
write_db $::env(ECO_DB)
