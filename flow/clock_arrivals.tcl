# core_rst_n is timed only by a bound without clock latency, and scan_en only in the layout's own mode to keep
# hold repair on the scan inputs, so neither has port registers
set ::unlatched_ports {core_rst_n scan_en scan_mode}

# clock latency of a pin in one scene, midway between early and late
proc scene_latency {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no $clock arrival at [get_full_name $pin] in scene $scene"
    }
    expr {($early + $late) / 2.0}
}

proc register_clock_pin {pin} {
    lindex [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock==1"] 0
}

# clock pins of the registers that start or end a path of a port timed against the clock
proc port_registers {clock} {
    set clock_ports {}
    foreach each [all_clocks] {
        foreach source [get_property $each sources] {
            lappend clock_ports [get_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $::unlatched_ports && [get_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    set found {}
    foreach end [find_timing_paths -from $inputs -to $clock -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [register_clock_pin [[$end path] pin]]
        if {$pin ne ""} {
            dict set found [get_full_name $pin] $pin
        }
    }
    foreach end [find_timing_paths -from $clock -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [lindex [[$end path] pins] 0]
        if {[get_property $pin is_register_clock]} {
            dict set found [get_full_name $pin] $pin
        }
    }
    dict values $found
}
