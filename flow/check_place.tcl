set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints match and time every endpoint
set mode $::env(SIGNOFF_MODE)
with_output_to_variable sdc_text {
    if {[catch {read_sdc $::env(PROJECT_SDC)} message]} {
        puts "error: $message"
    }
}
foreach line [split $sdc_text \n] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend failures "$mode constraints: $line"
    }
}
with_output_to_variable setup_text {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_text] ne ""} {
    lappend failures "$mode check_setup: [string trim $setup_text]"
}

# macros fixed, on the grid, inside the core and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX R90 R270}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# cells legal
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# every supply pin on its net, and each net one grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins without a net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        lappend failures "grid $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "placement checks passed: [llength $macros] macros, constraints of mode $mode"
