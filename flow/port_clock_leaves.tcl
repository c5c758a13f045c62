# port registers are held near the mean clock arrival, because the port budgets count from it: the leaf
# that drives one too late is hung higher up the tree, and one too early gets a buffer in front
global block scene
set block [ord::get_db_block]
set scene [lindex $::env(CORNERS) 0]
set share $::env(PORT_CLOCK_SHARE)

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# the input of a tree cell that the clock enters
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [get_property [sta_pin $iterm] clocks]]} {
            return $iterm
        }
    }
    return NULL
}

# nets above a tree cell's input in the same phase, nearest first, up to a gate or the port
proc ancestors {iterm levels} {
    set found {}
    set inverted 0
    set net [$iterm getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            break
        }
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        set net [[[$driver getInst] findITerm A] getNet]
        if {!$inverted} {
            lappend found $net
        }
    }
    return $found
}

proc worst_gap {pins clock mean} {
    estimate_parasitics -placement
    set worst 0.0
    foreach pin $pins {
        set gap [expr {[scene_latency $pin $clock $::scene] - $mean}]
        if {abs($gap) > abs($worst)} {
            set worst $gap
        }
    }
    return $worst
}

set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}

set added 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {$share * [get_property $clock period]}]
    set mean [mean_clock_arrival $name $scene]

    # leaves with a port register off the mean, with all their port registers
    set ports {}
    foreach pin [port_registers $name] {
        if {[get_property [get_property $pin instance] ref_name] ni $block_masters} {
            lappend ports $pin
        }
    }
    set leaves {}
    foreach pin $ports {
        if {abs([scene_latency $pin $name $scene] - $mean) > $limit} {
            dict set leaves [get_full_name [get_nets -of_objects $pin]] {}
        }
    }
    foreach pin $ports {
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $leaves $net_name]} {
            dict lappend leaves $net_name $pin
        }
    }

    dict for {net_name pins} $leaves {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            puts "port clock leaf $net_name: no driver found"
            continue
        }
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq "NULL" || [$inst isDoNotTouch]} {
            puts "port clock leaf $net_name: driver [$inst getName] is kept as it is"
            continue
        }
        set parent [$input getNet]
        set before [worst_gap $pins $name $mean]
        set best [list [expr {abs($before)}] parent]

        if {$before > 0} {
            # late: try the input one or more levels higher
            foreach net [ancestors $input 3] {
                reconnect $input $net
                set gap [worst_gap $pins $name $mean]
                if {abs($gap) < [lindex $best 0]} {
                    set best [list [expr {abs($gap)}] net $net]
                }
            }
            reconnect $input $parent
        } else {
            # early: try a buffer in front of the leaf
            lassign [$inst getLocation] x y
            foreach master {sg13g2_buf_2 sg13g2_buf_4} {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_clock_delay_$added]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set delayed [odb::dbNet_create $block port_clock_delay_net_$added]
                $delayed setSigType CLOCK
                [$buffer findITerm A] connect $parent
                [$buffer findITerm X] connect $delayed
                reconnect $input $delayed
                set gap [worst_gap $pins $name $mean]
                if {abs($gap) < [lindex $best 0]} {
                    set best [list [expr {abs($gap)}] buffer $master]
                }
                reconnect $input $parent
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $delayed
            }
        }

        lassign $best gap kind choice
        switch $kind {
            net {
                reconnect $input $choice
                set how "hung on [$choice getName]"
            }
            buffer {
                lassign [$inst getLocation] x y
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $choice] port_clock_delay_$added]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set delayed [odb::dbNet_create $block port_clock_delay_net_$added]
                $delayed setSigType CLOCK
                [$buffer findITerm A] connect $parent
                [$buffer findITerm X] connect $delayed
                reconnect $input $delayed
                set_dont_touch [get_cells [$buffer getName]]
                incr added
                set how "behind a $choice"
            }
            default {
                set how "left as it was"
            }
        }
        set_dont_touch [get_cells [$inst getName]]
        puts [format "port clock leaf %s (%d port registers): %+.3f ns from the mean, %s, now %.3f" $net_name \
            [llength $pins] $before $how $gap]
    }
}

global_connect
estimate_parasitics -placement
