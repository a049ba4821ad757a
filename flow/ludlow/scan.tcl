# Ludlow scan stitching

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
set_thread_count $::threads

read_db $::build_dir/3_place.odb
read_chip_liberty slow

# Read the functional constraints with SCAN_EN left free
# Under its case analysis repair takes the enable for a constant and leaves
# its fanout of some 2,300 scan inputs unbuffered.
set handle [open $::sdc_func]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
foreach line $lines {
    if {![string match {set_case_analysis * \[get_ports SCAN_EN\]} [string trim $line]]} {
        lappend kept $line
    }
}
if {[llength $kept] != [llength $lines] - 1} {
    error "scan: no single case analysis on SCAN_EN in $::sdc_func"
}
set flow_sdc $::build_dir/scan_func.sdc
set handle [open $flow_sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $flow_sdc
set_corner_rc slow
set_dont_use $::place_dont_use
set_dont_use [get_lib_cells */sg13g2_IOPad*]
file mkdir $::build_dir/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain and edge
# In shift every domain runs on REFCLK through its own tree. Each chain
# starts in the partition, on the core clock. Chain 0 then takes the REFCLK
# flops, the SCLK flops and core flops, so the chains cross between domains
# at three links only: from the partition into chain 0's first REFCLK flop,
# and into the SCLK and core head flops. The functional constraints cut each
# of them. Falling-edge flops close their domain.
set domain_of [dict create]
foreach clock $::scan_domain_order {
    foreach edge {rise fall} {
        foreach register [all_registers -clock $clock -${edge}_clock $clock -edge_triggered] {
            dict set domain_of [get_full_name $register] [list $clock $edge]
        }
    }
}
set flops [dict create]
set count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name $inst]
    if {![dict exists $domain_of $name]} {
        error "scan: $name is clocked by none of $::scan_domain_order"
    }
    lassign [dict get $domain_of $name] clock edge
    dict lappend flops $clock [list {*}[center $inst] $edge $inst]
    incr count
}
if {$count < $::scan_chains} {
    error "scan: only $count scan flops found"
}
puts "scan: $count scan flops in $::scan_chains chains"

# Order flops through strips of rows, west to east and back, rising edge first
# The domain's head, where one is named, goes first.
set strip [expr {$::scan_strip_rows * $row_height}]
proc strip_order {entries head} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y edge inst
        set band [expr {$y / $::strip}]
        set along [expr {$band % 2 ? -$x : $x}]
        set group [expr {$edge eq "fall" ? 2 : 1}]
        if {[plain_name $inst] eq $head} {
            set group 0
        }
        lappend keyed [list $group $band $along $inst $edge]
    }
    # Sort along each strip, then by strip, then by group; lsort keeps the order of equal keys
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    if {$head ne "" && [plain_name [lindex $keyed 0 3]] ne $head} {
        error "scan: head flop $head is not in its domain"
    }
    return [lmap entry $keyed {lrange $entry 3 4}]
}

# Share the core flops out by height
# Chain 0 takes the top of the core flops, beside the SPI target, and the
# other chains bands below it, from the bottom up.
set share [expr {$count / $::scan_chains}]
set core_clock [lindex $::scan_domain_order end]
set core [lsort -integer -index 1 [dict get $flops $core_clock]]
set other 0
foreach clock [lrange $::scan_domain_order 0 end-1] {
    incr other [llength [dict get $flops $clock]]
}
set top_count [expr {$count - ($::scan_chains - 1) * $share - $other}]
if {$top_count < 1} {
    error "scan: chain 0 has no room for core flops beside $other other flops"
}
set heads [dict create {*}$::scan_domain_heads]
set chains {}
set chain0 {}
foreach clock [lrange $::scan_domain_order 0 end-1] {
    set head [expr {[dict exists $heads $clock] ? [dict get $heads $clock] : ""}]
    lappend chain0 {*}[strip_order [dict get $flops $clock] $head]
}

# Take each head out of the core flops
proc take_core_flop {name} {
    set at [lsearch -exact [lmap entry $::core {plain_name [lindex $entry 3]}] $name]
    if {$at < 0} {
        error "scan: head flop $name is not a [lindex $::scan_domain_order end] flop"
    }
    set entry [lindex $::core $at]
    set ::core [lreplace $::core $at $at]
    return $entry
}
set core_head [dict get $heads $core_clock]
set head_entry [take_core_flop $core_head]
set chain_heads [dict create]
dict for {chain name} $::scan_chain_heads {
    dict set chain_heads $chain [take_core_flop $name]
}
set top_core [list $head_entry {*}[lrange $core end-[expr {$top_count - 2}] end]]
set core [lrange $core 0 end-[expr {$top_count - 1}]]
lappend chain0 {*}[strip_order $top_core $core_head]
lappend chains $chain0
set first 0
for {set chain 1} {$chain < $::scan_chains} {incr chain} {
    set head [dict get $chain_heads $chain]
    set last [expr {$first + $share - 2}]
    lappend chains [strip_order [list $head {*}[lrange $core $first $last]] [plain_name [lindex $head 3]]]
    set first [expr {$last + 1}]
}
if {$first != [llength $core]} {
    error "scan: [expr {[llength $core] - $first}] core flops left out of the chains"
}

