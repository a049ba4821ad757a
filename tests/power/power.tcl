# Chip power at the typical corner from the workload's activity

source flow/ludlow/config.tcl
source flow/common/platform.tcl
source flow/ludlow/flow_sdc.tcl
set out_dir $::env(POWER_OUT)
set corner typ

# Read the typical views, the partition's cells flat rather than its timing view
read_liberty [cell_liberty $corner]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty [macro_liberty $macro $corner]
}
read_liberty $::io_lib_dir/sg13g2_io_$::io_liberty($corner).lib
read_liberty views/pll/pll_[lindex $::corner_views($corner) 0].lib

# Link both netlists, the partition as a hierarchical instance
read_verilog $::env(POWER_CHIP_NETLIST)
read_verilog $::env(POWER_ENGINE_NETLIST)
link_design ludlow
set engine [get_cells $::partition_instance]
if {[llength $engine] != 1 || ![get_property $engine is_hierarchical]} {
    error "$::partition_instance is not a hierarchical instance of the partition's netlist"
}
puts "power: linked, [llength [get_cells -hierarchical *]] instances"

# Extracted wires of both levels
read_spef $::env(POWER_CHIP_SPEF)
read_spef -path $::partition_instance $::env(POWER_ENGINE_SPEF)
puts "power: parasitics read"

# Functional constraints with the clock trees built
set ::clock_tree_built 1
read_flow_sdc
puts "power: constraints read, clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"

# Activity of the workload's steady decode window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# Report the design's groups
report_power -digits 6 > $out_dir/report_power.txt
puts "power: reports written to $out_dir"

# Sum the leaf instances by part of the chip
set scene [sta::cmd_scene]
array set part {}
foreach name {chip_cells chip_srams pads pll partition_cells partition_srams} {
    set part($name) {0.0 0.0 0.0 0.0 0}
}
set prefix "$::partition_instance/"
set leaves {}
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical]} {
        lappend leaves $inst
    }
}
foreach inst $leaves {
    if {[get_property $inst liberty_cell] in {"" NULL}} {
        continue
    }
    set cell_name [get_property $inst ref_name]
    set full_name [get_full_name $inst]
    set inside [string equal -length [string length $prefix] $prefix $full_name]
    if {[string match RM_IHPSG13_* $cell_name]} {
        set name [expr {$inside ? "partition_srams" : "chip_srams"}]
    } elseif {$inside} {
        set name partition_cells
    } elseif {[string match sg13g2_IOPad* $cell_name]} {
        set name pads
    } elseif {$cell_name eq "pll"} {
        set name pll
    } else {
        set name chip_cells
    }
    set values [sta::instance_power $inst $scene]
    set sums {}
    foreach sum [lrange $part($name) 0 3] value $values {
        lappend sums [expr {$sum + $value}]
    }
    lappend sums [expr {[lindex $part($name) 4] + 1}]
    set part($name) $sums
}
foreach name {chip_cells chip_srams pads pll partition_cells partition_srams} {
    lassign $part($name) internal switching leakage total count
    puts [format "power: part %s %d %.6e %.6e %.6e %.6e" $name $count $internal $switching $leakage $total]
}

# Count where the pins' activity came from
# OpenSTA reaches a pin only by propagation from the inputs and through
# flops, never through an SRAM, so an SRAM's outputs and the flops' D pins
# behind them keep no activity even where the SAIF file names them.
array set origin {}
set pins 0
foreach inst $leaves {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output inout}} {
            continue
        }
        incr origin([lindex [get_property $pin activity] 2])
        incr pins
    }
}
foreach source [lsort [array names origin]] {
    puts "power: pins $source $origin($source)"
}
puts "power: pins total $pins"

# Flop outputs of both levels
set registers 0
set register_saif 0
foreach pin [all_registers -edge_triggered -output_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    incr registers
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
        incr register_saif
    }
}
puts "power: register outputs $registers annotated $register_saif"
puts "power: done"
