# ECO 1 placement and routing around the held start

# Build a net's wire again from the operations that the held routing wrote
proc replay_wire {name ops} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach op $ops {
        switch [lindex $op 0] {
            path {
                lassign $op - layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            point {
                $encoder addPoint {*}[lrange $op 1 end]
            }
            via {
                set via [$block findVia [lindex $op 1]]
                if {$via eq "NULL"} {
                    error "eco1: via [lindex $op 1] of net $name is not in the database"
                }
                $encoder addVia $via
            }
            tech_via {
                $encoder addTechVia [$tech findVia [lindex $op 1]]
            }
            rect {
                $encoder addRect {*}[lrange $op 1 end]
            }
            default {
                error "eco1: net $name: unknown wire operation [lindex $op 0]"
            }
        }
    }
    $encoder end
}

# Route the named nets in a session of their own with every other wire held,
# and copy their wiring back. Held nets that the router's last violations
# touch are released and routed too, for a few rounds. Returns the
# violations and the released nets.
proc route_held {names stem} {
    set block [ord::get_db_block]
    if {[llength $names] == 0} {
        return [list 0 {}]
    }
    set released {}
    set round 0
    while {1} {
        set round_stem $stem$round
        write_guides $round_stem.guides
        write_def $round_stem.def
        set handle [open $round_stem.nets w]
        puts $handle [join $names \n]
        close $handle
        file delete -force $round_stem.wires $round_stem.blocking ${round_stem}_drc.rpt
        set command [list {*}$::env(ECO1_OPENROAD) -no_init -exit flow/eco1/route_held.tcl]
        if {[catch {exec env ECO1_HELD=$round_stem {*}$command >& $round_stem.log} message]} {
            error "eco1: held routing failed, see $round_stem.log: $message"
        }
        set violations [router_violations ${round_stem}_drc.rpt]
        if {$violations == 0} {
            source $round_stem.wires
            break
        }
        set handle [open $round_stem.blocking]
        set blocking [split [string trim [read $handle]] \n]
        close $handle
        if {[llength $blocking] == 0 || $round >= $::eco1_release_rounds} {
            break
        }
        foreach name $blocking {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend names $name
            lappend released $name
        }
        puts "eco1: $violations violations left, [llength $blocking] start nets released"
        incr round
    }
    return [list $violations $released]
}

# Every net's DEF text, by name, for comparing wires
proc net_texts {file} {
    write_def $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set text [string range $text $start [string first "\nEND NETS" $text $start]]
    set texts [dict create]
    foreach entry [lrange [split [string map [list "\n    - " \x01] $text] \x01] 1 end] {
        dict set texts [lindex [split $entry " "] 0] $entry
    }
    return $texts
}

