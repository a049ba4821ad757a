# dst_engine input diodes

# List the input pins to guard, all but the clocks' sources
proc guarded_inputs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
            && [$bterm getName] ni $clock_ports} {
            lappend bterms $bterm
        }
    }
    if {[llength $clock_ports] == 0} {
        error "edge diodes: no clock source among the ports, so the constraints are not read"
    }
    return $bterms
}

# Put a diode at each input pin that has none on its net
# The chip's wires reach these pins on Metal3, and the partition's abstract
# carries no antenna values, so the chip's router cannot see the gates that
# they charge. A diode at the pin joins the net below Metal3, ahead of every
# gate. A repair that splits the net can leave the old diode on the far side,
# so each call adds one wherever the pin's own net has none. Returns the count
# added.
proc guard_inputs {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set added 0
    foreach bterm [guarded_inputs] {
        set net [$bterm getNet]
        set guarded 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $master} {
                set guarded 1
            }
        }
        if {$guarded} {
            continue
        }
        set name "input_diode[$bterm getId]"
        for {set copy 1} {[$block findInst $name] ne "NULL"} {incr copy} {
            set name "input_diode[$bterm getId]_$copy"
        }
        set diode [odb::dbInst_create $block $master $name]
        set pin_box [$bterm getBBox]
        $diode setLocation [$pin_box xMin] [$pin_box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    return $added
}

proc sites_taken {taken row x width site_width} {
    for {set site $x} {$site < $x + $width} {incr site $site_width} {
        if {[dict exists $taken $row/$site]} {
            return 1
        }
    }
    return 0
}

# Put a diode on the first free site of the row nearest each input pin
# Placed before the cells and held there, the diodes keep the edge rows for
# themselves, so each sits within a few sites of its pin.
proc place_input_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set width [$master getWidth]
    set taken [dict create]
    set placed 0
    foreach bterm [guarded_inputs] {
        set net [$bterm getNet]
        set pin_box [$bterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        # Find the nearest row
        set best ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $row
                set best_distance $distance
            }
        }
        set box [$best getBBox]
        set site_width [[$best getSite] getWidth]

        # Step from the pin's end of the row past the diodes already there
        set x [expr {max([$box xMin], min($pin_x - $width / 2, [$box xMax] - $width))}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
        set step [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? -$site_width : $site_width}]
        while {[sites_taken $taken [$best getName] $x $width $site_width]} {
            set x [expr {$x + $step}]
        }
        for {set site $x} {$site < $x + $width} {incr site $site_width} {
            dict set taken [$best getName]/$site 1
        }

        set diode [odb::dbInst_create $block $master "input_diode[$bterm getId]"]
        $diode setOrient [$best getOrient]
        $diode setLocation $x [$box yMin]
        $diode setPlacementStatus FIRM
        [$diode findITerm A] connect $net
        incr placed
    }
    return $placed
}
