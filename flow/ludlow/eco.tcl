# Ludlow timing repair on the routed layout

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/routed.tcl
source flow/common/sizing.tcl
source flow/dst_engine/summary.tcl
source flow/ludlow/flow_sdc.tcl
set_thread_count $::route_threads

# Take the pass's mode and repair, its input stage, the stage whose
# extracted wires it reads, and its output stage
# A full repair buffers and sizes for setup, slew, load and hold, a sizing
# repair sizes up drivers for slew and load and buffers only for hold, and a
# hold repair sizes up drivers for slew and load and then repairs hold.
set mode $::env(ECO_MODE)
set kind $::env(ECO_REPAIR)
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
lassign [eco_misses $::board_pad_pins] slews_before loads_before hold_before

# Put a delay cell in front of each endpoint that a path from an input port
# reaches under the hold margin, measured on the extracted wires before any
# repair
# repair_timing judges a net that it has tried on its own estimate of the
# wires, and on a long net from an input pad that estimate can read nearly
# twice the extracted capacitance, so that it counts such a path's hold miss
# as met and leaves it. An endpoint gets its cell only where its setup slack
# in this mode leaves room for it. Returns the count of cells added.
proc delay_port_hold_misses {margin cell setup_room} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # Read the paths before any other query, which can free them
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
        lappend misses [list [get_full_name [get_property $path_end startpoint]] \
                            [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    set endpoints {}
    foreach miss $misses {
        lassign $miss start name slack
        if {[get_ports -quiet $start] eq ""} {
            continue
        }
        set setup [get_property [get_pins $name] slack_max]
        if {$setup < $setup_room} {
            puts [format "eco: %s from %s misses hold by %.3f ns, but has %.3f ns of setup slack" \
                      $name $start [expr {$margin - $slack}] $setup]
            continue
        }
        lappend endpoints [list $name $start $slack]
    }
    set count 0
    foreach entry [lsort -unique -index 0 $endpoints] {
        lassign $entry name start slack
        set pin [get_pins $name]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_port_hold_delay$count -net_name eco_port_hold_net$count
        puts [format "eco: %s from %s at %.3f ns of hold slack delayed by %s" $name $start $slack $cell]
        incr count
    }
    return $count
}

# Repair on the extracted wires, placed cells held
puts "eco: [remove_fill] fill cells removed"
set port_delay_count 0
set port_delays {
    set ::port_delay_count [delay_port_hold_misses $::eco_hold_margin $::eco_port_hold_cell $::eco_port_setup_room]
}
if {$kind eq "full"} {
    set repair {
        repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
        repair_timing -setup -setup_margin $::setup_margin -sequence "unbuffer,sizeup,swap,buffer"
    }
} elseif {$kind eq "sizing"} {
    set repair {
        puts "eco: [size_up_drivers $::board_pad_pins 4] drivers sized up"
        puts "eco: [size_up_path_drivers $::eco_path_slew 4 $::eco_path_slack] drivers sized up on paths under $::eco_path_slack ns of setup slack"

        # Buffer the drivers that no stronger cell replaces
        # A hold delay cell comes in one drive strength only, and one drove
        # 334 fF of routed wire against 300.
        set split_buffer sg13g2_buf_4
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set split_drivers {}
        foreach violator [limit_violators $::board_pad_pins] {
            set driver [sta::find_pin $violator]
            if {[get_property $driver direction] ne "output"} {
                set driver [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == output"]
            }
            lappend split_drivers [get_full_name $driver]
        }
        set split_count 0
        foreach driver_name [lsort -unique $split_drivers] {
            set driver [sta::find_pin $driver_name]
            set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            lassign [$driver_inst getLocation] driver_x driver_y
            insert_buffer -buffer_cell $split_buffer -net [get_nets -of_objects $driver] \
                -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
                -buffer_name eco_split_buffer$split_count -net_name eco_split_net$split_count
            puts "eco: $driver_name buffered with $split_buffer"
            incr split_count
        }
    }
} elseif {$kind eq "hold"} {
    # Size up the drivers that the last pass's antenna diodes and new wires
    # put over a limit, since no later pass sees them. Sizing keeps the wires.
    set repair {
        puts "eco: [size_up_drivers $::board_pad_pins 4] drivers sized up"
    }
} else {
    error "eco: unknown repair $kind"
}
# Only the hold pass, which is the last, delays port paths first; the
# functional passes' full repairs buffer and size across the design, and each
# pass stops below if its extracted wires still miss hold
if {$kind eq "hold"} {
    set repair "$port_delays$repair"
}
append repair {
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -hold_margin $::eco_hold_margin
    set_dont_use $::hold_delay_cells
}
lassign [eco_round $repair $build_dir/reports/$output] rerouted violations antenna_rounds antenna_count

# Fill, and write the layout before extraction, which drops the router's patches
filler_placement $::fill_cells
check_placement -verbose
global_connect
check_supply_pins
write_db $build_dir/$output.db.tmp
write_def $build_dir/$output.def
write_verilog -remove_cells $::fill_cells $build_dir/$output.v

# Extract again and report
extract_corners $build_dir/$output {slow fast}
set lines [summary_lines {slow fast} $clock]
foreach line $lines {
    puts "eco: after $line"
}
lassign [eco_misses $::board_pad_pins] slews loads hold

# Write the record
set record [open runs/ludlow/$output.txt w]
puts $record "Ludlow ECO on the routed layout, $mode mode, $input to $output"
puts $record "Generated by flow/ludlow/eco.tcl (make chip-eco). Do not edit."
puts $record ""
if {$kind eq "full"} {
    puts $record "Slew and load repair with margins of $::eco_slew_margin% and $::eco_cap_margin%, setup repair with a"
    puts $record "margin of $::setup_margin ns and hold repair with a margin of $::eco_hold_margin ns at both corners,"
} elseif {$kind eq "sizing"} {
    puts $record "Drivers sized up for slew and load, or buffered where no cell is stronger, drivers over"
    puts $record "$::eco_path_slew ns of slew sized up on paths under $::eco_path_slack ns of setup slack, and hold"
    puts $record "repair with a margin of $::eco_hold_margin ns at both corners,"
} else {
    puts $record "Delay cells ($::eco_port_hold_cell) in front of the endpoints that paths from input ports"
    puts $record "reach under the hold margin, where $::eco_port_setup_room ns of setup slack leaves room, then"
    puts $record "drivers sized up for slew and load, and hold repair with a margin of $::eco_hold_margin ns"
    puts $record "at both corners,"
}
puts $record "on the extracted wires of $wires, placed cells held."
if {$mode eq "func"} {
    puts $record "DSD is left to sign-off."
}
puts $record ""
puts $record [format "%-34s %9s %9s" "" before after]
puts $record [format "%-34s %9d %9d" "pins over their slew limit" $slews_before $slews]
puts $record [format "%-34s %9d %9d" "pins over their load limit" $loads_before $loads]
puts $record [format "%-34s %9.3f %9.3f" "worst hold slack (ns)" $hold_before $hold]
puts $record ""
puts $record [format "%-34s %9d" "port paths delayed for hold" $port_delay_count]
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
if {$hold < 0} {
    error [format "eco: hold misses by %.3f ns on the extracted wires after the pass, see runs/ludlow/%s.txt" [expr {-$hold}] $output]
}
file rename -force $build_dir/$output.db.tmp $build_dir/$output.odb
