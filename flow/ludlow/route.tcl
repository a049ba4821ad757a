# Ludlow routing

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/common/routed.tcl
source flow/ludlow/flow_sdc.tcl
source flow/dst_engine/summary.tcl
source /opt/signoff/sdc.tcl
set_thread_count $::route_threads

set ::clock_tree_built 1
read_db $::build_dir/4_cts.odb
read_chip_liberty {slow fast}
read_flow_sdc
set_corner_rc {slow fast}
set_dont_use $::place_dont_use
set_dont_use [get_lib_cells */sg13g2_IOPad*]
file mkdir $::build_dir/reports

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::antenna_diode]

# Put a diode beside a pin, for legalization to settle
proc add_diode {net iterm {prefix partition_diode}} {
    set name "$prefix$::diode_count"
    incr ::diode_count
    set diode [odb::dbInst_create $::block $::diode_master $name]
    set pin_box [$iterm getBBox]
    $diode setLocation [$pin_box xMin] [$pin_box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

# Guard the partition's edge against antenna charge
# The partition's abstract has no antenna values, so the router cannot see
# the gates behind its inputs or judge the nets that it drives. Each input
# gets a diode beside its pin, and each gate that the partition drives a
# diode beside that gate.
set ::diode_count 0
set partition [$block findInst $::partition_instance]
foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[$iterm isInputSignal]} {
        add_diode $net $iterm
    } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $partition} {
                add_diode $net $load
            }
        }
    }
}
set partition_diodes $::diode_count

# Guard the gates that the PLL's outputs drive
# The PLL's abstract has no antenna values either, and LOCK runs from its pin
# across the pocket to two synchronizers. Each gate on a PLL output other than
# the clock gets a diode beside it.
set pll [$block findInst $::pll_instance]
foreach iterm [$pll getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $pll} {
            add_diode $net $load pll_diode
        }
    }
}
detailed_placement
global_connect
puts "route: $partition_diodes diodes at the partition's edge, [expr {$::diode_count - $partition_diodes}] on the PLL's outputs"

# Route signals and clocks on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, stopping on any overflow
utl::teeStringBegin
global_route -verbose -congestion_report_file $::build_dir/reports/5_1_global_route_congestion.rpt
set route_log [utl::teeStringEnd]
regexp {Total wirelength: (\d+) um} $route_log -> global_wirelength
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow

# Repair what the routed wires cost, then route the changes again
# The constraints are read again on the routed wires, so that the port
# budgets count from the register that sign-off takes for the mean arrival.
estimate_parasitics -global_routing
read_flow_sdc
estimate_parasitics -global_routing
foreach line [summary_lines {slow fast} clk_core] {
    puts "route: before repair $line"
}
repair_design
repair_timing -setup -setup_margin $::setup_margin -sequence "unbuffer,sizeup,swap,buffer"
unset_dont_use $::hold_delay_cells
repair_timing -hold -hold_margin $::route_hold_margin
set_dont_use $::hold_delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::build_dir/reports/5_1_global_route_repair.rpt

# Protect gates from antenna charge
# Diodes go on nets within 30% of a limit, because rerouting around the
# diodes can lengthen them.
repair_antennas $::antenna_diode -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Hold detailed routing until global-route timing is close
estimate_parasitics -global_routing
set global_lines [summary_lines {slow fast} clk_core]
foreach line $global_lines {
    puts "route: global route $line"
}
write_timing_report $::build_dir/reports/5_1_global_route_timing.rpt \
    "ludlow after global route and repair, slow and fast corners, functional constraints, global-route parasitics" 10
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $::build_dir/reports/5_1_global_route_hold.rpt
write_db $::build_dir/5_1_global_route.odb
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_setup < -$::route_slack_limit || $worst_hold < -$::route_slack_limit} {
    error "route: global-route slack is beyond $::route_slack_limit ns, so detailed routing would not close"
}

# Route in detail, then protect what the wires lengthened and route again
set wirelength [route_in_detail $::build_dir/reports/5_route_drc.rpt]
lassign [antenna_rounds $::build_dir/reports/5_route $wirelength] antenna_rounds antenna_count wirelength
check_placement -verbose
check_supply_pins

# Write the database and DEF before extraction, which drops the router's patches
write_db $::build_dir/5_route.db.tmp
write_def $::build_dir/5_route.def
set violations [router_violations $::build_dir/reports/5_route_drc.rpt]

# Extract and report at both corners
extract_corners $::build_dir/5_route {slow fast}
write_timing_report $::build_dir/reports/5_route_timing.rpt \
    "ludlow routed, slow and fast corners, functional constraints, extracted parasitics" 20
report_worst_slack -max
report_worst_slack -min

# Write the record
set record [open runs/ludlow/route.txt w]
puts $record "Ludlow routing"
puts $record "Generated by flow/ludlow/route.tcl (make chip-route). Do not edit."
puts $record ""
puts $record "Signals and clocks on Metal2 to Metal5, tracks on the cells' pin grid."
puts $record "Share of tracks kept back for detailed routing: [join [lmap {layer value} $::route_adjustments {format "%s %.2f" $layer $value}] {, }]."
puts $record "Antenna diodes ($::antenna_diode) go on nets within 30% of a limit, at the partition's edge and beside the gates on the PLL's outputs."
puts $record ""
puts $record [format "%-34s %9d" "diodes at the partition's edge" $partition_diodes]
puts $record [format "%-34s %9d" "diodes on the PLL's outputs" [expr {$::diode_count - $partition_diodes}]]
puts $record [format "%-34s %9d" "global route overflow" $overflow]
puts $record [format "%-34s %9d um" "global route wirelength" $global_wirelength]
puts $record [format "%-34s %9d um" "routed wirelength" $wirelength]
puts $record [format "%-34s %9d" "router violations" $violations]
puts $record [format "%-34s %9d" "antenna rounds after routing" $antenna_rounds]
puts $record [format "%-34s %9d" "nets breaking antenna rules" $antenna_count]
puts $record ""
puts $record "Global-route parasitics, in ns"
foreach line $global_lines {
    puts $record $line
}
puts $record ""
puts $record "Extracted parasitics, capacitance scaled for each corner, in ns"
foreach line [summary_lines {slow fast} clk_core] {
    puts $record $line
}
close $record

if {$violations > 0 || $antenna_count > 0} {
    error "route: $violations router violations and $antenna_count antenna nets left, see $::build_dir/reports"
}

# Keep the database only for a clean route
file rename -force $::build_dir/5_route.db.tmp $::build_dir/5_route.odb
