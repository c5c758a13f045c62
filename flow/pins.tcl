set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {wrapper} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${wrapper}*u_macro" [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
    utl::error FLW 10 "no macro for $wrapper"
}

# ports by interface
set source_pins {}
set link_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[string match src_* $name]} {
        lappend source_pins $name
    } elseif {[string match enc_* $name]} {
        lappend link_pins $name
    } else {
        lappend south_pins $name
    }
}

# source stream on the west edge, between u_nbr_info and u_line_buf
set lower [lindex [macro_box u_nbr_info] 3]
set upper [lindex [macro_box u_line_buf] 1]
set_io_pin_constraint -pin_names $source_pins -region [format "left:%.2f-%.2f" $lower $upper]

# coder link on the east edge, between the coefficient buffers
set lower [lindex [macro_box u_coef_cand] 3]
set upper [lindex [macro_box u_coef_out] 1]
set_io_pin_constraint -pin_names $link_pins -region [format "right:%.2f-%.2f" $lower $upper]

# ahb-lite, clocks, resets and test between the south macros
set lower [lindex [macro_box u_src_buf] 2]
set upper [lindex [macro_box u_recon_p8] 0]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" $lower $upper]

utl::info FLW 11 "pins: [llength $source_pins] west, [llength $link_pins] east, [llength $south_pins] south"