# Move new cells off Metal2 wires that would block their pins
# The held routing cannot move a start wire that runs on Metal2 over a new
# cell's pin, and the router picks its access points without looking at
# wires. So each new cell with an access point under the start's Metal2
# goes to the nearest free place, in rows of its own orientation a few rows
# and microns away, with the fewest such points. Returns the cells moved.
proc clear_pin_access {cells changed stem} {
    set block [ord::get_db_block]

    # Find the router's access points in a session of its own, because
    # pin_access drops the database's wires
    write_def $stem.def
    set handle [open $stem.cells w]
    puts $handle [join [lmap inst $cells {$inst getName}] \n]
    close $handle
    set command [list {*}$::env(ECO1_OPENROAD) -no_init -exit flow/eco1/route_held.tcl]
    if {[catch {exec env ECO1_HELD=$stem ECO1_ACCESS=$stem.cells {*}$command >& $stem.log} message]} {
        error "eco1: access points failed, see $stem.log: $message"
    }
    set access [dict create]
    set handle [open $stem.cells.points]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line inst_name pin_name points
        dict set access $inst_name $pin_name $points
    }
    close $handle
    set tech [[ord::get_db] getTech]
    set spacing [[$tech findLayer Metal2] getSpacing]
    set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
    set bin 2000

    # Collect the start's Metal2 shapes, binned by x
    set ::metal2_bins [dict create]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[dict exists $changed [$net getName]]} {
            continue
        }
        set boxes {}
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal2"} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        } elseif {[$net getWire] ne "NULL"} {
            set paths [odb::dbWirePathItr]
            $paths begin [$net getWire]
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            continue
                        }
                        lassign [$shape getViaXY] x y
                        foreach box [$via getBoxes] {
                            if {[[$box getTechLayer] getName] eq "Metal2"} {
                                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                            }
                        }
                    } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
                        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        foreach box $boxes {
            for {set index [expr {[lindex $box 0] / $bin}]} {$index <= [lindex $box 2] / $bin} {incr index} {
                dict lappend ::metal2_bins $index $box
            }
        }
    }

    # Row segments by their lower edge, and what occupies each
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::row_base [tcl::mathfunc::min {*}[dict keys $rows]]
    set ::row_height $row_height
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set y [row_floor [$box yMin]]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        for {set y [row_floor [$box yMin]]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax] blockage]
        }
    }

    set moved 0
    foreach inst $cells {
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend pins [dict get $access [$inst getName] [[$iterm getMTerm] getName]]
        }
        lassign [$inst getLocation] start_x start_y
        set best [list [blocked_pins $pins $start_x $start_y [$inst getOrient] $width $height $spacing $bin] 0 $start_x $start_y [$inst getOrient]]
        if {[lindex $best 0] == 0} {
            continue
        }
        foreach row_step {0 -2 2 -4 4} {
            set y [expr {$start_y + $row_step * $row_height}]
            if {![dict exists $rows $y]} {
                continue
            }
            foreach segment [dict get $rows $y] {
                lassign $segment row_x1 row_x2 orient
                if {$orient ne [$inst getOrient]} {
                    continue
                }
                for {set step -25} {$step <= 25} {incr step} {
                    set x [expr {$start_x + $step * $pitch}]
                    set distance [expr {abs($step * $pitch) + abs($row_step * $row_height)}]
                    if {$x < $row_x1 || $x + $width > $row_x2 || [lindex $best 0] == 0 && $distance >= [lindex $best 1]} {
                        continue
                    }
                    set free 1
                    for {set row_y $y} {$row_y < $y + $height} {incr row_y $row_height} {
                        if {![dict exists $taken $row_y]} {
                            continue
                        }
                        foreach span [dict get $taken $row_y] {
                            lassign $span x1 x2 owner
                            if {$owner ne [$inst getName] && $x < $x2 && $x + $width > $x1} {
                                set free 0
                                break
                            }
                        }
                        if {!$free} {
                            break
                        }
                    }
                    if {!$free} {
                        continue
                    }
                    set blocked [blocked_pins $pins $x $y $orient $width $height $spacing $bin]
                    if {$blocked < [lindex $best 0] || $blocked == [lindex $best 0] && $distance < [lindex $best 1]} {
                        set best [list $blocked $distance $x $y $orient]
                    }
                }
            }
        }
        lassign $best blocked distance x y orient
        if {$distance == 0} {
            continue
        }
        set box [$inst getBBox]
        for {set row_y [row_floor [$box yMin]]} {$row_y < [$box yMax]} {incr row_y $row_height} {
            set spans {}
            foreach span [dict get $taken $row_y] {
                if {[lindex $span 2] ne [$inst getName]} {
                    lappend spans $span
                }
            }
            dict set taken $row_y $spans
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        for {set row_y $y} {$row_y < $y + $height} {incr row_y $row_height} {
            dict lappend taken $row_y [list $x [expr {$x + $width}] [$inst getName]]
        }
        incr moved
    }
    return $moved
}

# Lower edge of the row that holds a y
proc row_floor {y} {
    return [expr {$::row_base + ($y - $::row_base) / $::row_height * $::row_height}]
}

# Count a cell's pins with an access point under the start's Metal2, at a
# place and orientation
proc blocked_pins {pins x y orient width height spacing bin} {
    set blocked 0
    set reach [expr {145 + $spacing}]
    foreach points $pins {
        foreach point $points {
            lassign $point point_x point_y
            if {$orient in {MX R180}} {
                set point_y [expr {$height - $point_y}]
            }
            if {$orient in {MY R180}} {
                set point_x [expr {$width - $point_x}]
            }
            set x1 [expr {$x + $point_x - $reach}]
            set x2 [expr {$x + $point_x + $reach}]
            set y1 [expr {$y + $point_y - $reach}]
            set y2 [expr {$y + $point_y + $reach}]
            set hit 0
            for {set index [expr {$x1 / $bin}]} {$index <= $x2 / $bin && !$hit} {incr index} {
                if {![dict exists $::metal2_bins $index]} {
                    continue
                }
                foreach box [dict get $::metal2_bins $index] {
                    lassign $box wx1 wy1 wx2 wy2
                    if {$x1 < $wx2 && $x2 > $wx1 && $y1 < $wy2 && $y2 > $wy1} {
                        set hit 1
                        break
                    }
                }
            }
            if {$hit} {
                incr blocked
                break
            }
        }
    }
    return $blocked
}
