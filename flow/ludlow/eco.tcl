# Ludlow timing repair on the routed layout

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/dst_engine/summary.tcl
source flow/ludlow/flow_sdc.tcl
set_thread_count $::route_threads

# Take the pass's mode, its input stage, the stage whose extracted wires it
# reads, and its output stage
# The functional pass repairs setup, slew, load and hold, and the shift pass
# hold alone.
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set wires $::env(ECO_WIRES)
set output $::env(ECO_OUTPUT)
set clock [expr {$mode eq "func" ? "clk_core" : "clk_scan"}]
set build_dir $::build_dir

set ::clock_tree_built 1
read_db $build_dir/$input.odb
read_chip_liberty {slow fast}
set_corner_rc {slow fast}
set_dont_use $::place_dont_use
set_dont_use [get_lib_cells */sg13g2_IOPad*]
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Read the routed wires' parasitics at each corner, then the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which is found on the wires read so far, as sign-off finds it.
source /opt/signoff/sdc.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${wires}_$corner.spef
}
if {$mode eq "func"} {
    read_flow_sdc
} else {
    read_sdc $::sdc_shift
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${wires}_$corner.spef
}
foreach line [summary_lines {slow fast} $clock] {
    puts "eco: before $line"
}

# Record each net's pins, to find the nets that the repair changes
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    return $pins
}

# Remove the fill
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "eco: $removed fill cells removed"
set before [net_pins]

# Hold the placed cells where they are, so that only new cells move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [list $inst [[$inst getMaster] getName]]
    }
}

# Repair slew and hold on the extracted wires
# New nets get estimated parasitics, which the repair reads with the rest.
global_route -start_incremental
if {$mode eq "func"} {
    repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
    repair_timing -setup -setup_margin $::setup_margin -sequence "unbuffer,sizeup,swap,buffer"
}
unset_dont_use $::hold_delay_cells
repair_timing -hold -hold_margin $::eco_hold_margin
set_dont_use $::hold_delay_cells

# Let the resized cells move too, and route their nets again
set moved_nets {}
foreach entry $held {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend moved_nets [$net getName]
            }
        }
    }
}
detailed_placement
foreach entry $held {
    [lindex $entry 0] setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins || $name in $moved_nets} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets in detail, then fill again
detailed_route -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter $::route_iterations -verbose 1
set violations 0
if {[file exists $build_dir/reports/${output}_drc.rpt]} {
    set handle [open $build_dir/reports/${output}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# Protect what the new wires lengthened, then route those nets again
proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set log [utl::teeStringEnd]
    set count 0
    regexp {Found (\d+) net violations} $log -> count
    return $count
}
set antenna_rounds 0
while {[antenna_nets $build_dir/reports/${output}_antenna.rpt] > 0 && $antenna_rounds < $::antenna_route_rounds} {
    repair_antennas $::antenna_diode -iterations 5 -ratio_margin 30
    detailed_placement
    global_connect
    detailed_route -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter $::route_iterations -verbose 1
    incr antenna_rounds
}
set antenna_count [antenna_nets $build_dir/reports/${output}_antenna.rpt]
set violations 0
if {[file exists $build_dir/reports/${output}_drc.rpt]} {
    set handle [open $build_dir/reports/${output}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
filler_placement $::fill_cells
check_placement -verbose
global_connect
check_supply_pins
write_db $build_dir/$output.db.tmp
write_def $build_dir/$output.def
write_verilog -remove_cells $::fill_cells $build_dir/$output.v

# Extract again and report
set rcx_rules $::platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$output.spef
set handle [open $build_dir/$output.spef]
set spef [read $handle]
close $handle
foreach corner {slow fast} {
    set scale [lindex $::corner_views($corner) 2]
    set handle [open $build_dir/${output}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner $build_dir/${output}_$corner.spef
}
set lines [summary_lines {slow fast} $clock]
foreach line $lines {
    puts "eco: after $line"
}

# Write the record
set record [open runs/ludlow/$output.txt w]
puts $record "Ludlow ECO on the routed layout, $mode mode, $input to $output"
puts $record "Generated by flow/ludlow/eco.tcl (make chip-eco). Do not edit."
puts $record ""
if {$mode eq "func"} {
    puts $record "Slew and load repair with margins of $::eco_slew_margin% and $::eco_cap_margin%, setup repair with a"
    puts $record "margin of $::setup_margin ns and hold repair with a margin of $::eco_hold_margin ns at both corners,"
    puts $record "on the extracted wires, placed cells held. DSD is left to sign-off."
} else {
    puts $record "Hold repair with a margin of $::eco_hold_margin ns at both corners, on the extracted wires,"
    puts $record "placed cells held."
}
puts $record ""
puts $record [format "%-34s %9d" "nets routed again" $rerouted]
puts $record [format "%-34s %9d" "router violations" $violations]
puts $record [format "%-34s %9d" "antenna rounds" $antenna_rounds]
puts $record [format "%-34s %9d" "nets breaking antenna rules" $antenna_count]
puts $record ""
puts $record "Extracted parasitics after the ECO, capacitance scaled for each corner, in ns"
foreach line $lines {
    puts $record $line
}
close $record

if {$violations > 0 || $antenna_count > 0} {
    error "eco: $violations router violations and $antenna_count antenna nets left, see $build_dir/reports"
}
file rename -force $build_dir/$output.db.tmp $build_dir/$output.odb