# End each chain on a rising-edge flop that is no synchronizer's first stage
# The last flop drives a DSD pad, whose 4.6 ns into the board load does not
# fit in the half scan period left after a falling edge (-3.8 ns at the slow
# corner in the chip build of commit 506593b). The last such flop moves
# behind the falling-edge ones.
set chains [lmap order $chains {
    for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
        lassign [lindex $order $at] inst edge
        if {$edge eq "rise" && ![string match *meta_reg [plain_name $inst]]} {
            break
        }
    }
    if {$at < 0} {
        error "scan: a chain has no rising-edge flop to end on"
    }
    list {*}[lreplace $order $at $at] [lindex $order $at]
}]

# Find the scan enable and the partition
set enable_net [[[$block findInst pad_SCAN_EN] findITerm p2c] getNet]
set partition [$block findInst $::partition_instance]
if {$enable_net eq "NULL" || $partition eq "NULL"} {
    error "scan: no scan enable net or no partition instance $::partition_instance"
}

# Stitch each chain from the partition's scan output to the DSD select
# The partition's scan input stays on its SDATA pad as the RTL joins it, so
# the partition's flops come first in every chain.
set links 0
set chain_file [open $::build_dir/scan_chains.txt w]
puts $chain_file "# Generated by flow/ludlow/scan.tcl (make chip-scan): each chain from the partition's scan output through the chip's flops to the DSD select; 'fall' marks a falling-edge flop"
set index 0
foreach order $chains {
    set start_iterm [$partition findITerm "scan_out\[$index\]"]
    if {$start_iterm eq "NULL" || [$start_iterm getNet] eq "NULL"} {
        error "scan: $::partition_instance/scan_out\[$index\] not found or on no net"
    }
    set start_net [$start_iterm getNet]

    # Find the DSD select's input, the one other pin on the partition's scan output
    set select_iterms {}
    foreach iterm [$start_net getITerms] {
        if {[$iterm getInst] ne $partition} {
            lappend select_iterms $iterm
        }
    }
    if {[llength $select_iterms] != 1 || [$start_net getBTerms] ne ""} {
        error "scan: $::partition_instance/scan_out\[$index\] drives [llength $select_iterms] pins, the DSD select alone expected"
    }
    set select_iterm [lindex $select_iterms 0]
    set select_name "[plain_name [$select_iterm getInst]]/[[$select_iterm getMTerm] getName]"
    $select_iterm disconnect

    # Link each flop's scan input to the previous flop's output
    set previous $start_net
    set previous_point {}
    foreach entry $order {
        set inst [lindex $entry 0]
        set scan_data [$inst findITerm SCD]
        set scan_enable [$inst findITerm SCE]
        foreach iterm [list $scan_data $scan_enable] {
            if {[$iterm getNet] ne "NULL"} {
                error "scan: [plain_name $inst]/[[$iterm getMTerm] getName] is already connected"
            }
        }
        $scan_data connect $previous
        $scan_enable connect $enable_net
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[plain_name $inst]_scan"]
            [$inst findITerm Q] connect $output
        }
        set previous $output
        set point [center $inst]
        if {$previous_point ne ""} {
            set links [expr {$links + abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
        }
        set previous_point $point
    }
    $select_iterm connect $previous

    puts $chain_file "chain $index $::partition_instance/scan_out\[$index\] $select_name [llength $order]"
    set falling 0
    foreach entry $order {
        lassign $entry inst edge
        if {$edge eq "fall"} {
            puts $chain_file "[plain_name $inst] fall"
            incr falling
        } else {
            puts $chain_file [plain_name $inst]
        }
    }
    puts "scan: chain $index has [llength $order] chip flops ($falling on the falling edge), from [plain_name [lindex $order 0 0]] to [plain_name [lindex $order end 0]], then $select_name"
    incr index
}
close $chain_file
puts [format "scan: %.0f um of links between neighbouring chip flops" [expr {$links / double($dbu)}]]

# Check that no scan pin is left open
set open [open_scan_pins]
if {[llength $open]} {
    error "scan: [llength $open] scan pins still open, first [lindex $open 0]"
}

# Name every net apart from the instances
# SPEF joins an instance to its pin with the same delimiter that joins a net
# to its nodes, so a net named like an instance loses its parasitics' nodes.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
puts "scan: $renamed nets renamed apart from instances"

# Repair the enable's fanout and the long links, then legalize
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Report timing
estimate_parasitics -placement
write_timing_report $::build_dir/reports/3_scan_timing.rpt \
    "ludlow stitched, slow corner, functional constraints, placement parasitics, ideal clocks" 20
report_worst_slack -max
report_worst_slack -min
write_cell_report $::build_dir/reports/3_scan_cells.rpt

write_db $::build_dir/3_scan.odb
