# ECO 1 on the routed chip

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/routed.tcl
source flow/dst_engine/summary.tcl
source flow/ludlow/flow_sdc.tcl
source flow/eco1/held.tcl
set_thread_count $::route_threads

# Take the step, its input database and the wires' parasitics, and its output
# The patch step adds the new logic to the release 1.1 database. A repair
# step mends the timing of what the patch added, in one mode.
set step $::env(ECO1_STEP)
set input $::env(ECO1_INPUT)
set wires $::env(ECO1_WIRES)
set output $::env(ECO1_OUTPUT)
set mode [expr {$step eq "shift" ? "shift" : "func"}]
set clock [expr {$mode eq "func" ? "clk_core" : "clk_scan"}]
set build_dir $::build_dir

set ::clock_tree_built 1
read_db $input
read_chip_liberty {slow fast}
set_corner_rc {slow fast}
set_dont_use $::place_dont_use
set_dont_use [get_lib_cells */sg13g2_IOPad*]
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Read the parasitics and the mode's constraints
source /opt/signoff/sdc.tcl
foreach corner {slow fast} {
    read_spef -corner $corner ${wires}_$corner.spef
}
if {$mode eq "func"} {
    read_flow_sdc
} else {
    read_sdc $::sdc_shift
}
foreach corner {slow fast} {
    read_spef -corner $corner ${wires}_$corner.spef
}
set lines_before [summary_lines {slow fast} $clock]
foreach line $lines_before {
    puts "eco1: before $line"
}

# Lock every cell of the start, so that only new cells move
# Their own statuses come back before the database is written.
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
        continue
    }
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco1: [dict size $start_status] start cells locked"
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}

# Take the fill out; it goes back after routing
puts "eco1: [remove_fill] fill cells removed"
set pins_before [net_pins]
global_route -start_incremental

if {$step eq "patch"} {
    # Add the new logic and stitch its registers into scan
    source $build_dir/patch.tcl
} else {
    # Repair hold on the endpoints that the patch added or moved
    # Delay cells go in front of each failing endpoint only, so no start
    # cell is resized or unbuffered.
    set handle [open $build_dir/endpoints.txt]
    set eco_pins [split [string trim [read $handle]] \n]
    close $handle
    set repaired 0
    foreach pin_name $eco_pins {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco1: endpoint $pin_name is not in the database"
        }
        set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
        if {[llength $path] == 0} {
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        if {$slack >= $::eco_hold_margin} {
            continue
        }
        set cells [expr {int(ceil(($::eco_hold_margin - $slack) / $::eco1_delay_ns))}]
        set inst_name [lindex [split $pin_name /] 0]
        set pin_only [lindex [split $pin_name /] end]
        set inst [$block findInst $inst_name]
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        for {set index 0} {$index < $cells} {incr index} {
            set net [get_nets -of_objects $pin]
            insert_buffer -buffer_cell $::eco1_delay_cell -net $net -load_pins [list $pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco1_hold${repaired}_$index -net_name eco1_hold_net${repaired}_$index
        }
        puts "eco1: $pin_name hold [format %.3f $slack] ns, $cells delay cells"
        incr repaired
    }
    puts "eco1: $repaired pins given delay cells"
}

# Legalize the new cells around the locked start
detailed_placement
global_connect

# Find every net whose pins changed, and clear the new cells' pins of the
# start's Metal2
set rerouted_names {}
set changed [dict create]
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend rerouted_names $name
        dict set changed $name 1
    }
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && [[$inst getMaster] getName] ni $::fill_cells} {
        lappend new_cells $inst
    }
}
puts "eco1: [clear_pin_access $new_cells $changed $build_dir/reports/${output}_access] new cells moved clear of the start's Metal2"
check_placement -verbose

# Take the wires off every net whose pins changed
set rerouted 0
foreach name $rerouted_names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco1: $rerouted nets to route again"
global_route -end_incremental

