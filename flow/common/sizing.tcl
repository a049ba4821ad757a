# Driver sizing on extracted wires

# Pins over their slew or load limit, less those that match a pattern in skip
# (limit_misses, in flow/common/routed.tcl)
proc limit_violators {skip} {
    set pins {}
    foreach miss [limit_misses $skip] {
        lappend pins [lindex $miss 1]
    }
    return [lsort -unique $pins]
}

# The next stronger cell of a cell's family, or nothing
proc stronger_cell {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells */${stem}*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other] && $other > $drive
            && ($best eq "" || $other < $best_drive) && ![get_property $cell dont_use]} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

# Size up the drivers of pins that the extracted wires put over a limit
# A new buffer's load is known only once its wires are routed, and sizing
# its driver keeps those wires, where another buffer would not. Returns the
# number of cells resized.
proc size_up_drivers {skip rounds} {
    set resized 0
    for {set round 0} {$round < $rounds} {incr round} {
        set drivers {}
        foreach name [limit_violators $skip] {
            # A macro's bus pin is not found by an escaped pattern
            set pin [sta::find_pin $name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "sizing: no pin $name"
            }
            if {[get_property $pin direction] ne "output"} {
                set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            }
            foreach driver $pin {
                lappend drivers [get_name [get_cells -of_objects $driver]]
            }
        }
        set drivers [lsort -unique $drivers]
        if {![llength $drivers]} {
            break
        }
        set changed 0
        foreach name $drivers {
            set cell [get_cells [string map {[ \\[ ] \\]} $name]]
            set master [get_name [get_lib_cells -of_objects $cell]]
            set stronger [stronger_cell $master]
            if {$stronger eq ""} {
                puts "sizing: $name ($master) has no stronger cell"
                continue
            }
            replace_cell $cell $stronger
            puts "sizing: $name from $master to $stronger"
            incr changed
        }
        incr resized $changed
        if {!$changed} {
            break
        }
    }
    return $resized
}

# Size up the slow drivers on the paths that miss setup, or come within a slack
# The first pass's new buffers are estimated without wires, and a weak one
# can drive a long reset or select net slowly once routed. On the extracted
# wires, a driver on such a path whose output slew is over the limit gets
# the next stronger cell of its family, which keeps its wires. Returns the
# number of cells resized.
proc size_up_path_drivers {slew_limit rounds {slack_limit 0}} {
    set resized 0
    for {set round 0} {$round < $rounds} {incr round} {
        utl::redirectStringBegin
        report_checks -path_delay max -slack_max $slack_limit -group_path_count 1000 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 4
        set report [utl::redirectStringEnd]

        # Take the driver lines of the data paths, which carry a fanout
        set drivers {}
        foreach line [split $report \n] {
            if {![regexp {^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[v^]\s+(\S+)/\S+\s+\(\S+\)} \
                      $line -> slew name]} {
                continue
            }
            if {$slew > $slew_limit} {
                lappend drivers $name
            }
        }
        set drivers [lsort -unique $drivers]
        if {![llength $drivers]} {
            break
        }

        set changed 0
        foreach name $drivers {
            set cell [get_cells [string map {[ \\[ ] \\]} $name]]
            set master [get_name [get_lib_cells -of_objects $cell]]
            set stronger [stronger_cell $master]
            if {$stronger eq ""} {
                puts "sizing: $name ($master) has no stronger cell"
                continue
            }
            replace_cell $cell $stronger
            puts "sizing: $name from $master to $stronger on a path under $slack_limit ns of setup slack"
            incr changed
        }
        incr resized $changed
        if {!$changed} {
            break
        }
    }
    return $resized
}
