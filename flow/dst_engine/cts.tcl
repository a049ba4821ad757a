# dst_engine clock tree and timing repair

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/dst_engine/summary.tcl
set_thread_count 8

# Read both corners, which hold repair checks together
read_db $build_dir/3_scan.odb
read_libraries $macros {slow fast}
read_sdc $sdc_func
set_corner_rc {slow fast}
set_dont_use $::place_dont_use
file mkdir $build_dir/reports

# Build the tree
# The kit's fanout limit of 8 binds the clock too, so leaves are clustered
# by eight and the root is buffered along its length.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels \
    -macro_clustering_max_diameter $cts_macro_cluster_diameter \
    -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Clock the SRAMs ahead of the registers
# An SRAM's data pins hold for 0.98 ns at the slow corner and the staging
# flops drive them directly, so SRAMs balanced to the registers miss hold at
# every data pin. The tree builder's delay chains in front of the SRAMs are
# removed, and with them their wires across the banks. The read paths gain
# the time that the write paths lose.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macros [[$inst getMaster] getName]] >= 0} {
        lappend sram_clock_pins [$inst findITerm A_CLK]
    }
}
set sram_chains [dict create]
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match delaybuf_* $name] || [dict exists $sram_chains $name]} {
            continue
        }
        set sram_only 1
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            if {[lsearch -exact $sram_clock_pins $load] < 0 && ![dict exists $sram_chains [[$load getInst] getName]]} {
                set sram_only 0
                break
            }
        }
        if {$sram_only} {
            dict set sram_chains $name 1
            set grown 1
        }
    }
}
foreach pin $sram_clock_pins {
    set net [$pin getNet]
    while {[dict exists $sram_chains [[[$net getFirstOutput] getInst] getName]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    $pin disconnect
    $pin connect $net
}
foreach name [dict keys $sram_chains] {
    set inst [$block findInst $name]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "cts: [dict size $sram_chains] delay buffers removed ahead of [llength $sram_clock_pins] SRAMs"

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Read the constraints again, now counting port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_func

# Repair setup, then hold at both corners
# Delay cells are kept from placement repair and freed here for hold.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report at both corners
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
foreach line [summary_lines {slow fast} clk_core] {
    puts "cts: $line"
}
write_timing_report $build_dir/reports/4_cts_timing.rpt \
    "$top with its clock tree, slow and fast corners, functional constraints, placement parasitics" 20
write_cell_report $build_dir/reports/4_cts_cells.rpt

write_db $build_dir/4_cts.odb
