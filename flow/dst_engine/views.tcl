# dst_engine abstract and timing views for the chip

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
set_thread_count 4

# Read one corner a session, so that each view gets its own clock-to-output
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $build_dir/6_eco.odb
read_libraries $macros $corner

# Extract the routed wires
# The kit's rules are nominal. The corner's capacitance scale goes into the
# SPEF's capacitance unit, as sign-off applies it.
set rcx_rules $::platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set spef $build_dir/views_$corner.spef
write_spef $spef.nominal
set scale [lindex $::corner_views($corner) 2]
set handle [open $spef.nominal]
set text [read $handle]
close $handle
set handle [open $spef w]
puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $handle

# Read the constraints without the driving cell, which write_timing_model
# would otherwise count into every arc
set handle [open $sdc_func]
set kept {}
foreach line [split [read $handle] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
close $handle
set view_sdc $build_dir/views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $view_sdc
read_spef $spef

# Write the corner's timing model, and the abstract once
write_timing_model -library_name dst_engine_$corner -cell_name $top $build_dir/dst_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/dst_engine.lef
}
puts "views: $corner written from $build_dir/6_eco.odb"
