source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set figures [open $::env(CLOCK_FIGURES) w]
proc figure {clock key value} {
    puts $::figures "$::corner\t$clock\t$key\t$value"
}

proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc is_gate {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

figure all tree_built $tree_built

# worst slacks of the corner
figure all setup_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure all setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure all hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    figure $name period $period

    # register and SRAM clock pins
    set sinks {}
    set sram_pins {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        set arrival [latency $pin]
        if {$arrival eq ""} {
            continue
        }
        if {[get_property $inst ref_name] in $block_masters} {
            dict set sram_pins [get_full_name $pin] $arrival
        } elseif {![is_gate $inst]} {
            dict set sinks [get_full_name $pin] $arrival
        }
    }
    figure $name sinks [dict size $sinks]
    if {![dict size $sinks]} {
        continue
    }
    lassign [stats [dict values $sinks]] first mean last
    figure $name insertion_min [format %.3f $first]
    figure $name insertion_mean [format %.3f $mean]
    figure $name insertion_max [format %.3f $last]

    # registers that start or end a port path of this clock
    set port_registers {}
    foreach pin [port_registers $name] {
        set pin_name [get_full_name $pin]
        if {[dict exists $sinks $pin_name]} {
            dict set port_registers $pin_name [dict get $sinks $pin_name]
        }
    }
    figure $name port_registers [dict size $port_registers]
    if {[dict size $port_registers]} {
        set spread [lmap value [dict values $port_registers] {expr {abs($value - $mean)}}]
        figure $name port_skew [format %.3f [tcl::mathfunc::max {*}$spread]]
    }

    # SRAM clock pins against the mean of the registers
    figure $name sram_pins [dict size $sram_pins]
    if {[dict size $sram_pins]} {
        set offsets [lmap value [dict values $sram_pins] {expr {$mean - $value}}]
        figure $name sram_offset_min [format %.3f [tcl::mathfunc::min {*}$offsets]]
        figure $name sram_offset_max [format %.3f [tcl::mathfunc::max {*}$offsets]]
        set hold {}
        foreach pin_name [dict keys $sram_pins] {
            foreach input [get_pins -of_objects [get_property [get_pins $pin_name] instance] -filter "direction == input"] {
                set slack [get_property $input slack_min]
                if {[string is double -strict $slack]} {
                    lappend hold $slack
                }
            }
        }
        if {[llength $hold]} {
            figure $name sram_hold_wns [format %.3f [tcl::mathfunc::min {*}$hold]]
        }
    }

    # fanout of every net of the tree, through buffers, inverters and gates
    set block [ord::get_db_block]
    set front {}
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend front [$bterm getNet]
        }
    }
    set seen {}
    set leaf_fanout 0
    set tree_fanout 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set loads 0
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[$inst isBlock] || ($pin ne "" && [get_property $pin is_register_clock] && ![is_gate [get_cells [$inst getName]]])} {
                    set leaf 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    set out_pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
                    if {$out_pin ne "" && [llength [get_property $out_pin clocks]]} {
                        lappend next [$output getNet]
                    }
                }
            }
            set tree_fanout [expr {max($tree_fanout, $loads)}]
            if {$leaf} {
                set leaf_fanout [expr {max($leaf_fanout, $loads)}]
            }
        }
        set front $next
    }
    figure $name tree_nets [dict size $seen]
    figure $name leaf_fanout $leaf_fanout
    figure $name tree_fanout $tree_fanout
}
close $figures
