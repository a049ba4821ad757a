# ECO 1 settings: the release 1.1 chip's settings, with the patched RTL copy

source flow/ludlow/config.tcl

set ::eco_build_dir build/eco1
set ::eco_source_dir $::eco_build_dir/src

# Synthesis of the patched copy, in the ECO's own folder
set rtl_files {}
foreach name $black_boxes {
    lappend rtl_files --blackboxed-module $name
}
set rtl_files [concat $rtl_files [lsort [glob -nocomplain $::eco_source_dir/rtl/*.sv]] $pad_model]
set ::build_dir $::eco_build_dir
set build_dir $::eco_build_dir
set ::netlist $::build_dir/synth.v

# Start database: the release 1.1 chip after its timing ECO
set ::eco_start build/ludlow/6_eco.odb
set ::eco_start_spef build/ludlow/6_eco

# Nets of the patched netlist that the start's logic reads, kept by the RTL
set ::eco1_taps {
    {u_decode\.u_serializer\.mapped_sample\[\d\]}
    {u_regs\.map_read_data\[\d\]}
}

# Hold repair in front of the patch's endpoints, with a fast-corner delay
# that one cell is counted to give
set ::eco1_delay_cell sg13g2_dlygate4sd3_1
set ::eco1_delay_ns 0.25

# Held routing: the detailed router's iterations in each round, and the
# rounds that release start nets left in its violations
set ::eco1_held_iterations 16
set ::eco1_release_rounds 3
