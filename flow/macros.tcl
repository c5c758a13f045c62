set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_lx [expr {[$core xMin] / double($dbu)}]
set ::core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_lx $::core_lx
set core_ly $::core_ly
set gap 40.0
set facing_gap 80.0

proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${wrapper}*u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1 "$wrapper: [llength $found] macro instances match"
    }
    return [lindex $found 0]
}

# width and height as placed
proc macro_size {inst orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

# on the site and row grid, rounded away from the macro it is spaced from
proc place {wrapper x y orient {x_round floor} {y_round floor}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set inst [find_macro $wrapper]
    set x_sites [expr {($x - $::core_lx) / $site_width + ($x_round eq "ceil" ? -1e-6 : 1e-6)}]
    set y_rows [expr {($y - $::core_ly) / $row_height + ($y_round eq "ceil" ? -1e-6 : 1e-6)}]
    set x [expr {$::core_lx + [tcl::mathfunc::$x_round $x_sites] * $site_width}]
    set y [expr {$::core_ly + [tcl::mathfunc::$y_round $y_rows] * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lassign [macro_size $inst $orient] width height
    dict set ::placed $wrapper [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    utl::info FLW 2 [format "%-12s %-5s at (%.2f, %.2f)" $wrapper $orient $x $y]
}

set ::placed {}
lassign [macro_size [find_macro u_line_buf] R0] line_width line_height
lassign [macro_size [find_macro u_recon_p4] R0] row_width row_height_64
lassign [macro_size [find_macro u_coef_out] R270] column_width column_height
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set minimum_width [expr {$line_width + $gap + $row_width + $gap + $column_width}]
set pair_height [expr {2 * $row_height_64 + $gap}]
set pair_y [expr {$core_ly + ($core_height - $pair_height) / 2}]

# north edge, pins south
place u_line_buf $core_lx [expr {$core_uy - $line_height}] R0

# south edge, pins north
place u_src_buf $core_lx $core_ly MX
place u_recon_p8 [expr {$core_ux - $row_width}] $core_ly MX

# west edge above the source buffer, pins east
place u_nbr_info $core_lx [expr {$core_ly + $row_height_64 + $gap}] R90 floor ceil

# east edge each side of the link pins, pins west
place u_coef_cand [expr {$core_ux - $column_width}] [expr {$core_ly + $row_height_64 + $gap}] R270 floor ceil
place u_coef_out [expr {$core_ux - $column_width}] [expr {$core_uy - $column_height}] R270

# a core narrower than the north row and east column takes u_recon_p4 into the middle row
if {$core_width >= $minimum_width} {
    set recon_x [expr {$core_lx + $line_width + $gap}]
    place u_recon_p4 $recon_x [expr {$core_uy - $row_height_64}] R0 ceil floor
    set pair_x [lindex [dict get $::placed u_recon_p4] 0]
} else {
    utl::warn FLW 3 [format "core width %.1f um is below %.1f um, u_recon_p4 moves into the middle row" \
        $core_width $minimum_width]
    set pair_x [expr {$core_ux - $column_width - $facing_gap - $row_width}]
    place u_recon_p4 [expr {$pair_x - $gap - $row_width}] $pair_y R0
}

# snapshot pair back to back, u_ctx_p4 pins north
place u_ctx_p8 $pair_x $pair_y R0
place u_ctx_p4 $pair_x [expr {[lindex [dict get $::placed u_ctx_p8] 3] + $gap}] MX floor ceil

# the snapshot pair closes Metal2 and Metal4 over its whole length, so vertical routes that would cross it
# detour round its ends, and at the east end, next to the lanes, they overflowed global routing (run 09);
# a soft blockage beyond the halo there keeps cell pins out of the tracks that carry the detour
set ::pair_detour 160.0
lassign [dict get $::placed u_ctx_p8] pair_lx pair_ly pair_ux pair_uy
lassign [dict get $::placed u_ctx_p4] top_lx top_ly top_ux top_uy
set detour [odb::dbBlockage_create $block [expr {round($pair_ux * $dbu)}] \
    [expr {round(($pair_ly - $::env(MACRO_KEEPOUT)) * $dbu)}] [expr {round(($pair_ux + $::pair_detour) * $dbu)}] \
    [expr {round(($top_uy + $::env(MACRO_KEEPOUT)) * $dbu)}]]
$detour setSoft
utl::info FLW 5 [format "detour blockage east of the snapshot pair, %.0f um wide" $::pair_detour]

# soft blockages over every channel of 80 um or less
set placed $::placed
set names [dict keys $placed]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        lassign [dict get $placed [lindex $names $i]] alx aly aux auy
        lassign [dict get $placed [lindex $names $j]] blx bly bux buy
        set overlap_x [expr {min($aux, $bux) - max($alx, $blx)}]
        set overlap_y [expr {min($auy, $buy) - max($aly, $bly)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            utl::error FLW 4 "[lindex $names $i] overlaps [lindex $names $j]"
        }
        if {$overlap_x > 0 && $overlap_y < 0 && -$overlap_y <= $facing_gap} {
            set box [list [expr {max($alx, $blx)}] [expr {min($auy, $buy)}] [expr {min($aux, $bux)}] [expr {max($aly, $bly)}]]
        } elseif {$overlap_y > 0 && $overlap_x < 0 && -$overlap_x <= $facing_gap} {
            set box [list [expr {min($aux, $bux)}] [expr {max($aly, $bly)}] [expr {max($alx, $blx)}] [expr {min($auy, $buy)}]]
        } else {
            continue
        }
        lassign $box lx ly ux uy
        set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
            [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
        $blockage setSoft
    }
}