# Route in detail with the start's wires held, then protect long new wires
set prefix $build_dir/reports/$output
lassign [route_held $rerouted_names ${prefix}_held] violations released
lappend rerouted_names {*}$released
incr rerouted [llength $released]
set released_count [llength $released]
set rounds 0
while {[antenna_nets ${prefix}_antenna.rpt] > 0 && $rounds < $::antenna_route_rounds} {
    set pins_repair [net_pins]
    global_route -start_incremental
    repair_antennas $::antenna_diode -iterations 5 -ratio_margin 30
    detailed_placement
    global_connect
    global_route -end_incremental
    set diode_nets {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_repair $name] || [dict get $pins_repair $name] ne $pins} {
            lappend diode_nets $name
            if {$name ni $rerouted_names} {
                lappend rerouted_names $name
                incr rerouted
            }
        }
    }
    incr rounds
    puts "eco1: antenna round $rounds, [llength $diode_nets] nets given diodes"
    lassign [route_held $diode_nets ${prefix}_antenna${rounds}_held] violations released
    lappend rerouted_names {*}$released
    incr rerouted [llength $released]
    incr released_count [llength $released]
}

# Route in detail once more on the whole database, so that the router's own
# check sees the assembled wiring, and count the start nets that it moves
set wires_before [net_texts ${prefix}_before.def]
set wirelength [route_in_detail ${prefix}_drc.rpt]
set violations [router_violations ${prefix}_drc.rpt]
set mended 0
dict for {name text} [net_texts ${prefix}_after.def] {
    if {[dict get $wires_before $name] ne $text && $name ni $rerouted_names} {
        lappend rerouted_names $name
        incr rerouted
        incr mended
    }
}
puts "eco1: the last detailed route moved $mended more nets, $violations violations left"
set antennas [antenna_nets ${prefix}_antenna.rpt]

# Fill, and give the start cells their statuses back
filler_placement $::fill_cells
set moved {}
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
        continue
    }
    lassign [dict get $start_places $name] x y orient master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        lappend moved "$name moved"
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend moved "$name resized from $master"
    }
    $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
check_supply_pins
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && [[$inst getMaster] getName] ni $::fill_cells} {
        incr added
    }
}

write_db $build_dir/$output.db.tmp
write_def $build_dir/$output.def
write_verilog -remove_cells $::fill_cells $build_dir/$output.v

# Extract again and report
extract_corners $build_dir/$output {slow fast}
set lines [summary_lines {slow fast} $clock]
foreach line $lines {
    puts "eco1: after $line"
}

# Write the record
set record [open runs/ludlow/eco1_$output.txt w]
puts $record "ECO 1, $step step, $mode mode: [file tail $input] to $output"
puts $record "Generated by flow/eco1/eco.tcl (make eco1). Do not edit."
puts $record ""
puts $record [format "%-40s %9d" "cells added since the start" $added]
puts $record [format "%-40s %9d" "start cells moved, resized or removed" [llength $moved]]
puts $record [format "%-40s %9d" "nets routed again" $rerouted]
puts $record [format "%-40s %9d" "start nets released by held routing" $released_count]
puts $record [format "%-40s %9d" "router violations" $violations]
puts $record [format "%-40s %9d" "antenna rounds" $rounds]
puts $record [format "%-40s %9d" "nets breaking antenna rules" $antennas]
puts $record [format "%-40s %9d" "start nets moved by the last route" $mended]
puts $record [format "%-40s %9d" "routed wirelength (um)" $wirelength]
puts $record ""
puts $record "Flow timing with extracted parasitics, capacitance scaled for each corner, in ns"
puts $record "Before"
foreach line $lines_before {
    puts $record $line
}
puts $record "After"
foreach line $lines {
    puts $record $line
}
close $record
set handle [open $build_dir/${output}_rerouted.txt w]
puts $handle [join $rerouted_names \n]
close $handle

if {[llength $moved] > 0} {
    error "eco1: start cells changed: [lrange $moved 0 9]"
}
if {$violations > 0 || $antennas > 0} {
    error "eco1: $violations router violations and $antennas antenna nets left, see $build_dir/reports"
}
file rename -force $build_dir/$output.db.tmp $build_dir/$output.odb
