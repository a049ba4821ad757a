# Chip timing model of one corner

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/handoff/views.tcl
set_thread_count 4

# Read one corner a session
# With several corners loaded, the fast model takes the slow corner's delays.
set corner $::env(CORNER)
set database $build_dir/6_eco.odb
set ::clock_tree_built 1
read_db $database
read_level_liberty $corner
read_level_parasitics $corner

# Read the functional constraints without the driving cell, which
# write_timing_model would otherwise count into every arc
set handle [open $::sdc_func]
set kept {}
foreach line [split [read $handle] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
close $handle
set model_sdc $::env(WORK_DIR)/${top}_model_$corner.sdc
file mkdir $::env(WORK_DIR)
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
source /opt/signoff/sdc.tcl
read_sdc $model_sdc

# Write the corner's model
set model $::env(HANDOFF_DIR)/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model
puts "timing model: $model written from $database at $corner"
