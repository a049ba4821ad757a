# Report of the shift-mode paths from SDATA into the partition's first scan
# flops, in one flat session (MODE=shift, CORNER=slow or fast), after
# tests/flat/run.sh has written the stitched SPEFs. It reports and judges
# nothing: sign-off and the flat sessions judge these paths.
#
#   MODE=shift CORNER=slow openroad -no_init -exit tests/flat/scan_links.tcl

set ::flat_load_only 1
source flow/check/flat_timing.tcl

# The partition's cells on the four scan_in nets, as the flat SDC takes them
set port_nets [partition_port_nets $chip_netlist]
set into {}
foreach bit {0 1 2 3} {
    set net [dict get $port_nets "scan_in\[$bit\]"]
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[string match "$partition_path/*" [get_full_name $pin]]} {
            lappend into $pin
        }
    }
}
if {![llength $into]} {
    puts "scan_links: no partition pin on the scan_in nets"
    exit 1
}
foreach delay {max min} {
    puts "scan_links: $mode $corner $delay"
    report_checks -from [get_ports SDATA*] -through $into -path_delay $delay \
        -group_path_count 4 -endpoint_path_count 1 -format end
}
