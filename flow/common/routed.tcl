# Steps on a routed layout, for both levels

# Count the nets that break an antenna rule
proc antenna_nets {report} {
    utl::teeStringBegin
    check_antennas -report_file $report
    set log [utl::teeStringEnd]
    set count 0
    regexp {Found (\d+) net violations} $log -> count
    return $count
}

# Count the violations in a router report
proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Route in detail and return the routed wirelength in um
proc route_in_detail {report} {
    utl::teeStringBegin
    detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
    set log [utl::teeStringEnd]
    set wirelength 0
    regexp {Total wire length = (\d+) um} $log -> wirelength
    return $wirelength
}

# Protect what the routed wires lengthened, then route those nets again
# Returns the rounds run, the nets still breaking a rule and the wirelength.
proc antenna_rounds {prefix wirelength} {
    set rounds 0
    while {[antenna_nets ${prefix}_antenna.rpt] > 0 && $rounds < $::antenna_route_rounds} {
        repair_antennas $::antenna_diode -iterations 5 -ratio_margin 30
        detailed_placement
        global_connect
        set wirelength [route_in_detail ${prefix}_drc.rpt]
        incr rounds
    }
    return [list $rounds [antenna_nets ${prefix}_antenna.rpt] $wirelength]
}

# Extract the wires and read them at each corner
# The kit's rules are nominal, so each corner's capacitance scale goes into
# its copy's capacitance unit, as sign-off applies it.
proc extract_corners {stem corners} {
    set rules $::platform_dir/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $stem.spef
    set handle [open $stem.spef]
    set spef [read $handle]
    close $handle
    foreach corner $corners {
        set scale [lindex $::corner_views($corner) 2]
        set handle [open ${stem}_$corner.spef w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
        close $handle
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# Record each net's pins, to find the nets that a repair changes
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

# Remove the fill cells and return how many there were
proc remove_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Repair a routed layout with placed cells held, and route the changes
# The repair script runs between the incremental global route's start and
# end, so new nets get estimated parasitics and the others keep what was
# read. Returns the nets routed again, the router violations, the antenna
# rounds and the nets still breaking an antenna rule.
proc eco_round {repair prefix} {
    set block [ord::get_db_block]
    set before [net_pins]

    # Hold the placed cells where they are, so that only new cells move
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held [list $inst [[$inst getMaster] getName]]
        }
    }

    # Repair
    global_route -start_incremental
    uplevel #0 $repair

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
    set rerouted 0
    dict for {name pins} [net_pins] {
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

    # Route the changed nets in detail, then protect them
    set wirelength [route_in_detail ${prefix}_drc.rpt]
    lassign [antenna_rounds $prefix $wirelength] rounds antennas
    return [list $rerouted [router_violations ${prefix}_drc.rpt] $rounds $antennas]
}

# The pins over their slew or load limit, each as a pair of its limit's kind
# (slew or capacitance) and its name, less those that match a pattern in skip
# report_check_types -violators takes a slack within 1e-15 of zero for met,
# and a load's slack is in farads there, so it leaves out loads up to 1 fF
# over their limit, which sign-off counts. The worst pins of each kind are
# listed with their slacks instead, and each one marked VIOLATED is taken.
proc limit_misses {{skip {}}} {
    set count 2000
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_count $count -digits 6 -no_line_splits
    set report [utl::redirectStringEnd]
    set misses {}
    set listed [dict create slew 0 capacitance 0]
    set violated [dict create slew 0 capacitance 0]
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} {
            continue
        }
        if {[regexp {^\s*$|^Pin\s|^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\((MET|VIOLATED)\)$} $line -> pin state]} {
            error "limits: unread line in the slew and load report: $line"
        }
        if {$section eq ""} {
            error "limits: pin $pin outside a slew or load section"
        }
        dict incr listed $section
        if {$state ne "VIOLATED"} {
            continue
        }
        dict incr violated $section
        set skipped 0
        foreach pattern $skip {
            if {[string match $pattern $pin]} {
                set skipped 1
            }
        }
        if {!$skipped} {
            lappend misses [list $section $pin]
        }
    }
    dict for {section listed_count} $listed {
        if {$listed_count == 0} {
            error "limits: no pin listed with a max $section limit"
        }
        if {[dict get $violated $section] >= $count} {
            error "limits: $count or more pins over their $section limit, more than the report lists"
        }
    }
    return $misses
}

# Count the pins over their slew and load limits, and give the worst hold slack
# Pins that match a pattern in skip are left out, such as pads that face a
# board load above their own limits.
proc eco_misses {{skip {}}} {
    set slews 0
    set loads 0
    foreach miss [limit_misses $skip] {
        if {[lindex $miss 0] eq "slew"} {
            incr slews
        } else {
            incr loads
        }
    }
    return [list $slews $loads [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
