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

# splits the loads into the given number of parts by halving across the longer side
proc split_loads {loads parts} {
    if {$parts <= 1 || [llength $loads] <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set first_parts [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first_parts / $parts}]
    concat [split_loads [lrange $sorted 0 $cut-1] $first_parts] \
        [split_loads [lrange $sorted $cut end] [expr {$parts - $first_parts}]]
}

# buffer levels needed below a net for so many loads
proc levels {count} {
    set level 0
    for {set reach 1} {$reach < $count} {set reach [expr {$reach * $::tree_fanout}]} {
        incr level
    }
    expr {max(0, $level - 1)}
}

# one buffer per part at its centre, with as few parts as keep the levels below full
proc grow {net loads name} {
    set block [ord::get_db_block]
    set level [levels [llength $loads]]
    if {$level == 0} {
        foreach load $loads {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        return 0
    }
    set reach [expr {int(pow($::tree_fanout, $level))}]
    set parts [expr {([llength $loads] + $reach - 1) / $reach}]
    set master [[ord::get_db] findMaster sg13g2_buf_[lindex {2 4 8 16} [expr {min($level, 4) - 1}]]]
    foreach part [split_loads $loads $parts] {
        set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $part {lindex $load 0}]] / [llength $part])}]
        set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $part {lindex $load 1}]] / [llength $part])}]
        set buffer [odb::dbInst_create $block $master "${name}_tree_$::tree_count"]
        set child [odb::dbNet_create $block "${name}_tree_net_$::tree_count"]
        incr ::tree_count
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $child
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        grow $child $part $name
    }
    return $level
}

proc build_tree {net name {drivers {}}} {
    set block [ord::get_db_block]
    set loads [flatten $net]
    set even [lmap load $loads {if {[lindex $load 1]} continue; location [lindex $load 0]}]
    set odd [lmap load $loads {if {![lindex $load 1]} continue; location [lindex $load 0]}]

    # drivers given with the net move to the middle of its loads, so that no branch crosses the whole die
    if {[llength $drivers]} {
        set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $even {lindex $load 0}]] / [llength $even])}]
        set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap load $even {lindex $load 1}]] / [llength $even])}]
        foreach inst $drivers {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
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
    set depth [grow $net $even $name]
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
