set block [ord::get_db_block]
set ::tree_fanout 8
set ::tree_count 0

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# takes out the repeaters below a net and returns its loads with their polarity
proc flatten {net} {
    set loads {}
    set removed {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item current parity
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output [output_of $inst]
                if {[regexp {^sg13g2_(buf|inv)_} $master] && $output ne "NULL" && [$output getNet] ne "NULL"
                    && ![llength [[$output getNet] getBTerms]] && ![$inst isDoNotTouch]} {
                    lappend next [list [$output getNet] [expr {$parity ^ [string match sg13g2_inv_* $master]}]]
                    lappend removed $inst
                } else {
                    lappend loads [list $iterm $parity]
                }
            }
        }
        set front $next
    }
    foreach inst $removed {
        set output_net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
    return $loads
}

proc location {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# up to tree_fanout groups of loads, each as small as it can be: the group with the widest box is halved at the
# middle of its longer side, whatever the counts on either side, until there are enough groups
proc split_loads {loads parts} {
    set groups [list $loads]
    while {[llength $groups] < $parts} {
        set widest -1
        set widest_extent -1
        set index 0
        foreach group $groups {
            if {[llength $group] > 1} {
                lassign [box $group] x_low y_low x_high y_high
                set extent [expr {max($x_high - $x_low, $y_high - $y_low)}]
                if {$extent > $widest_extent} {
                    set widest $index
                    set widest_extent $extent
                }
            }
            incr index
        }
        if {$widest < 0} {
            break
        }
        set group [lindex $groups $widest]
        lassign [box $group] x_low y_low x_high y_high
        set axis [expr {$x_high - $x_low >= $y_high - $y_low ? 0 : 1}]
        set middle [expr {$axis == 0 ? ($x_low + $x_high) / 2.0 : ($y_low + $y_high) / 2.0}]
        set low {}
        set high {}
        foreach load $group {
            if {[lindex $load $axis] < $middle} {
                lappend low $load
            } else {
                lappend high $load
            }
        }
        # loads on one spot are split by count
        if {![llength $low] || ![llength $high]} {
            set cut [expr {[llength $group] / 2}]
            set low [lrange $group 0 $cut-1]
            set high [lrange $group $cut end]
        }
        set groups [lreplace $groups $widest $widest $low $high]
    }
    return $groups
}

proc box {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# The tree is built from the driver down. Each group of loads gets a buffer at the point of its box nearest to the
# driver of the net above, so that every step leads straight towards each load of the group, and a load's path
# through the tree is no longer than its distance from the root. Count-balanced groups with buffers at their
# centres (runs up to 16) sent the core reset, a few hundred flops over the whole die, on detours of up to 3.7 mm,
# and one of its paths took 58 buffers and missed recovery (run 16). Returns the number of buffer levels.
proc grow {net loads name origin} {
    set block [ord::get_db_block]
    if {[llength $loads] <= $::tree_fanout} {
        foreach load $loads {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        return 0
    }
    lassign $origin origin_x origin_y
    set depth 0
    foreach group [split_loads $loads $::tree_fanout] {
        lassign [box $group] x_low y_low x_high y_high
        set x [expr {min(max($origin_x, $x_low), $x_high)}]
        set y [expr {min(max($origin_y, $y_low), $y_high)}]
        set count [llength $group]
        set size [expr {$count > 64 ? 16 : ($count > $::tree_fanout ? 8 : 4)}]
        set master [[ord::get_db] findMaster sg13g2_buf_$size]
        set buffer [odb::dbInst_create $block $master "${name}_tree_$::tree_count"]
        set child [odb::dbNet_create $block "${name}_tree_net_$::tree_count"]
        incr ::tree_count
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $child
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set depth [expr {max($depth, 1 + [grow $child $group $name [list $x $y]])}]
    }
    return $depth
}

proc build_tree {net name {drivers {}}} {
    set block [ord::get_db_block]
    set loads [flatten $net]
    set even [lmap load $loads {if {[lindex $load 1]} continue; location [lindex $load 0]}]
    set odd [lmap load $loads {if {![lindex $load 1]} continue; location [lindex $load 0]}]

    # drivers given with the net move to the middle of its loads' box, where the farthest load is nearest, so that
    # no branch crosses the whole die; a port stays where it is
    if {[llength $drivers]} {
        lassign [box $even] x_low y_low x_high y_high
        set origin [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
        foreach inst $drivers {
            $inst setLocation {*}$origin
            $inst setPlacementStatus PLACED
        }
    } else {
        set bterm [lindex [$net getBTerms] 0]
        set pin [$bterm getBBox]
        set origin [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }

    # loads behind an odd number of inverters get an inverter of their own beside them, fed from the tree
    set inverter_master [[ord::get_db] findMaster sg13g2_inv_2]
    foreach load $odd {
        lassign $load x y iterm
        set inverter [odb::dbInst_create $block $inverter_master "${name}_tree_$::tree_count"]
        set inverted [odb::dbNet_create $block "${name}_tree_net_$::tree_count"]
        incr ::tree_count
        $iterm disconnect
        $iterm connect $inverted
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend even [list $x $y [$inverter findITerm A]]
    }
    set depth [grow $net $even $name $origin]
    utl::info FLW 60 "$name: [llength $loads] loads, [llength $odd] of them inverted, in a tree of $depth levels"
}

# core reset behind the synchroniser and its scan bypass
# the flop itself, since the tie cell of its unused reset pin carries the same name with a suffix
set held [lindex [lmap inst [$block getInsts] {
    if {![string match {u_core_reset_sync.held*} [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
    $inst getName
}] 0]
set reset_net NULL
set synchroniser [lmap inst [$block getInsts] {
    if {![string match u_core_reset_sync.* [$inst getName]]} continue
    set inst
}]
set front [list [[[$block findInst $held] findITerm Q] getNet]]
while {[llength $front] && $reset_net eq "NULL"} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[string match sg13g2_mux2_* $master]} {
                set reset_net [[output_of $inst] getNet]
                lappend synchroniser $inst
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend synchroniser $inst
                lappend next [[output_of $inst] getNet]
            }
        }
    }
    set front $next
}
if {$reset_net eq "NULL"} {
    utl::error FLW 61 "no reset multiplexer behind $held"
}
build_tree $reset_net core_reset $synchroniser

# scan enable from its port
build_tree [[$block findBTerm scan_en] getNet] scan_en

# the new buffers get their supplies
global_connect
