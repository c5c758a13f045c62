source [file join [file dirname [info script]] load_layout.tcl]

set limit $::env(ECO_SLACK)
set folder $::env(ECO_DIR)

# endpoints under the limit, one line each with its worst slack
set endpoints [open $folder/endpoints.tsv.new w]
set touched {}
foreach end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    set pin [[$end path] pin]
    puts $endpoints "[get_full_name $pin]\t[format %.3f [get_property $end slack]]"
    dict set touched [get_full_name [get_property $pin instance]] 1
}
close $endpoints

# cells with an output on such a path, and the standard cells they are counted against
set cells [open $folder/cells.tsv.new w]
set standard 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$master in $block_masters || ![llength $outputs]} {
        continue
    }
    incr standard
    set worst ""
    foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    set name [get_full_name $cell]
    if {($worst ne "" && $worst < $limit) || [dict exists $touched $name]} {
        puts $cells "$name\t$master\t[expr {$worst eq "" ? "-" : [format %.3f $worst]}]"
    }
}
close $cells

set summary [open $folder/summary.tsv.new w]
puts $summary "slack_limit\t$limit"
puts $summary "standard_cells\t$standard"
puts $summary "setup_wns\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "parasitics\t$parasitics"
close $summary
foreach name {endpoints cells summary} {
    file rename -force $folder/$name.tsv.new $folder/$name.tsv
}
