# the SRAM clock pins leave the tree builder's sinks here and go on an early branch after the tree
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins held out of the tree: [llength $::sram_clock_pins]"
