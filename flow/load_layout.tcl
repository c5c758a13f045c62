set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view

# one corner a session, as at sign-off
read_liberty $platform/lib/$cell_view.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$sram_view.lib
}
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
# the platform's estimate sets every cut to a tenth of the technology LEF's resistance; a routed layout is
# extracted with the LEF's cuts, as the sign-off does (Via3's, which the LEF comments out, as its neighbours')
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# a detail-routed layout is extracted, with the platform's rules; else the wires are estimated
set parasitics placement
if {[grt::have_routes]} {
    set parasitics global_routing
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set parasitics extracted
        break
    }
}
# LAYOUT_SPEF names parasitics extracted elsewhere, such as the sign-off's, for the corner loaded
proc load_parasitics {kind} {
    if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
        read_spef $::env(LAYOUT_SPEF)
    } elseif {$kind eq "extracted"} {
        # extraction reaches the timer only through a SPEF file, so it is written once and read back
        if {![info exists ::extracted]} {
            extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
            write_spef $::env(EXTRACTED_SPEF)
            set ::extracted 1
        }
        read_spef $::env(EXTRACTED_SPEF)
    } else {
        estimate_parasitics -$kind
    }
}

set ::SIGNOFF_MODE func
read_sdc $::env(PROJECT_SDC)
load_parasitics $parasitics

# a clock whose port still drives its registers directly has no tree and stays ideal
set block [ord::get_db_block]
set tree_built 1
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_name $source]]
        if {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]] > 64} {
            set tree_built 0
        }
    }
}

# the port budgets follow the tree, so the constraints are read again once the wires are estimated
if {$tree_built} {
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
    load_parasitics $parasitics
}
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    set parasitics "$::env(LAYOUT_SPEF)"
}
puts "timed at the $corner corner on $parasitics parasitics, [expr {$tree_built ? "propagated" : "ideal"}] clocks"

set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}
