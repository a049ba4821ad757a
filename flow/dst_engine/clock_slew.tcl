# dst_engine clock pin buffering on routed wire lengths

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
set_thread_count $route_threads

set ::clock_tree_built 1
read_db $build_dir/4_cts.odb
read_libraries $macros {slow fast}
read_sdc $sdc_func
set_corner_rc {slow fast}

# Route globally as the routing stage does
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage $route_critical_nets
estimate_parasitics -global_routing

# Find the clock pins that the routed wires leave slow
# The tree is built on straight wires, and some of its nets detour round the
# banks once routed.
set slow_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $clock_slew_limit} {
        puts [format "clock slew: %s at %.3f ns" [get_full_name $pin] $slew]
        dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
    }
}

# Buffer each net's slow pins from their centre
# The buffers are made in the database, because insert_buffer stops on
# these nets, and this session ends before the parasitics are read again.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $clock_slew_buffer]
set count 0
dict for {net_name iterms} $slow_pins {
    set buffer [odb::dbInst_create $block $master "clock_slew_buffer$count"]
    set buffered [odb::dbNet_create $block "clock_slew_net$count"]
    $buffered setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr count
}
puts "clock slew: $count buffers for [dict size $slow_pins] nets"

# Legalize and connect the buffers' supplies
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/4_clock_slew.odb
