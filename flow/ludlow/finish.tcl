# Ludlow fill and final database

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
set_thread_count $::threads

set ::clock_tree_built 1
read_db $::build_dir/5_route.odb
read_chip_liberty {slow fast}
read_sdc $::sdc_func
set_corner_rc {slow fast}

# Fill the rows and connect the fill's supplies
filler_placement $::fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Write the final database, its DEF and the netlist without fill
write_db $::build_dir/6_final.odb
write_def $::build_dir/6_final.def
write_verilog -remove_cells $::fill_cells $::build_dir/6_final.v

# Check the constraints on the final netlist
# DSDCLK carries the forwarded clock that DSD is timed against, so it has no
# output delay of its own. Every other unconstrained endpoint, unclocked
# register, loop or clock fault fails the stage.
read_sdc_strictly $::sdc_func
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [utl::redirectStringEnd]
set faults {}
foreach line [split $log "\n"] {
    set item [string trim $line]
    if {$item eq "" || $item eq "DSDCLK" || [regexp {^(Warning: )?There (is|are) \d+ unconstrained endpoints?\.$} $item]} {
        continue
    }
    lappend faults $item
}
if {[llength $faults]} {
    error "check_setup found [llength $faults] faults, first:\n[join [lrange $faults 0 19] \n]"
}
puts "check: every endpoint but the forwarded DSDCLK is constrained"
puts "finish: [llength [[ord::get_db_block] getInsts]] instances with fill"
