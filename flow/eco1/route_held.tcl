# ECO 1 held routing session

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/routed.tcl
set_thread_count $::route_threads

# The detailed router rips up and moves any regular wire that is in its way,
# so the start's nets are held here as special wires, which it leaves alone.
# The routers need a session read from DEF for that: on the database the
# detailed router stops. Only the wiring of the listed nets goes back.
set stem $::env(ECO1_HELD)
read_chip_lefs
read_def $stem.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Read the regular routing of a DEF's nets as the operations of the
# database's wire encoder, one list a net
proc def_routing {file} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    set text [string range $text $start [string first "\nEND NETS" $text $start]]
    set routing [dict create]
    foreach entry [lrange [split [string map [list "\n    - " \x01] $text] \x01] 1 end] {
        set name [lindex [split $entry " "] 0]
        set first [string first "+ ROUTED " $entry]
        if {$first < 0} {
            continue
        }
        set tokens [regexp -all -inline {\S+} [string range $entry [expr {$first + 2}] end]]
        set ops {}
        set x 0
        set y 0
        set count [llength $tokens]
        for {set index 0} {$index < $count} {incr index} {
            set token [lindex $tokens $index]
            switch -- $token {
                ROUTED - NEW {
                    incr index
                    lappend ops [list path [lindex $tokens $index] ROUTED]
                }
                ( {
                    set values {}
                    incr index
                    while {[lindex $tokens $index] ne ")"} {
                        lappend values [lindex $tokens $index]
                        incr index
                    }
                    if {[lindex $values 0] ne "*"} {
                        set x [lindex $values 0]
                    }
                    if {[lindex $values 1] ne "*"} {
                        set y [lindex $values 1]
                    }
                    lappend ops [list point $x $y {*}[lrange $values 2 end]]
                }
                RECT {
                    lappend ops [list rect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]]
                    incr index 6
                }
                ";" - + {
                    break
                }
                default {
                    if {[$tech findVia $token] ne "NULL"} {
                        lappend ops [list tech_via $token]
                    } elseif {[$block findVia $token] ne "NULL"} {
                        lappend ops [list via $token]
                    } else {
                        error "eco1: net $name: unknown routing word $token"
                    }
                }
            }
        }
        dict set routing $name $ops
    }
    return $routing
}

# Write the new cells' access points, in each master's own coordinates, when
# the stage asks for them
if {[info exists ::env(ECO1_ACCESS)]} {
    pin_access
    set handle [open $::env(ECO1_ACCESS)]
    set cells [split [string trim [read $handle]] \n]
    close $handle
    set output [open $::env(ECO1_ACCESS).points.tmp w]
    foreach name $cells {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set points [lmap access [$iterm getPrefAccessPoints] {$access getPoint}]
            puts $output [list $name [[$iterm getMTerm] getName] $points]
        }
    }
    close $output
    file rename -force $::env(ECO1_ACCESS).points.tmp $::env(ECO1_ACCESS).points
    exit
}

set handle [open $stem.nets]
set names [split [string trim [read $handle]] \n]
close $handle
set to_route [dict create]
foreach name $names {
    dict set to_route $name 1
}

# Turn every other routed net's wires into special wires
# The path iterator leaves out the router's patches, so they come from the
# DEF.
set start_routing [def_routing $stem.def]
set held 0
set open_nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open_nets [$net getName]
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    set layer ""
    if {![dict exists $start_routing [$net getName]]} {
        error "eco1: net [$net getName] has wires but no routing in $stem.def"
    }
    foreach op [dict get $start_routing [$net getName]] {
        switch [lindex $op 0] {
            path {
                set layer [$tech findLayer [lindex $op 1]]
            }
            point {
                lassign [lrange $op 1 2] x y
            }
            rect {
                lassign [lrange $op 1 4] x1 y1 x2 y2
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco1: $held nets held, [llength $names] to route"
if {[llength $open_nets] > 0} {
    error "eco1: nets with pins and no wires that are not listed: [lrange $open_nets 0 9]"
}

# Route the listed nets as the release routed them
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Take the listed nets' guides from the database's incremental global route,
# which knew every held wire
set handle [open $stem.guides]
set guides [split [read $handle] \n]
close $handle
set handle [open $stem.route.guides w]
set keep 0
foreach line $guides {
    if {$line eq "" || $line eq "(" || $line eq ")" || [llength $line] == 5} {
        if {$keep} {
            puts $handle $line
        }
        continue
    }
    set keep [dict exists $to_route $line]
    if {$keep} {
        puts $handle $line
    }
}
close $handle
read_guides $stem.route.guides
utl::teeStringBegin
detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter $::eco1_held_iterations -verbose 1
set log [utl::teeStringEnd]
set violations [router_violations ${stem}_drc.rpt]
puts "eco1: $violations router violations"

# Name the held nets in the violations that are left; the stage releases
# them and routes again
if {$violations > 0} {
    set handle [open ${stem}_drc.rpt]
    set report [read $handle]
    close $handle
    set blocking [dict create]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source] && ![dict exists $to_route [string range $source 4 end]]} {
                dict set blocking [string range $source 4 end] 1
            }
        }
    }
    set handle [open $stem.blocking w]
    puts $handle [join [dict keys $blocking] \n]
    close $handle
    puts "eco1: [dict size $blocking] held nets in the violations"
    exit
}

# Write the listed nets' wiring as operations for the database's encoder
write_def $stem.routed.def
set routing [def_routing $stem.routed.def]
set replay [open $stem.wires.tmp w]
puts $replay "# Wiring of the nets that ECO 1 routed, from flow/eco1/route_held.tcl"
foreach name $names {
    if {[dict exists $routing $name]} {
        puts $replay [list replay_wire $name [dict get $routing $name]]
    } elseif {[llength [[$block findNet $name] getITerms]] + [llength [[$block findNet $name] getBTerms]] > 1} {
        error "eco1: net $name has no wires after routing"
    }
}
close $replay
file rename -force $stem.wires.tmp $stem.wires
puts "eco1: wiring of [llength $names] nets written to $stem.wires"
