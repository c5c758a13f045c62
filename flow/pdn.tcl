set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]

# supplies, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# supply bands of a macro in die coordinates, as net and edges across its Metal4 stripes
proc supply_bands {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set bands {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set low -1e9
        set high 1e9
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "Metal4"} {
                    set low [expr {max($low, [$box yMin] / double($dbu))}]
                    set high [expr {min($high, [$box yMax] / double($dbu))}]
                }
            }
        }
        switch [$inst getOrient] {
            R0 { set edges [list [expr {$y + $low}] [expr {$y + $high}]] }
            MX { set edges [list [expr {$y + $height - $high}] [expr {$y + $height - $low}]] }
            R90 { set edges [list [expr {$x + $height - $high}] [expr {$x + $height - $low}]] }
            R270 { set edges [list [expr {$x + $low}] [expr {$x + $high}]] }
            default { utl::error FLW 40 "[$inst getName]: no grid for orientation [$inst getOrient]" }
        }
        lappend bands [list [$mterm getName] {*}$edges]
    }
    return $bands
}

proc on_grid {value} {
    expr {round($value * 100) / 100.0}
}

set sram_strap 3.0
set block_strap 4.0
set block_pitch 75.6
set macros {}
set rotated_bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] in {R90 R270}} {
            lappend rotated_bands {*}[lsearch -all -inline -not -index 0 [supply_bands $inst] VSS!]
        }
    }
}

# the TopMetal1 straps run over the rotated SRAMs, so their offset is chosen to put a VDD strap
# inside every VDD! and VDDARRAY! band of those macros
set best_offset 18.9
set best_count -1
for {set step 0} {$step < 158} {incr step} {
    set offset [expr {$step * 0.48}]
    set count 0
    foreach band $rotated_bands {
        lassign $band net low high
        set first [expr {ceil(($low + $block_strap - $core_left - $offset) / $block_pitch)}]
        set center [expr {$core_left + $offset + $first * $block_pitch}]
        if {$center + $block_strap <= $high} {
            incr count
        }
    }
    if {$count > $best_count} {
        set best_count $count
        set best_offset $offset
    }
}
if {$best_count < [llength $rotated_bands]} {
    utl::warn FLW 42 "$best_count of [llength $rotated_bands] supply bands of the rotated SRAMs get a VDD strap"
}

# block grid, TopMetal2 stays free for the chip grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $block_strap -pitch $block_pitch -offset [on_grid $best_offset] \
    -spacing [expr {$block_pitch / 2 - $block_strap}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the Metal5 straps are a grid of their own because the grid builder wants every rail to reach the
# next strap layer above it, which parallel straps cannot do, and they sit between two rails
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 60.48 -offset 13.23 -spacing 28.24
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# one grid per SRAM
# an upright SRAM gets a VDD and a VSS strap on Metal5 inside each of its VDD! and VDDARRAY! bands,
# and a rotated one takes the block straps down through Metal5
foreach inst $macros {
    set name [$inst getName]
    set grid "sram_[regsub -all {[^A-Za-z0-9]} $name _]"
    define_pdn_grid -macro -name $grid -instances [list "^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$"] \
        -voltage_domains CORE -halo 0
    if {[$inst getOrient] in {R90 R270}} {
        add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
        continue
    }
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    foreach band [supply_bands $inst] {
        lassign $band net low high
        if {$net eq "VSS!"} {
            continue
        }
        set third [expr {($high - $low) / 3.0}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap -nets VDD -number_of_straps 1 \
            -pitch [on_grid [expr {$high - $low}]] -offset [on_grid [expr {$low + $third - $bottom}]]
        add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap -nets VSS -number_of_straps 1 \
            -pitch [on_grid [expr {$high - $low}]] -offset [on_grid [expr {$low + 2 * $third - $bottom}]]
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
