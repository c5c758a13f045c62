set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::region_density 0.5
set ::region_depth 40.0
set ::fences {}
set halo $::env(MACRO_KEEPOUT)

proc is_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / $dbu / $dbu}
}

# a strip along one side, lengthened where its cells need more room
# strips stand 40 um deep, because narrower upright strips fitted one flop a row and lost the rest to the gaps
proc strip {side low high offset insts {bounds {-1e12 1e12}}} {
    set depth $::region_depth
    set length [expr {max($high - $low, [cell_area $insts] / $::region_density / $depth)}]
    set middle [expr {($low + $high) / 2.0}]
    lassign $bounds least most
    set low [expr {max($least, min($middle - $length / 2.0, $most - $length))}]
    set high [expr {min($most, $low + $length)}]
    set far [expr {$offset + $depth}]
    switch $side {
        south { return [list $low [expr {$offset - $depth}] $high $offset] }
        north { return [list $low $offset $high $far] }
        west { return [list [expr {$offset - $depth}] $low $offset $high] }
        east { return [list $offset $low $far $high] }
    }
}

proc fence {name insts box} {
    lappend ::fences [list $name $insts $box]
}

# the cut that keeps a strip clear of another box, along the strip's length
proc trim {box other} {
    lassign $box lx ly ux uy
    lassign $other olx oly oux ouy
    if {$lx >= $oux || $olx >= $ux || $ly >= $ouy || $oly >= $uy} {
        return [list 0.0 $box]
    }
    if {$uy - $ly > $ux - $lx} {
        if {$oly + $ouy < $ly + $uy} {
            return [list [expr {$ouy - $ly}] [list $lx $ouy $ux $uy]]
        }
        return [list [expr {$uy - $oly}] [list $lx $ly $ux $oly]]
    }
    if {$olx + $oux < $lx + $ux} {
        return [list [expr {$oux - $lx}] [list $oux $ly $ux $uy]]
    }
    return [list [expr {$ux - $olx}] [list $lx $ly $olx $uy]]
}

# sram wrappers, flops along the pin edge just outside the halo
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst] && [string first "$wrapper." [$inst getName]] == 0} {
            lappend flops $inst
        }
    }
    set pin_lx 1e12
    set pin_ly 1e12
    set pin_ux -1e12
    set pin_uy -1e12
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set pin_lx [expr {min($pin_lx, [$box xMin] / double($dbu))}]
        set pin_ly [expr {min($pin_ly, [$box yMin] / double($dbu))}]
        set pin_ux [expr {max($pin_ux, [$box xMax] / double($dbu))}]
        set pin_uy [expr {max($pin_uy, [$box yMax] / double($dbu))}]
    }
    set box [$macro getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] lx ly ux uy
    set distances [dict create south [expr {$pin_uy - $ly}] north [expr {$uy - $pin_ly}] \
        west [expr {$pin_ux - $lx}] east [expr {$ux - $pin_lx}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    switch $side {
        south { set region [strip south $pin_lx $pin_ux [expr {$ly - $halo}] $flops] }
        north { set region [strip north $pin_lx $pin_ux [expr {$uy + $halo}] $flops] }
        west { set region [strip west $pin_ly $pin_uy [expr {$lx - $halo}] $flops] }
        east { set region [strip east $pin_ly $pin_uy [expr {$ux + $halo}] $flops] }
    }
    fence "[lindex [split $wrapper .] end]_flops" $flops $region
}

# port flops, by the edge that holds each interface
set control_ports {core_clk hclk core_rst_n hresetn scan_en scan_mode}
set port_flops [dict create west {} east {} south {}]
set port_spans [dict create west {1e12 -1e12} east {1e12 -1e12} south {1e12 -1e12}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $control_ports || [string match scan_* $name]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x <= [$core xMin] / double($dbu)} {
        set side west
        set position $y
    } elseif {$x >= [$core xMax] / double($dbu)} {
        set side east
        set position $y
    } else {
        set side south
        set position $x
    }

    # outputs come from one flop behind repeaters, inputs reach flops through a few gates
    set found {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver_net $net
        for {set step 0} {$step < 8} {incr step} {
            set driver NULL
            foreach iterm [$driver_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            if {[is_flop $driver]} {
                lappend found $driver
                break
            }
            if {![is_repeater $driver]} {
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set driver_net [$input getNet]
        }
    } else {
        set front [list $net]
        set seen [dict create]
        for {set level 0} {$level < 4 && [llength $front] && [llength $found] <= 200} {incr level} {
            set next {}
            foreach front_net $front {
                foreach iterm [$front_net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    dict set seen $inst 1
                    if {[is_flop $inst]} {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            lappend found $inst
                        }
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set front $next
        }
        if {[llength $found] > 200} {
            set found {}
        }
    }
    if {[llength $found]} {
        dict lappend port_flops $side {*}$found
        lassign [dict get $port_spans $side] low high
        dict set port_spans $side [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    }
}

# stretch of an edge between the macros that stand on it or within a halo of it, halos included
proc free_stretch {side position halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set least -1e12
    set most 1e12
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set near [expr {round($halo * $dbu)}]
        switch $side {
            west { set touches [expr {[$box xMin] <= [$core xMin] + $near}]; set low [$box yMin]; set high [$box yMax] }
            east { set touches [expr {[$box xMax] >= [$core xMax] - $near}]; set low [$box yMin]; set high [$box yMax] }
            south { set touches [expr {[$box yMin] <= [$core yMin] + $near}]; set low [$box xMin]; set high [$box xMax] }
        }
        if {!$touches} {
            continue
        }
        set low [expr {$low / double($dbu) - $halo}]
        set high [expr {$high / double($dbu) + $halo}]
        if {($low + $high) / 2.0 < $position} {
            set least [expr {max($least, $high)}]
        } else {
            set most [expr {min($most, $low)}]
        }
    }
    list $least $most
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set offsets [dict create west [expr {$core_lx}] east [expr {$core_ux}] south [expr {$core_ly}]]
set inward [dict create west east east west south north]
foreach side {west east south} {
    set flops [lsort -unique [dict get $port_flops $side]]
    if {![llength $flops]} {
        continue
    }
    lassign [dict get $port_spans $side] low high
    set bounds [free_stretch $side [expr {($low + $high) / 2.0}] $halo]
    set region [strip [dict get $inward $side] $low $high [dict get $offsets $side] $flops $bounds]
    fence "${side}_port_flops" $flops $region
}

# where two strips meet, the one that loses less is cut, then each becomes an exclusive region
for {set i 0} {$i < [llength $::fences]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $::fences]} {incr j} {
        set box [lindex $::fences $i 2]
        set other [lindex $::fences $j 2]
        lassign [trim $box $other] cut trimmed
        lassign [trim $other $box] other_cut other_trimmed
        if {$cut <= 0.0} {
            continue
        }
        if {$cut <= $other_cut} {
            lset ::fences $i 2 $trimmed
        } else {
            lset ::fences $j 2 $other_trimmed
        }
    }
}

foreach fence $::fences {
    lassign $fence name insts box
    lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
    set lx [expr {max($lx, [$core xMin])}]
    set ly [expr {max($ly, [$core yMin])}]
    set ux [expr {min($ux, [$core xMax])}]
    set uy [expr {min($uy, [$core yMax])}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst $insts {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
    }
    utl::info FLW 50 [format "%-22s %4d cells in (%.1f %.1f) (%.1f %.1f)" $name $count \
        [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
}
