# Ludlow floorplan and pad ring

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
set_thread_count $::threads

# Read views and the netlist
read_chip_lefs
read_chip_liberty slow

# Drop the parameter values that synthesis leaves on the partition's instance.
# The partition is hardened at one TAPS, and OpenROAD's netlist reader takes no
# parameters.
set handle [open $::netlist]
set text [read $handle]
close $handle
set start [string first "$::partition_master #(" $text]
if {$start >= 0} {
    set open [expr {$start + [string length $::partition_master] + 1}]
    set close [string first "\n  ) " $text $open]
    set text [string replace $text $open [expr {$close + 4}] ""]
}
set linked $::build_dir/synth_linked.v
set handle [open $linked w]
puts -nonewline $handle $text
close $handle
read_verilog $linked
link_design $::design
read_sdc $::sdc_func

# Remove the buffers that ABC added
# Repair after placement buffers by real wire lengths instead.
remove_buffers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Size the core box on the track grid and the die in whole microns for the pad sites
set row_height [microns [[[[ord::get_db] findLib sg13g2_stdcell] findSite $::site] getHeight]]
set core_x0 [snap_up [expr {$::io_offset + $::io_length + $::io_to_core}] 0.48]
set core_y0 [snap_up [expr {$::io_offset + $::io_length + $::io_to_core}] $row_height]
set core_width [snap_down [lindex $::core_size 0] 0.48]
set core_height [snap_down [lindex $::core_size 1] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {ceil($core_x1 + $core_x0)}]
set die_height [expr {ceil($core_y1 + $core_y0)}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $::site
source flow/common/tracks.tcl
puts "floorplan: die $die_width x $die_height um, core $core_width x $core_height um at ($core_x0, $core_y0)"

# Join the analog supplies
# The RTL leaves the analog pads' pad pins and the PLL's supply pins open,
# so the nets are made here, ahead of the bond pads that take the pads' nets.
set pll [$block findInst $::pll_instance]
if {$pll eq "NULL" || [[$pll getMaster] getName] ne "pll"} {
    error "no PLL instance $::pll_instance"
}
foreach {pin net_name type} {AVDD avdd POWER AVSS avss GROUND} {
    if {[$block findNet $net_name] ne "NULL"} {
        error "net $net_name is already in the netlist"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType $type
    $net setSpecial
    set ::analog_net($pin) $net_name
    [$pll findITerm $pin] connect $net
}
foreach {name pin index} $::analog_pads {
    set pad [$block findInst $name]
    if {$pad eq "NULL"} {
        error "no analog pad $name"
    }
    set iterm [$pad findITerm $::analog_pad_pin]
    if {[$iterm getNet] ne "NULL"} {
        error "$name/$::analog_pad_pin is already on [[$iterm getNet] getName]"
    }
    $iterm connect [$block findNet $::analog_net($pin)]
}

# Join the pad supplies to the core and pad rings before abutment names the ring nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad sites, as in the platform's pad ring
make_fake_io_site -name IOLibSite -width 1 -height $::io_length
make_fake_io_site -name IOLibCSite -width $::io_length -height $::io_length
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site IOLibSite \
    -corner_site IOLibCSite \
    -offset $::io_offset

# Check the pad lists against the netlist
set listed {}
foreach side {west north east south} {
    foreach name $::pads($side) {
        if {[$block findInst $name] eq "NULL"} {
            error "pad $name of the $side side is not in the netlist"
        }
        lappend listed $name
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $listed} {
        error "pad [$inst getName] is on no side"
    }
}

# Find the span of each side's row, in die coordinates
set row_start [expr {$::io_offset + $::io_length}]
set row_end(south) [expr {$die_width - $row_start}]
set row_end(north) $row_end(south)
set row_end(west) [expr {$die_height - $row_start}]
set row_end(east) $row_end(west)
set row_name(south) IO_SOUTH
set row_name(north) IO_NORTH
set row_name(west) IO_WEST
set row_name(east) IO_EAST

# Spread pads evenly over a span, the gaps halved at its ends
proc spread {names start end} {
    set width 0.0
    foreach name $names {
        set width [expr {$width + [microns [[[$::block findInst $name] getMaster] getWidth]]}]
    }
    set gap [expr {($end - $start - $width) / [llength $names]}]
    if {$gap < $::pad_gap_min} {
        error "pads [lindex $names 0] to [lindex $names end] do not fit between $start and $end um"
    }
    set at [expr {$start + $gap / 2}]
    set places {}
    foreach name $names {
        lappend places $name [expr {round($at)}]
        set at [expr {$at + [microns [[[$::block findInst $name] getMaster] getWidth]] + $gap}]
    }
    return $places
}

# Find a pin's centre on the core-facing edge of an unrotated pad
proc pad_pin_centre {master_name pin_name} {
    set master [[ord::get_db] findMaster $master_name]
    set mterm [$master findMTerm $pin_name]
    set best_top -1
    set centre {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMax] > $best_top} {
                set best_top [$box yMax]
                set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    return $centre
}

# List the centres of a PLL supply pin's ports, west to east
proc pll_port_centres {pin_name} {
    set master [[ord::get_db] findMaster pll]
    set centres {}
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        set box [$mpin getBBox]
        lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    return [lsort -real $centres]
}

# Put each analog pad under its PLL supply port and REFCLK next to them
set places(south) {}
set anchored_end $row_start
foreach {name pin index} $::analog_pads {
    set master_name [[[$block findInst $name] getMaster] getName]
    set offset [pad_pin_centre $master_name $::analog_pad_pin]
    set port [lindex [pll_port_centres $pin] $index]
    set x [expr {round($core_x0 + [lindex $::pll_origin 0] + $port - $offset)}]
    lappend places(south) $name $x
    set anchored_end [expr {$x + [microns [[[$block findInst $name] getMaster] getWidth]]}]
}
set refclk_x [expr {round($anchored_end + $::refclk_gap)}]
lappend places(south) $::refclk_pad $refclk_x
set anchored [concat [lmap {name pin index} $::analog_pads {set name}] $::refclk_pad]
if {[lrange $::pads(south) 0 [llength $anchored]-1] ne $anchored} {
    error "the south list must start with $anchored"
}
set rest [lrange $::pads(south) [llength $anchored] end]
set places(south) [concat $places(south) [spread $rest [expr {$refclk_x + 80.0}] $row_end(south)]]
foreach side {west north east} {
    set places($side) [spread $::pads($side) $row_start $row_end($side)]
}

# Place the pads and check the gaps between neighbours
foreach side {west north east south} {
    set previous_end $row_start
    foreach {name x} $places($side) {
        if {$x - $previous_end < $::pad_gap_min && $previous_end != $row_start} {
            error "pad $name is [expr {$x - $previous_end}] um from its neighbour on the $side side"
        }
        place_pad -row $row_name($side) -location $x $name
        set previous_end [expr {$x + [microns [[[$block findInst $name] getMaster] getWidth]]}]
    }
}

# Add corners, fillers, ring connections and bond pads
place_corners $::corner_master
foreach side {west north east south} {
    place_io_fill -row $row_name($side) {*}$::io_fillers
}
global_connect
connect_by_abutment
set bonded {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend bonded [$inst getName]
    }
}
place_bondpad -bond $::bondpad_master -offset $::bondpad_offset $bonded
remove_io_rows

# Find macros by master and name
proc find_macros {master_name {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Place a macro in core coordinates
proc place_at {name x y orientation} {
    set inst [$::block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [dbu [expr {$::core_x0 + $x}] ] [dbu [expr {$::core_y0 + $y}]]
    $inst setPlacementStatus FIRM
}

set ring_master [lindex $::sram_masters 0]
set strips [find_macros $ring_master $::ring_pattern]
set others [find_macros $ring_master]
if {[llength $strips] != 4} {
    error "expected four ring strips matching $::ring_pattern, found [llength $strips]: $strips"
}
set bit_buffer [lmap name $others {expr {$name in $strips ? [continue] : $name}}]
if {[llength $bit_buffer] != 1} {
    error "expected one bit buffer besides the ring strips, found [llength $bit_buffer]: $bit_buffer"
}

# Place the PLL at the core's lower left corner
place_at $::pll_instance {*}$::pll_origin R0

# Place the ring strips, each lower one mirrored so both face their channel
set strip_height [microns [[[$block findInst [lindex $strips 0]] getMaster] getHeight]]
set y $::ring_y
foreach {lower upper} $strips {
    place_at $lower $::ring_x $y MX
    set y [expr {$y + $strip_height + $::ring_channel}]
    place_at $upper $::ring_x $y R0
    set y [expr {$y + $strip_height + $::ring_pair_gap}]
}

# Place the bit buffer mirrored, pins north toward its logic
place_at [lindex $bit_buffer 0] {*}$::bitbuf_origin MX

# Place the partition
set partitions [find_macros $::partition_master]
if {[llength $partitions] != 1} {
    error "expected one $::partition_master, found [llength $partitions]"
}
place_at [lindex $partitions 0] {*}$::partition_origin R0

# Check that every macro lies inside the core, off the keep-out and the corridor
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $core_x0}]
    set y0 [expr {[microns [$box yMin]] - $core_y0}]
    set x1 [expr {[microns [$box xMax]] - $core_x0}]
    set y1 [expr {[microns [$box yMax]] - $core_y0}]
    if {$x0 < -1e-6 || $y0 < -1e-6 || $x1 > $core_width + 1e-6 || $y1 > $core_height + 1e-6} {
        error "macro [$inst getName] lies outside the core box"
    }
    lassign $::corridor cx0 cy0 cx1
    if {$x1 > $cx0 + 1e-6 && $x0 < $cx1 - 1e-6 && $y1 > $cy0 + 1e-6} {
        error "macro [$inst getName] enters the corridor"
    }
    if {[$inst getName] ne $::pll_instance} {
        lassign $::pll_keepout kx0 ky0 kx1 ky1
        if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
            error "macro [$inst getName] enters the PLL keep-out"
        }
    }
    puts [format "floorplan: %-44s %-34s %s (%.2f, %.2f) to (%.2f, %.2f)" \
        [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}

# Cut rows around the macros and block placement in the PLL keep-out
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
lassign $::pll_keepout kx0 ky0 kx1 ky1
odb::dbBlockage_create $block \
    [dbu [expr {$core_x0 + $kx0}]] [dbu [expr {$core_y0 + $ky0}]] \
    [dbu [expr {$core_x0 + $kx1}]] [dbu [expr {$core_y0 + $ky1}]]

# Replace flops by scan flops
# This must come before the power grid, where scan_replace fails on this kit.
set_dft_config -max_chains $::scan_chains -clock_mixing clock_mix
scan_replace

write_db $::build_dir/2_1_floorplan.odb
