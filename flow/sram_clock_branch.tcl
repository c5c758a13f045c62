# SRAM clock pins on an early branch of the tree, so that the SRAMs launch their reads early and the flops
# that write them keep their hold time
global block units scene ahead stage_delay variants branch_count targets
set block [ord::get_db_block]
set units [$block getDefUnits]
set scene [lindex $::env(CORNERS) 0]
set ahead $::env(SRAM_CLOCK_AHEAD)
set stage_delay 0.16

# chains of short stages of middle buffers, or long stages of large ones, to land nearer the target
set variants {sg13g2_buf_8 400.0 sg13g2_buf_16 700.0}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::units)}
}

proc clock_of {net} {
    foreach bterm [$net getBTerms] {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_name $source] eq [$bterm getName]} {
                    return [get_name $clock]
                }
            }
        }
    }
    error "net [$net getName] is no clock root"
}

# nets of the ungated tree in the clock's own phase
proc tree_nets {root} {
    set found {}
    set front [list [list $root 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net inverted
            if {!$inverted && [$net getFirstOutput] ne "NULL"} {
                lappend found $net
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
                    continue
                }
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                }
            }
        }
        set front $next
    }
    return $found
}

proc nearest_point {net target} {
    set best {}
    set best_distance 1e12
    foreach iterm [$net getITerms] {
        set point [pin_point $iterm]
        set gap [distance $point $target]
        if {$gap < $best_distance} {
            set best $point
            set best_distance $gap
        }
    }
    list $best $best_distance
}

proc stages_for {gap length} {
    expr {max(1, int(ceil($gap / $length)))}
}

# a chain of buffers from the tap to the pin, the first at the tap, so that the tree above sees one input
proc build_branch {name tap_net tap_point iterm master stages} {
    set end_point [pin_point $iterm]
    set input_net $tap_net
    set made {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set share [expr {double($stage - 1) / $stages}]
        set x [expr {round([lindex $tap_point 0] + $share * ([lindex $end_point 0] - [lindex $tap_point 0]))}]
        set y [expr {round([lindex $tap_point 1] + $share * ([lindex $end_point 1] - [lindex $tap_point 1]))}]
        set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_$stage]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output_net [odb::dbNet_create $::block ${name}_net_$stage]
        $output_net setSigType CLOCK
        [$inst findITerm A] connect $input_net
        [$inst findITerm X] connect $output_net
        set input_net $output_net
        lappend made $inst $output_net
    }
    $iterm connect $input_net
    return $made
}

proc remove_branch {iterm made} {
    $iterm disconnect
    foreach {inst net} $made {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# the chain into one SRAM clock pin whose arrival lands nearest the target
proc branch_sram {inst_name term_name root_name target} {
    set iterm [[$::block findInst $inst_name] findITerm $term_name]
    set root [$::block findNet $root_name]
    set clock [clock_of $root]
    set pin_point [pin_point $iterm]
    set name sram_clock_branch_$::branch_count
    incr ::branch_count

    # taps ranked by how near their estimate comes to the target
    set ranked {}
    foreach net [tree_nets $root] {
        lassign [nearest_point $net $pin_point] tap_point gap
        set driver [$net getFirstOutput]
        if {[catch {scene_latency [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $clock $::scene} tap]} {
            continue
        }
        set estimate [expr {$tap + [stages_for $gap 400.0] * $::stage_delay}]
        lappend ranked [list [expr {abs($estimate - $target)}] [$net getName] $tap_point $gap $tap]
    }
    set ranked [lsort -real -index 0 $ranked]

    # try the best few and keep the one that lands nearest, learning the stage delay on the way
    set best {}
    foreach candidate [lrange $ranked 0 5] {
        lassign $candidate rank net_name tap_point gap tap
        foreach {master length} $::variants {
            set stages [stages_for $gap $length]
            set made [build_branch $name [$::block findNet $net_name] $tap_point $iterm $master $stages]
            estimate_parasitics -placement
            set arrival [scene_latency [get_pins "$inst_name/$term_name"] $clock $::scene]
            set error [expr {abs($arrival - $target)}]
            remove_branch $iterm $made
            if {$master eq [lindex $::variants 0]} {
                set ::stage_delay [expr {0.5 * $::stage_delay + 0.5 * ($arrival - $tap) / $stages}]
            }
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net_name $tap_point $master $stages $arrival]
            }
            if {$error < 0.04} {
                break
            }
        }
        if {[lindex $best 0] < 0.04} {
            break
        }
    }

    lassign $best error net_name tap_point master stages arrival
    set made [build_branch $name [$::block findNet $net_name] $tap_point $iterm $master $stages]
    foreach {inst net} $made {
        set_dont_touch [get_cells [$inst getName]]
    }
    puts [format "SRAM clock %s/%s: tap %s, %d of %s, %.3f ns against %.3f" $inst_name $term_name $net_name \
        $stages $master $arrival $target]
}

# takes out the part of a chain that serves this pin alone
proc unbranch_sram {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    while {[string match sram_clock_branch_* [$net getName]] && [llength [$net getITerms]] == 1} {
        set driver [[$net getFirstOutput] getInst]
        set upstream [[$driver findITerm A] getNet]
        $driver setDoNotTouch false
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# the target of each clock, taken once a pass
proc sram_target {root_name} {
    set clock [clock_of [$::block findNet $root_name]]
    if {![dict exists $::targets $clock]} {
        dict set ::targets $clock [expr {[mean_clock_arrival $clock $::scene] - $::ahead}]
    }
    dict get $::targets $clock
}

set branch_count 0
set targets {}
foreach item $::sram_clock_pins {
    lassign $item inst_name term_name root_name
    branch_sram $inst_name $term_name $root_name [sram_target $root_name]
}

# later branches load the tree above the earlier ones and move the mean, so every SRAM is timed again and its
# branch is built anew where it has moved off by more than 50 ps
estimate_parasitics -placement
set targets {}
foreach item $::sram_clock_pins {
    lassign $item inst_name term_name root_name
    set target [sram_target $root_name]
    set arrival [scene_latency [get_pins "$inst_name/$term_name"] [clock_of [$block findNet $root_name]] $scene]
    if {abs($arrival - $target) > 0.05} {
        puts [format "SRAM clock %s/%s at %.3f ns against %.3f, built again" $inst_name $term_name $arrival $target]
        unbranch_sram [[$block findInst $inst_name] findITerm $term_name]
        branch_sram $inst_name $term_name $root_name $target
    }
}

global_connect
estimate_parasitics -placement
