set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band 20.0

# the clock port behind buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# serpentine order in horizontal bands
proc snake {flops band} {
    set order {}
    foreach flop [lsort -real -index 2 $flops] {
        set row [expr {int([lindex $flop 2] / $band)}]
        dict lappend order $row $flop
    }
    set result {}
    set forward 1
    foreach row [lsort -integer [dict keys $order]] {
        set sorted [lsort -real -index 1 [dict get $order $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        set forward [expr {!$forward}]
        lappend result {*}$sorted
    }
    return $result
}

# a chain must not end on the first stage of a synchroniser
proc first_stage {inst} {
    regexp {(^|[./])meta(\$|$)} [$inst getName]
}

set dbu [$block getDbUnitsPerMicron]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set flop [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    switch [clock_port [$inst findITerm CLK]] {
        core_clk { lappend core_flops $flop }
        hclk { lappend fabric_flops $flop }
        default { utl::error FLW 30 "[$inst getName] has no clock from core_clk or hclk" }
    }
}

# core flops in vertical strips of equal count, hclk flops in the last chain
set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set core_chains [expr {$chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [snake [lrange $core_flops $first $last] $band]
}
lappend chains [snake $fabric_flops $band]

set buffer_master [$db findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lmap flop [lindex $chains $chain] {lindex $flop 0}]
    if {[first_stage [lindex $flops end]]} {
        set keep [lsearch -not -all [lmap inst $flops {first_stage $inst}] 1]
        set move [lindex $keep end]
        set flops [list {*}[lreplace $flops $move $move] [lindex $flops $move]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # the scan output was tied low in the netlist
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    utl::info FLW 31 "chain $chain: [llength $flops] flops"
}

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
