# Static IR drop of the chip's supplies at the workload's power

source flow/ludlow/config.tcl
source flow/common/platform.tcl
source flow/ludlow/flow_sdc.tcl
set out_dir $::env(IR_OUT)
set corner typ
set supply 1.2
set_thread_count $::env(IR_THREADS)

# Read the routed chip with the typical views, the partition as its timing view
read_db $::env(IR_CHIP_ODB)
read_chip_liberty $corner
set ::clock_tree_built 1
read_flow_sdc
read_spef $::env(IR_CHIP_SPEF)
puts "ir: database, views, constraints and parasitics read"

# Activity of the chip's own cells from the workload
# The partition is one cell here, so its share comes from the power estimate.
read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
set partition_watts [expr {$::env(IR_PARTITION_MW) * 1e-3}]
set_pdnsim_inst_power -inst $::partition_instance -power $partition_watts
puts [format "ir: partition %s draws %.3f mW at its supply pins" $::partition_instance [expr {$partition_watts * 1e3}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the PLL's supply nets
set pll [$block findInst $::pll_instance]
if {$pll eq "NULL"} {
    error "no instance $::pll_instance in the database"
}
foreach pin {AVDD AVSS} {
    set iterm [$pll findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$::pll_instance/$pin is not connected"
    }
    set analog_net($pin) [[$iterm getNet] getName]
    puts "ir: analog $pin is net $analog_net($pin)"
}

# Override the PLL's current only when asked
# Without it PSM takes the PLL's power from its Liberty, where the supply
# current is entered as leakage on AVDD.
if {[info exists ::env(IR_PLL_MW)] && $::env(IR_PLL_MW) ne ""} {
    set_pdnsim_inst_power -inst $::pll_instance -power [expr {$::env(IR_PLL_MW) * 1e-3}]
    puts [format "ir: %s set to draw %.3f mW" $::pll_instance $::env(IR_PLL_MW)]
}

# Find where each supply pad feeds its net
# Every cell of the pad ring carries the supply buses in its vdd and vss pins,
# which PSM takes as wires, and the core ring reaches the buses through
# TopMetal2 straps on the west and east sides only. PSM places sources on
# TopMetal2, so each supply pad's source is the middle of its largest
# TopMetal2 pin shape of the net. An analog pad's pad pin has TopMetal2
# only at its outer edge, by the bond pad. PSM joins all shapes of a pin in
# one terminal, so the current reaches the pin's inner Metal3 shape, where
# the stack to the PLL starts, without passing through the pad's own metal.
proc pad_sources {net_name master skip} {
    set block [ord::get_db_block]
    set sources {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [$inst getName] in $skip} {
            continue
        }
        set best {}
        set on_net 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                continue
            }
            set on_net 1
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne "TopMetal2"} {
                        continue
                    }
                    set rect [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lassign $rect x0 y0 x1 y1
                    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
                    if {$best eq "" || $area > [lindex $best 0]} {
                        set best [list $area {*}$rect]
                    }
                }
            }
        }
        if {!$on_net} {
            continue
        }
        if {$best eq ""} {
            error "[$inst getName] has no TopMetal2 pin on $net_name"
        }
        lassign $best area x0 y0 x1 y1
        lappend sources [list [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
            [expr {min($x1 - $x0, $y1 - $y0)}]]
    }
    return $sources
}

# Place a box of a master's geometry in the die, for the pad ring's orientations
proc placed_box {inst x0 y0 x1 y1} {
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    switch [$inst getOrient] {
        R0 {
            return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        MX {
            return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
        }
        R90 {
            return [list [expr {$x + $height - $y1}] [expr {$y + $x0}] [expr {$x + $height - $y0}] [expr {$y + $x1}]]
        }
        MXR90 {
            return [list [expr {$x + $y0}] [expr {$y + $x0}] [expr {$x + $y1}] [expr {$y + $x1}]]
        }
        default {
            error "[$inst getName] is placed [$inst getOrient], which the source search does not handle"
        }
    }
}

# Solve each net, fed only at its supply pads
# Stop unless every pad named in the specification feeds its net. PSM
# crashes on an empty source file, and it moves a source that misses the
# net onto the nearest node of the net without a message.
set supplies [list \
    VDD VDD sg13g2_IOPadVdd 8 $supply \
    VSS VSS sg13g2_IOPadVss 8 0.0 \
    AVDD $analog_net(AVDD) sg13g2_IOPadAnalog 2 $supply \
    AVSS $analog_net(AVSS) sg13g2_IOPadAnalog 2 0.0]
set skip [expr {[info exists ::env(IR_SKIP_PADS)] ? $::env(IR_SKIP_PADS) : ""}]
foreach {label net_name master count voltage} $supplies {
    if {$label ni $::env(IR_NETS)} {
        continue
    }
    if {[$block findNet $net_name] eq "NULL"} {
        error "no net $net_name in the database"
    }
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    set sources [pad_sources $net_name $master $skip]
    if {[llength $sources] != $count} {
        error "$label ($net_name) has [llength $sources] $master pads with a TopMetal2 pin on it, expected $count"
    }
    set handle [open $out_dir/$label.vsrc w]
    foreach source $sources {
        lassign $source pad x y size
        puts [format "ir: %s fed at %s (%.1f, %.1f) um" $label $pad [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($size) / $dbu}] $voltage]
    }
    close $handle
    puts "ir: $label: net $net_name, [llength $sources] supply pads, solving"
    analyze_power_grid -net $net_name -vsrc $out_dir/$label.vsrc -voltage_file $out_dir/$label.voltages.csv \
        -error_file $out_dir/$label.errors
    puts "ir: $label: solved"
}
puts "ir: done"
