# Ludlow shift-mode hold repair

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
set_thread_count $::threads

# Read the shift constraints on the built trees
# In shift every domain runs on REFCLK through its own tree, so the links
# between domains, in the chains and in the logic, need hold repair that
# the functional constraints never ask for.
set ::clock_tree_built 1
read_db $::build_dir/4_1_cts.odb
read_chip_liberty {slow fast}
read_sdc $::sdc_shift
set_corner_rc {slow fast}
set_dont_use $::place_dont_use
set_dont_use [get_lib_cells */sg13g2_IOPad*]

# Read which clock each register has in the functional mode
set domain_of [dict create]
set handle [open $::build_dir/clock_registers.txt]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
        dict set domain_of [lindex $line 1] [lindex $line 0]
    }
}
close $handle

# Mean shift latency of each functional domain's registers at the slow corner
source /opt/signoff/sdc.tcl
proc domain_means {} {
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk_scan] {
        set name [get_full_name $pin]
        if {![dict exists $::domain_of $name] || ![dict exists $corners slow]} {
            continue
        }
        set domain [dict get $::domain_of $name]
        dict incr counts $domain
        if {![dict exists $sums $domain]} {
            dict set sums $domain 0.0
        }
        dict set sums $domain [expr {[dict get $sums $domain] + [dict get $corners slow] * 1e9}]
    }
    return [dict map {domain sum} $sums {expr {$sum / [dict get $counts $domain]}}]
}

# Put a delay cell between a driver pin and some of its loads, beside the driver
set block [ord::get_db_block]
set delay_count 0
proc delay_loads {driver loads cell type {beside ""}} {
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] "shift_balance_delay$::delay_count"]
    set delayed [odb::dbNet_create $::block "shift_balance_net$::delay_count"]
    $delayed setSigType $type
    [$delay findITerm A] connect [$driver getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    [$delay findITerm X] connect $delayed
    if {$beside eq ""} {
        set beside [$driver getInst]
    }
    set box [$beside getBBox]
    $delay setLocation [$box xMax] [$box yMin]
    $delay setPlacementStatus PLACED
    incr ::delay_count
    return [$delay findITerm X]
}

# Put a delay cell between a driver pin and all of its loads
proc delay_after {driver cell type} {
    set loads [lsearch -all -inline -not -exact [[$driver getNet] getITerms] $driver]
    return [delay_loads $driver $loads $cell $type]
}

# Delay the REFCLK and SCLK trees to meet the core tree
# Each gets delay cells at its head until its registers' mean latency is
# within the tolerance of the core registers' mean.
estimate_parasitics -placement
set chains [dict create]
dict for {domain head} $::shift_balance_heads {
    lassign [split $head /] inst_name pin_name
    set driver [[$block findInst $inst_name] findITerm $pin_name]
    dict set chains $domain {}
    for {set step 0} {$step < $::shift_balance_steps} {incr step} {
        set means [domain_means]
        set short [expr {[dict get $means clk_core] - [dict get $means $domain]}]
        puts [format "shift hold: %s registers %.3f ns, core %.3f ns" $domain [dict get $means $domain] [dict get $means clk_core]]
        if {$short < $::shift_balance_tolerance} {
            break
        }
        set cell [expr {$short > 3 * $::shift_balance_tolerance ? [lindex $::shift_balance_cells 1] : [lindex $::shift_balance_cells 0]}]
        set driver [delay_after $driver $cell CLOCK]
        dict lappend chains $domain $cell
        estimate_parasitics -placement
    }
}

# Delay the clock select's own registers in shift
# The PLL-side synchronizer and the REFCLK enable hang at the clock select,
# ahead of the trees, and in shift they took the clock up to 1.6 ns ahead of
# the port registers' mean at the slow corner. They move behind delay cells
# until they are within the limit of the mean. Only their clock pins move,
# since the same nets feed the trees.
proc scan_latencies {} {
    set latencies [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk_scan] {
        if {[dict exists $corners slow]} {
            dict set latencies [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
        }
    }
    return $latencies
}
set latencies [scan_latencies]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
foreach name [concat {*}[lmap pattern $::shift_early_registers {dict keys $latencies $pattern}]] {
    set sink [sta::sta_to_db_pin [get_pins $name]]
    set driver ""
    foreach iterm [[$sink getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    for {set step 0} {$step < $::shift_balance_steps} {incr step} {
        set latency [dict get [scan_latencies] $name]
        puts [format "shift hold: %s at %.3f ns, mean %.3f ns" $name $latency $mean]
        if {$latency >= $mean - $::shift_early_limit} {
            break
        }
        set driver [delay_loads $driver [list $sink] [lindex $::shift_balance_cells 1] CLOCK]
        estimate_parasitics -placement
    }

    # Drive the clock pin from a buffer beside the register
    # A delay cell's slow edge, carried to the register, took its clock pin to
    # 147 ps of the 150 ps limit at the typical corner.
    if {[string match "shift_balance_delay*" [[$driver getInst] getName]]} {
        delay_loads $driver [list $sink] $::shift_early_buffer CLOCK [$sink getInst]
        puts "shift hold: $name clocked through $::shift_early_buffer"
    }
}

# Delay the resets of the domains that take an outside reset alike
# CS_N resets the SCLK registers straight from its pad, so a later SCLK tree
# would leave their reset release ahead of the clock edge that it follows.
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
}
foreach domain $::shift_balance_resets {
    set drivers [dict create]
    dict for {pin clock} $::domain_of {
        if {$clock ne $domain} {
            continue
        }
        set reset [[dict get $insts [file dirname $pin]] findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$reset getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
            }
        }
    }
    dict for {name driver} $drivers {
        foreach cell [dict get $chains $domain] {
            set driver [delay_after $driver $cell SIGNAL]
        }
        puts "shift hold: reset $name delayed by [llength [dict get $chains $domain]] cells"
    }
}
puts "shift hold: $delay_count delay cells on clocks and resets"
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners
report_worst_slack -min
unset_dont_use $::hold_delay_cells
repair_timing -hold -hold_margin $::hold_margin
set_dont_use $::hold_delay_cells

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_timing_report $::build_dir/reports/4_cts_shift_timing.rpt \
    "ludlow with its clock trees, slow and fast corners, shift constraints, placement parasitics" 20

report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $::build_dir/reports/4_cts_shift_hold.rpt

write_db $::build_dir/4_cts.odb
