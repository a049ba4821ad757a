# dst_engine global placement

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/dst_engine/edge_diodes.tcl
set_thread_count 4

read_db $build_dir/2_2_pdn.odb
read_libraries $macros slow
read_sdc $sdc_func
set_corner_rc slow
set_dont_use $::place_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the channels between facing banks
# A mirrored bank's pins face up, into the channel below the next bank.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_macro} {
        lappend banks [list [[$inst getBBox] yMin] $inst]
    }
}
set banks [lsort -integer -index 0 $banks]
set stack_x [[[lindex $banks 0 1] getBBox] xMin]
set channels {}
foreach entry $banks {
    set inst [lindex $entry 1]
    if {[$inst getOrient] eq "MX"} {
        set lower $inst
    } elseif {[info exists lower]} {
        lappend channels [list $lower $inst]
        unset lower
    }
}
puts "global place: [llength $channels] channels"

# Instance names as written in the RTL, without the escapes before brackets
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

# Cells reached from a set of cells through combinational logic, forward
# along outputs or backward along inputs, stopping at registers and macros
proc cone {starts forward} {
    set seen [dict create]
    set work $starts
    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                continue
            }
            foreach other [$net getITerms] {
                if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                    continue
                }
                set next [$other getInst]
                if {[dict exists $seen $next]} {
                    continue
                }
                dict set seen $next 1
                if {![is_sequential $next]} {
                    lappend work $next
                }
            }
        }
    }
    return $seen
}

# Collect each channel's logic
# A channel holds its two banks, their staging and data registers, the
# adder-tree group that reads them, and the logic between those registers.
set members {}
set index 0
foreach pair $channels {
    set seeds [dict create]
    set names {}
    foreach bank $pair {
        dict set seeds $bank 1
        regexp {^(coef_store\.bank\[[0-9]+\]\.)} [plain_name $bank] -> prefix
        lappend names $prefix
    }
    foreach inst [$block getInsts] {
        foreach prefix $names {
            if {[string first $prefix [plain_name $inst]] == 0} {
                dict set seeds $inst 1
            }
        }
    }
    dict for {inst flag} [cone [dict keys $seeds] 1] {
        if {[regexp {^(adder_tree\.group\[[0-9]+\]\.)} [plain_name $inst] -> prefix]} {
            lappend names $prefix
        }
    }
    foreach inst [$block getInsts] {
        foreach prefix [lsort -unique $names] {
            if {[string first $prefix [plain_name $inst]] == 0} {
                dict set seeds $inst 1
            }
        }
    }
    set group $seeds
    set forward [cone [dict keys $seeds] 1]
    dict for {inst flag} [cone [dict keys $seeds] 0] {
        if {[dict exists $forward $inst] && ![is_sequential $inst]} {
            dict set group $inst 1
        }
    }
    lappend members $group

    # Record each cell's channel for the pictures
    set area 0.0
    dict for {inst flag} $group {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            odb::dbIntProperty_create $inst channel $index
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    puts [format "global place: channel %d holds %d cells, %.0f um2 of standard cells" \
        $index [expr {[dict size $group] - 2}] $area]
    incr index
}

# Give each channel one port on every net that enters or leaves it
# The banks block Metal1 to Metal4 and Metal5 runs east-west, so a net that
# joins two channels, or a channel and the south strip, can only run through
# the column west of the stack. A buffer at the channel's west mouth makes
# that the only way in or out, for the placer and for the router. Tie nets
# are left to tie repair, and the clock to the tree builder, which would
# otherwise take each port as a sink and balance the channels coarsely.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL"} {
            lappend clock_nets [$bterm getNet]
        }
    }
}
set port_master [[ord::get_db] findMaster $::port_buffer]
set mouth_x [expr {$stack_x - round(($macro_halo + 6.0) * $dbu)}]
set ports {}
set index 0
foreach pair $channels group $members {
    set low [[[lindex $pair 0] getBBox] yMax]
    set high [[[lindex $pair 1] getBBox] yMin]
    set rows [expr {max(1, ($high - $low) / $row_height - 2)}]

    set nets [dict create]
    dict for {inst flag} $group {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets $net 1
            }
        }
    }

    set count 0
    foreach net [lsort [dict keys $nets]] {
        set driver ""
        set inside {}
        set outside {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            if {[dict exists $group [$iterm getInst]]} {
                lappend inside $iterm
            } else {
                lappend outside $iterm
            }
        }
        set terms [$net getBTerms]
        if {![llength $outside] && ![llength $terms]} {
            continue
        }
        if {$net in $clock_nets} {
            continue
        }
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }

        # The port drives the side that does not hold the net's driver
        set driven_inside [expr {$driver ne "" && [dict exists $group [$driver getInst]]}]
        set name "channel${index}_port$count"
        set port [odb::dbInst_create $block $port_master $name]
        set port_net [odb::dbNet_create $block $name]
        $port_net setSigType [$net getSigType]
        if {$driven_inside} {
            foreach iterm $outside {
                $iterm disconnect
                $iterm connect $port_net
            }
            foreach bterm $terms {
                $bterm disconnect
                $bterm connect $port_net
            }
        } else {
            foreach iterm $inside {
                if {$iterm ne $driver} {
                    $iterm disconnect
                    $iterm connect $port_net
                }
            }
        }
        [$port findITerm A] connect $net
        [$port findITerm X] connect $port_net

        set column [expr {$count / $rows}]
        set y [expr {$low + (1 + $count % $rows) * $row_height}]
        $port setLocation [expr {$mouth_x - [$port_master getWidth] * (1 + $column)}] $y
        $port setPlacementStatus FIRM
        lappend ports $port
        incr count
    }
    puts "global place: channel $index has $count ports at its mouth"
    incr index
}

# Place cells, then pins by their connections, then cells again
global_placement -skip_io -density $place_density
source flow/dst_engine/pins.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 3 -min_distance_in_tracks -corner_avoidance 20
puts "global place: [place_input_diodes] diodes at the input pins"
global_placement -density $place_density {*}$global_place_args

# Leave the ports to legalization
foreach port $ports {
    $port setPlacementStatus PLACED
}

# Connect the supplies of the buffers that timing-driven placement added
global_connect

write_db $build_dir/3_1_global_place.odb
