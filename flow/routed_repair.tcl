# Repair of the routed database, run after detailed routing (POST_DETAIL_ROUTE_TCL).
#
# On the extracted wires of run 10 the SRAM data and mask inputs of the snapshot pair missed hold by up to 0.27 ns
# at the slow corner, though hold had been repaired on global-route estimates, and one net of the core_clk tree
# drove nine buffers against the library's fanout limit of eight. Both are mended here on the routed database:
# the clock net first, by hand, then timing and limits on extracted parasitics, with the wires routed again after
# each round.

# the stage reads the constraints that the flow wrote after the clock tree, and those have lost the 5 % derates,
# which took 0.2 ns of hold off the SRAM inputs: the project's constraints are read again, as after the tree
set ::clock_tree_built 1
source $::env(GERDA_SDC)

# the platform's estimate sets every cut to a tenth of the resistance that the technology LEF gives it, and the
# extraction takes the database's values. The sign-off extracts with the LEF's cuts (Cont 22 ohm, Via1 to Via4
# 20 ohm, TopVia1 4, TopVia2 2.2, Via3's, which the LEF comments out, as its neighbours'), and read setup 0.36 ns
# worse than the flow on run 12's layout; with the LEF's cuts the flow's extraction read run 14's layout 0.093 ns
# worse (setup +0.008 against +0.101 ns, hold +0.353 against +0.277 ns at the slow corner). The repair extracts with
# the LEF's cuts.
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# hold is aimed 0.1 ns above zero, as at the clock tree, and setup 0.25 ns, for the rest of the difference: the
# sign-off extracts the slow corner at maximum RC, about 11 % above nominal
set hold_margin 0.1
set setup_margin 0.25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_fanout_limit 8

# the inputs of a net that a driver feeds, clock pins and buffer inputs alike
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# split a clock net with too many loads: a new buffer of the driver's kind takes the loads farthest from the driver
set split 0
global_route -start_incremental
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [net_loads $net]
    if {[llength $loads] <= $clock_fanout_limit} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 60 "clock net [$net getName] has [llength $loads] loads and no driving cell"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set ranked {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    # the new buffer counts as one load, so it takes enough loads to bring the net to the limit
    set moved [lrange $ranked 0 [expr {[llength $loads] - $clock_fanout_limit}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach item $moved {
        set iterm [lindex $item 1]
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set location [list [expr {$sum_x / double([llength $moved]) / $dbu}] [expr {$sum_y / double([llength $moved]) / $dbu}]]
    set master [[[$driver getInst] getMaster] getName]
    incr split
    # the tree's buffers and nets are under dont_touch; it is lifted for the edit and laid on the new buffer too
    set held {}
    foreach item $moved {
        set inst [[lindex $item 1] getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch false
            lappend held $inst
        }
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch false
    insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location $location \
        -buffer_name "clock_fanout_split_$split" -net_name "clock_fanout_split_net_$split"
    foreach inst $held {
        $inst setDoNotTouch true
    }
    $net setDoNotTouch $net_held
    foreach new_net [$block getNets] {
        if {[string match "clock_fanout_split_net_${split}*" [$new_net getName]]} {
            $new_net setSigType CLOCK
        }
    }
    if {[llength $held]} {
        foreach inst [$block getInsts] {
            if {[string match "clock_fanout_split_${split}*" [$inst getName]]} {
                $inst setDoNotTouch true
            }
        }
    }
    utl::info FLW 61 [format "clock net %s: %d loads, %d moved behind a %s" [$net getName] [llength $loads] \
        [llength $moved] $master]
}
detailed_placement
global_route -end_incremental
if {$split} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_split_drc.rpt -verbose 0
}
utl::info FLW 62 "$split clock nets split"

# hold and setup on the extracted wires, the slow and fast corners loaded as in the rest of the flow, repaired
# round by round with the changed nets routed again; the layout tool's own step for it is named by the tool notes
set ::routed_hold_margin $hold_margin
set ::routed_setup_margin $setup_margin
source $::env(ROUTED_TIMING_REPAIR)
