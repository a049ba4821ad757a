# Ludlow clock trees and functional timing repair

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/ludlow/flow_sdc.tcl
source flow/dst_engine/summary.tcl
set_thread_count $::threads

# Read both corners, which hold repair checks together
read_db $::build_dir/3_scan.odb
read_chip_liberty {slow fast}
read_flow_sdc
set_corner_rc {slow fast}
set_dont_use $::place_dont_use
set_dont_use [get_lib_cells */sg13g2_IOPad*]
file mkdir $::build_dir/reports

# Take the partition's clock pin off the core tree
# The tree builder stops in its macro latency balancing on this design, so
# the partition, whose own tree takes about 2 ns, is fed from the core
# tree's root instead of one of its leaves.
set block [ord::get_db_block]
set partition [$block findInst $::partition_instance]
set partition_clock [$partition findITerm clk]
set root_net [$partition_clock getNet]
$partition_clock disconnect

# Drive the core tree from a strong buffer beside the select
# The select's last mux is a small cell, and the tree builder's first buffer
# lands at the centre of the sinks, a millimetre away.
set root_driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_driver [$iterm getInst]
    }
}
if {$root_driver eq ""} {
    error "cts: no driver on the core clock's root net [$root_net getName]"
}
set driver_box [$root_driver getBBox]
set root_master [[ord::get_db] findMaster $::cts_root_buffer]
set tree_buffer [odb::dbInst_create $block $root_master core_clock_buffer]
set tree_net [odb::dbNet_create $block core_clock]
$tree_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root_driver} {
        $iterm disconnect
        $iterm connect $tree_net
    }
}
[$tree_buffer findITerm A] connect $root_net
[$tree_buffer findITerm X] connect $tree_net
$tree_buffer setLocation [$driver_box xMax] [$driver_box yMin]
$tree_buffer setPlacementStatus PLACED

# Give the REFCLK registers a tree of their own
# In shift the core and SCLK flops take REFCLK through their test muxes and
# trees, so the REFCLK flops hang on a branch that the shift stage can delay
# to match them, apart from the muxes and the PLL.
set refclk_net [[[$block findInst $::refclk_pad] findITerm p2c] getNet]
set ref_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::cts_root_buffer] ref_register_clock_buffer]
set ref_net [odb::dbNet_create $block ref_register_clock]
$ref_net setSigType CLOCK
set moved 0
foreach iterm [$refclk_net getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $ref_net
        incr moved
    }
}
[$ref_buffer findITerm A] connect $refclk_net
[$ref_buffer findITerm X] connect $ref_net
set pad_box [[$block findInst $::refclk_pad] getBBox]
set core_box [$block getCoreArea]
$ref_buffer setLocation [expr {max([$pad_box xMin], [$core_box xMin])}] [$core_box yMin]
$ref_buffer setPlacementStatus PLACED
puts "cts: $moved REFCLK registers on their own branch"

# Build the trees of the core clock, REFCLK and SCLK
# The kit's fanout limit of 8 binds the clock too, so leaves are clustered
# by eight and the roots are buffered along their length.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::cts_root_buffer -buf_list $::cts_buffers \
    -sink_clustering_enable -sink_clustering_size $::cts_cluster_size \
    -sink_clustering_max_diameter $::cts_cluster_diameter \
    -distance_between_buffers $::cts_buffer_distance -balance_levels \
    -no_insertion_delay -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# Feed the partition from the root through its own buffer beside the select
set partition_buffer [odb::dbInst_create $block $root_master partition_clock_buffer]
set partition_net [odb::dbNet_create $block partition_clock]
$partition_net setSigType CLOCK
[$partition_buffer findITerm A] connect $root_net
[$partition_buffer findITerm X] connect $partition_net
$partition_clock connect $partition_net
$partition_buffer setLocation [$driver_box xMin] [$driver_box yMax]
$partition_buffer setPlacementStatus PLACED
puts "cts: partition clock fed from [$root_net getName], driven by [$root_driver getName]"
set_propagated_clock [all_clocks]

# List the registers of each clock for the shift stage
set handle [open $::build_dir/clock_registers.txt w]
foreach clock {clk_core clk_ref clk_spi} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        puts $handle "$clock [get_full_name $pin]"
    }
}
close $handle

# Legalize the trees' buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Read the constraints again, now counting port budgets from the built trees
set ::clock_tree_built 1
read_flow_sdc

# Show where the partition's clock arrives against the chip's registers
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
set partition_vertex [lindex [[get_pins $::partition_instance/clk] vertices] 0]
set partition_arrival [dict get [::clock_arrival::at_vertex $partition_vertex rise] clk_core]
foreach corner {slow fast} {
    lassign [clock_arrivals clk_core $corner] least mean most count
    puts [format "cts: %s core registers at %.3f / %.3f / %.3f ns (least, mean, most of %d), partition clock pin at %.3f ns" \
        $corner $least $mean $most $count [expr {[dict get $partition_arrival $corner] * 1e9}]]
}

# Hang the port registers' clock gates nearer the root of the core tree
# Behind the serializer's gate and its own small tree the DSD registers
# arrived 0.7 ns after the core registers' mean at the slow corner, beyond
# what the port budgets allow. Each gate's clock pin moves up the tree one
# buffer at a time while its registers stay later than the tolerance.
foreach gate_name $::port_clock_gates {
    set gate_clock [[$block findInst $gate_name] findITerm CLK]
    for {set step 0} {$step < 8} {incr step} {
        set core_mean [lindex [clock_arrivals clk_core slow] 1]
        set late {}
        dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
            if {[string match $::port_clock_registers [get_full_name $pin]]} {
                lappend late [expr {[dict get $corners slow] * 1e9 - $core_mean}]
            }
        }
        if {![llength $late]} {
            error "cts: no register matches $::port_clock_registers"
        }
        set late [tcl::mathfunc::max {*}$late]
        puts [format "cts: %s registers up to %.3f ns after the core mean" $gate_name $late]
        if {$late < $::port_clock_tolerance} {
            break
        }
        set net [$gate_clock getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $::cts_buffers} {
            puts "cts: $gate_name is at the top of its tree"
            break
        }
        set parent [[$driver findITerm A] getNet]
        if {[llength [$parent getITerms]] > $::cts_cluster_size} {
            puts "cts: [$parent getName] has no room for $gate_name"
            break
        }
        $gate_clock disconnect
        $gate_clock connect $parent
        puts "cts: $gate_name moved from [$net getName] to [$parent getName]"
        estimate_parasitics -placement
    }
}

# Repair setup, then hold at both corners
# Delay cells are kept from placement repair and freed here for hold.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::setup_margin -sequence "unbuffer,sizeup,swap,buffer"
unset_dont_use $::hold_delay_cells
repair_timing -hold -hold_margin $::hold_margin
set_dont_use $::hold_delay_cells

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report at both corners
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
foreach line [summary_lines {slow fast} clk_core] {
    puts "cts: $line"
}
write_timing_report $::build_dir/reports/4_1_cts_timing.rpt \
    "ludlow with its clock trees, slow and fast corners, functional constraints, placement parasitics" 20
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $::build_dir/reports/4_1_cts_hold.rpt
write_cell_report $::build_dir/reports/4_1_cts_cells.rpt

write_db $::build_dir/4_1_cts.odb
