# Partition hold delay cell whose bypass breaks hold by the most

set results_name probe_results.txt
set ::flat_load_only 1
source flow/check/flat_timing.tcl
sta::worst_slack_cmd min

# Rank the delay cells on met paths by slack less the cell's own delay
# Only cells between two nets of the partition qualify, so the bypass needs
# no chip net.
set ranked {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate4sd*"] {
    set name [get_full_name $cell]
    if {![string match $partition_path/* $name]} {
        continue
    }
    set input [get_pins -of_objects $cell -filter "name == A"]
    set output [get_pins -of_objects $cell -filter "name == X"]
    set nets [list [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $output]]]
    if {![string match $partition_path/* [lindex $nets 0]] || ![string match $partition_path/* [lindex $nets 1]]} {
        continue
    }
    set slack [get_property $output slack_min]
    if {$slack eq "INF" || $slack < 0.0} {
        continue
    }
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    lappend ranked [list [expr {$slack - $delay}] $slack $delay $name]
}
set ranked [lsort -real -index 0 $ranked]
if {![llength $ranked]} {
    stop "no partition delay cell on a met hold path"
}
foreach entry [lrange $ranked 0 2] {
    lassign $entry margin slack delay name
    puts [format "probe: %s hold slack %.3f ns, cell delay %.3f ns" $name $slack $delay]
}
set chosen [lindex $ranked 0 3]
record cell [string range $chosen [string length $partition_path/] end]
finish
