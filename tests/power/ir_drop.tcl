# Static IR drop of the chip's core grid at the workload's power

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

# Find where each supply pad feeds its net
# Every cell of the pad ring carries the supply buses in its vdd and vss pins,
# which PSM takes as wires, and the core ring reaches the buses through
# TopMetal2 straps on the west and east sides only. PSM places sources on
# TopMetal2, so each supply pad's source is the middle of its largest
# TopMetal2 pin shape of the net.
proc pad_sources {net_name master} {
    set block [ord::get_db_block]
    set sources {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set best {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                continue
            }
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
        if {$best eq ""} {
            error "[$inst getName] has no TopMetal2 pin on $net_name"
        }
        lassign $best area x0 y0 x1 y1
        lappend sources [list [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
            [expr {min($x1 - $x0, $y1 - $y0)}]]
    }
    if {[llength $sources] == 0} {
        error "no $master pad on $net_name"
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
array set pad_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set sources [pad_sources $net_name $pad_master($net_name)]
    set handle [open $out_dir/$net_name.vsrc w]
    foreach source $sources {
        lassign $source pad x y size
        puts [format "ir: %s fed at %s (%.1f, %.1f) um" $net_name $pad [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($size) / $dbu}] [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    }
    close $handle
    puts "ir: $net_name: [llength $sources] supply pads, solving"
    analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -voltage_file $out_dir/$net_name.voltages.csv \
        -error_file $out_dir/$net_name.errors
}
puts "ir: done"
