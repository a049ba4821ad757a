# PLL interface figures

if {![file isfile flow/ludlow/config.tcl]} {
    puts "pll-report: FAIL, run from the repository's top folder"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corners {slow typ fast}
set out_dir [env_or PLL_REPORT_DIR build/ludlow/pll_report]
set figures_file [env_or PLL_REPORT_FIGURES doc/pll_figures.inc]

# Driver
# Without CORNER the script runs one OpenROAD session a corner and writes
# the figures file from their results.
if {![info exists ::env(CORNER)]} {
    proc fail {message} {
        puts "pll-report: FAIL, $message"
        exit 1
    }

    if {$argc != 2} {
        fail "usage: tclsh flow/check/pll_report.tcl <commit> <chip database>"
    }
    lassign $argv commit database
    if {[catch {exec git rev-parse --verify --quiet "$commit^{commit}"}]} {
        fail "$commit is no commit of this repository"
    }
    set commit [exec git rev-parse --short=7 "$commit^{commit}"]
    if {![file isfile $database] || [file size $database] == 0} {
        fail "missing database $database"
    }
    set openroad [env_or OPENROAD openroad]
    file mkdir $out_dir

    # Measure each corner in its own session
    set results [dict create]
    foreach corner $corners {
        set result_file $out_dir/$corner.txt
        set log_file $out_dir/$corner.log
        file delete -force $result_file
        puts "pll-report: $corner corner on $database"
        set start [clock seconds]
        set ::env(CORNER) $corner
        set ::env(PLL_REPORT_DB) $database
        set failed [catch {exec {*}$openroad -no_init -exit [info script] >& $log_file}]
        unset ::env(CORNER)
        if {![file isfile $result_file]} {
            puts [exec tail -n 20 $log_file]
            fail "the $corner session wrote no results, see $log_file"
        }
        set handle [open $result_file]
        set lines [split [string trim [read $handle]] "\n"]
        close $handle
        set values [dict create]
        set faults {}
        foreach line $lines {
            if {![regexp {^(\S+) ?(.*)$} $line -> key rest]} {
                fail "unparsed line '$line' in $result_file"
            }
            if {$key eq "fault"} {
                lappend faults $rest
            } else {
                dict lappend values $key [split $rest " "]
            }
        }
        foreach message $faults {
            puts "pll-report: $corner: $message"
        }
        if {[llength $faults] == 1} {
            fail "a fault at the $corner corner, see $result_file"
        } elseif {[llength $faults]} {
            fail "[llength $faults] faults at the $corner corner, see $result_file"
        }
        if {$failed || ![dict exists $values complete]} {
            puts [exec tail -n 20 $log_file]
            fail "the $corner session stopped early, see $log_file"
        }
        dict set results $corner $values
        puts "pll-report: $corner corner done in [expr {[clock seconds] - $start}] s"
    }

    # Take one figure, failing on anything missing or not a number
    proc figure {corner key {index 0}} {
        if {![dict exists $::results $corner $key]} {
            fail "no $key in the $corner results"
        }
        set value [lindex [dict get $::results $corner $key] 0 $index]
        if {![string is double -strict $value]} {
            fail "$key of the $corner corner reads '$value', not a number"
        }
        return $value
    }

    proc ns {corner key {index 0}} {
        return [format %.3f [figure $corner $key $index]]
    }

    proc span {corner key} {
        return "[ns $corner $key 0] to [ns $corner $key 1]"
    }

    # Wrap a paragraph to the width of the documents
    proc paragraph {text} {
        set lines {}
        set line ""
        foreach word [regexp -all -inline {\S+} $text] {
            if {$line ne "" && [string length "$line $word"] > 78} {
                lappend lines $line
                set line $word
            } else {
                set line [string trimleft "$line $word"]
            }
        }
        lappend lines $line ""
        return $lines
    }

    # Fill a table with aligned columns
    proc table {caption header rows} {
        set widths {}
        foreach cell $header {
            lappend widths [string length $cell]
        }
        foreach row $rows {
            set column 0
            foreach cell $row {
                lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
                incr column
            }
        }
        set rule [join [lmap width $widths {string repeat = $width}] "  "]
        set lines [list ".. table:: $caption" ""]
        lappend lines "   $rule"
        lappend lines "   [join [lmap cell $header width $widths {format %-*s $width $cell}] {  }]"
        lappend lines "   $rule"
        foreach row $rows {
            lappend lines "   [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] {  }]]"
        }
        lappend lines "   $rule" ""
        return $lines
    }

    # Check that the sessions agree on what the database holds
    set stages [dict get $results slow refclk_stage]
    foreach corner $corners {
        foreach key {refclk_stage registers srams dsd_registers over_pll_signal over_pll_special over_pll_instances supply_on_ports} {
            if {![dict exists $results $corner $key]} {
                fail "no $key in the $corner results"
            }
        }
        if {[lmap stage [dict get $results $corner refclk_stage] {lrange $stage 0 1}] ne [lmap stage $stages {lrange $stage 0 1}]} {
            fail "the REFCLK path differs between the slow and $corner sessions"
        }
    }

    # Write the figures
    set names [lmap corner $corners {lindex [dict get $results $corner corner_view] 0 0}]
    set lines [list ".. Generated by flow/check/pll_report.tcl from $database (commit $commit). Regenerate it with make pll-report." ""]
    lappend lines {*}[paragraph "The figures below were measured on \`\`$database\`\` of commit\
        \`\`$commit\`\` with sign-off's extracted parasitics of that database and the functional\
        constraints, one corner a session. Delays are given early to late, and late arrivals carry the\
        constraints' 5% derate. The PLL's pin capacitance comes from its black-box views, and the timer\
        starts clk_core at CLKOUT with an ideal edge, so every figure that starts or ends at a PLL pin is\
        an estimate until the PLL's characterized views replace them."]

    set path {}
    foreach stage $stages {
        lassign $stage pin master
        lappend path "[lindex [split $pin /] 0] ($master)"
    }
    set path_text "[join [lrange $path 0 end-1] {, }] and [lindex $path end]"
    lappend lines {*}[paragraph "REFCLK reaches the PLL through $path_text at every corner."]

    set rows {}
    foreach corner $corners name $names {
        set limit [ns $corner refclk_limit]
        lappend rows [list $name [ns $corner refclk_pad_transition] \
            "[ns $corner refclk_transition 0] / [ns $corner refclk_transition 1]" $limit \
            [span $corner refclk_delay_rise] [span $corner refclk_delay_fall]]
    }
    lappend lines {*}[table "REFCLK from its pad to the PLL's pin, in ns" \
        {Corner {Pad output transition} {At u_pll/REFCLK, rise / fall} Limit {Delay, rising edge} {Delay, falling edge}} \
        $rows]

    set rows {}
    set register_count [figure slow registers 0]
    set sram_count [figure slow srams 0]
    set dsd_count [figure slow dsd_registers 0]
    lappend rows [concat [list "chip registers ([format %.0f $register_count]), least"] \
        [lmap corner $corners {ns $corner registers 1}]]
    lappend rows [concat [list "chip registers, mean"] [lmap corner $corners {ns $corner registers 2}]]
    lappend rows [concat [list "chip registers, most"] [lmap corner $corners {ns $corner registers 3}]]
    lappend rows [concat [list "SRAM clock pins ([format %.0f $sram_count]), least to most"] \
        [lmap corner $corners {string cat [ns $corner srams 1] " to " [ns $corner srams 3]}]]
    lappend rows [concat [list "partition clock pin"] [lmap corner $corners {ns $corner partition_clock}]]
    lappend rows [concat [list "serializer DSD registers ([format %.0f $dsd_count]), mean"] \
        [lmap corner $corners {ns $corner dsd_registers 2}]]
    lappend rows [concat [list "DSD\[5:0\] pad pins, early to late"] [lmap corner $corners {span $corner dsd_pads}]]
    lappend rows [concat [list "DSDCLK pad pin, early to late"] [lmap corner $corners {span $corner dsdclk_pad}]]
    lappend rows [concat [list "DSD after DSDCLK at the pins"] [lmap corner $corners {span $corner dsd_after_dsdclk}]]
    lappend lines {*}[table "clk_core from the PLL's CLKOUT pin, rising edge, late arrival unless stated, in ns" \
        [concat Sink $names] $rows]

    set rows {}
    lappend rows [concat [list "CLKOUT load, fF (limit [format %.0f [expr {1000 * [figure slow clkout_limit]}]])"] \
        [lmap corner $corners {format %.1f [figure $corner clkout_load]}]]
    lappend rows [concat [list "LOCK to its [format %.0f [figure slow lock 0]] synchronizers, worst slack, ns"] \
        [lmap corner $corners {ns $corner lock 1}]]
    lappend rows [concat [list "timed paths into RESET, DIVN and DIVM"] \
        [lmap corner $corners {format %.0f [figure $corner pll_input_paths]}]]
    lappend lines {*}[table "Other PLL pins" [concat Figure $names] $rows]

    proc count_of {key singular plural} {
        set count [format %.0f [figure slow $key]]
        if {$count == 0} {
            return "no $singular"
        }
        return "$count [expr {$count == 1 ? $singular : $plural}]"
    }
    lappend lines {*}[paragraph "Over the PLL's box the database holds\
        [count_of over_pll_signal {signal wire or via} {signal wires or vias}],\
        [count_of over_pll_special {grid shape} {grid shapes}] and\
        [count_of over_pll_instances {instance} {instances}] besides the PLL. The AVDD and AVSS plates\
        end on the PLL's supply ports in [count_of supply_on_ports shape shapes]."]

    set handle [open $figures_file w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "pll-report: wrote $figures_file"
    exit 0
}

# Session
# One corner a session, since the timer mixes corners on a forwarded clock.
set corner $::env(CORNER)
set database [env_or PLL_REPORT_DB build/ludlow/6_eco.odb]
file mkdir $out_dir
set results_handle [open $out_dir/$corner.txt w]
set fault_count 0

proc record {key args} {
    puts $::results_handle "$key [join $args { }]"
    flush $::results_handle
}

proc fault {message} {
    puts "pll-report: fault: $message"
    record fault $message
    incr ::fault_count
}

proc stop {message} {
    fault $message
    close $::results_handle
    exit 1
}

if {$corner ni $corners} {
    stop "CORNER must be one of $corners, not $corner"
}
source flow/ludlow/config.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
set view [lindex $::corner_views($corner) 0]
set spef [env_or PLL_REPORT_SPEF build/signoff/ludlow/parasitics/$view.spef]
set sdc [env_or PLL_REPORT_SDC $::sdc_func]
set pll_liberty views/pll/pll_$view.lib
foreach path [list $database $spef $sdc $pll_liberty $::partition_lib_stem$corner.lib] {
    if {![file isfile $path] || [file size $path] == 0} {
        stop "missing input $path"
    }
}
record corner $corner
record corner_view $view
record database $database
record spef $spef
record sdc $sdc

# Read the PLL's limits from its Liberty
set handle [open $pll_liberty]
set liberty [read $handle]
close $handle
if {![regexp {pin \(REFCLK\) \{[^\}]*max_transition : ([0-9.]+);} $liberty -> refclk_limit]} {
    stop "no max_transition on REFCLK in $pll_liberty"
}
if {![regexp {pin \(CLKOUT\) \{[^\}]*max_capacitance : ([0-9.]+);} $liberty -> clkout_limit]} {
    stop "no max_capacitance on CLKOUT in $pll_liberty"
}
record refclk_limit $refclk_limit
record clkout_limit $clkout_limit

# Load the database, views, constraints and parasitics
# Any STA warning is a fault, so a name that matches nothing fails the run.
proc run_quietly {command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        stop "$command: $message"
    }
    foreach warning [regexp -all -inline {\[(?:WARNING|ERROR) STA-[0-9]+\][^\n]*} $log] {
        fault "$command: $warning"
    }
}
puts "pll-report: reading $database"
read_db $database
read_chip_liberty $corner
set ::clock_tree_built 1
run_quietly [list read_sdc $sdc]
run_quietly [list read_spef $spef]
sta::worst_slack_cmd max

# Collect a clock's arrivals at a pin, in ns after the clock's edge at its source
# A clock kind takes the propagated clock, a data kind what registers on that
# clock launch, without the forwarded clock's own source paths.
proc arrivals {pin clock_name kind min_max edges} {
    set clock [sta::find_clock $clock_name]
    set found {}
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $min_max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) ?(.*)$} [$path tag] -> tag_clock edge rest]} {
                    continue
                }
                if {$tag_clock ne $clock_name || $edge ni $edges} {
                    continue
                }
                set propagated [string match "(clock prop)*" $rest]
                if {($kind eq "clock") != $propagated || [string match "*(genclk)*" $rest]} {
                    continue
                }
                set edge_time [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]
                lappend found [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
            }
            $paths finish
        }
    }
    return $found
}

proc pin_of {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        stop "no single pin $name"
    }
    return $pin
}

# Record a group's count, least, mean and most, failing on an empty group
proc record_group {key values} {
    if {![llength $values]} {
        stop "no arrivals for $key"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    record $key [llength $values] [format %.4f [tcl::mathfunc::min {*}$values]] [format %.4f $mean] \
        [format %.4f [tcl::mathfunc::max {*}$values]]
}

# Measure REFCLK from its pad to the PLL's pin
puts "pll-report: REFCLK path"
set refclk_pin [pin_of u_pll/REFCLK]
foreach edge {^ v} key {refclk_delay_rise refclk_delay_fall} {
    set early [arrivals $refclk_pin clk_ref clock min [list $edge]]
    set late [arrivals $refclk_pin clk_ref clock max [list $edge]]
    if {![llength $early] || ![llength $late]} {
        stop "clk_ref does not reach u_pll/REFCLK"
    }
    record $key [format %.4f [tcl::mathfunc::min {*}$early]] [format %.4f [tcl::mathfunc::max {*}$late]]
}
set rise [get_property $refclk_pin slew_max_rise]
set fall [get_property $refclk_pin slew_max_fall]
record refclk_transition [format %.4f $rise] [format %.4f $fall]
if {max($rise, $fall) > $refclk_limit} {
    fault [format "transition at u_pll/REFCLK %.3f ns, above the PLL's %.3f ns" [expr {max($rise, $fall)}] $refclk_limit]
}

# List the cells between the pad and the PLL
set vertex [lindex [$refclk_pin vertices] 0]
set paths [$vertex path_iterator rise max]
set stages {}
while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* clk_ref ^ (clock prop)*" [$path tag]]} {
        foreach pin [lreverse [$path pins]] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set transition [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            lappend stages [list [get_full_name $pin] $master $transition]
        }
        break
    }
}
$paths finish
if {![llength $stages] || ![string match sg13g2_IOPadIn [lindex $stages 0 1]]} {
    stop "the REFCLK path to u_pll/REFCLK does not start at an input pad"
}
foreach stage $stages {
    lassign $stage pin master transition
    record refclk_stage $pin $master [format %.4f $transition]
}
record refclk_pad_transition [format %.4f [lindex $stages 0 2]]

# Measure clk_core from CLKOUT to the registers, SRAMs and partition
puts "pll-report: clk_core insertion"
set clkout_pin [pin_of u_pll/CLKOUT]
set clkout_net [get_nets -of_objects $clkout_pin]
set clkout_load [expr {1e15 * [$clkout_net capacitance [sta::cmd_scene] max]}]
record clkout_load [format %.2f $clkout_load]
if {$clkout_load > 1000 * $clkout_limit} {
    fault [format "CLKOUT drives %.1f fF, above the PLL's %.0f fF" $clkout_load [expr {1000 * $clkout_limit}]]
}

set register_arrivals {}
set sram_arrivals {}
set dsd_arrivals {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match $::partition_instance/* $name]} {
        continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $master]} {
        continue
    }
    set late [arrivals $pin clk_core clock max {^}]
    if {![llength $late]} {
        continue
    }
    set arrival [tcl::mathfunc::max {*}$late]
    if {[string match RM_IHPSG13_* $master]} {
        lappend sram_arrivals $arrival
    } else {
        lappend register_arrivals $arrival
    }
    if {[string match {u_decode.u_serializer.dsd\[*\]_reg/CLK} $name]} {
        lappend dsd_arrivals $arrival
    }
}
record_group registers $register_arrivals
record_group srams $sram_arrivals
record_group dsd_registers $dsd_arrivals
set late [arrivals [pin_of $::partition_instance/clk] clk_core clock max {^}]
if {![llength $late]} {
    stop "clk_core does not reach $::partition_instance/clk"
}
record partition_clock [format %.4f [tcl::mathfunc::max {*}$late]]

# Measure the DSD and DSDCLK pads' outputs from the same CLKOUT edge
puts "pll-report: DSD and DSDCLK pads"
set dsd_early {}
set dsd_late {}
foreach index {0 1 2 3 4 5} {
    set pin [pin_of pad_DSD_$index/pad]
    set early [arrivals $pin clk_core data min {^}]
    set late [arrivals $pin clk_core data max {^}]
    if {![llength $early] || ![llength $late]} {
        stop "no clk_core arrival at pad_DSD_$index/pad"
    }
    lappend dsd_early {*}$early
    lappend dsd_late {*}$late
}
set pin [pin_of pad_DSDCLK/pad]
set dsdclk_early [arrivals $pin clk_core data min {^}]
set dsdclk_late [arrivals $pin clk_core data max {^}]
if {![llength $dsdclk_early] || ![llength $dsdclk_late]} {
    stop "no clk_core arrival at pad_DSDCLK/pad"
}
set dsd_least [tcl::mathfunc::min {*}$dsd_early]
set dsd_most [tcl::mathfunc::max {*}$dsd_late]
set dsdclk_least [tcl::mathfunc::min {*}$dsdclk_early]
set dsdclk_most [tcl::mathfunc::max {*}$dsdclk_late]
record dsd_pads [format %.4f $dsd_least] [format %.4f $dsd_most]
record dsdclk_pad [format %.4f $dsdclk_least] [format %.4f $dsdclk_most]
record dsd_after_dsdclk [format %.4f [expr {$dsd_least - $dsdclk_most}]] [format %.4f [expr {$dsd_most - $dsdclk_least}]]

# Time LOCK into its synchronizers and look for checks on the PLL's inputs
puts "pll-report: LOCK and the PLL's inputs"
set lock_ends [find_timing_paths -through [pin_of u_pll/LOCK] -path_delay max -group_path_count 10 -endpoint_path_count 1]
if {![llength $lock_ends]} {
    stop "no timed path from u_pll/LOCK"
}
set lock_slack [tcl::mathfunc::min {*}[lmap path_end $lock_ends {get_property $path_end slack}]]
record lock [llength $lock_ends] [format %.4f $lock_slack]
set inputs [get_pins {u_pll/RESET u_pll/DIVN* u_pll/DIVM*}]
if {[llength $inputs] != 9} {
    stop "expected 9 control pins on u_pll, found [llength $inputs]"
}
record pll_input_paths [llength [find_timing_paths -to $inputs -path_delay min_max -group_path_count 10]]

# Look for routing and cells over the PLL
# A net may end on its own PLL pin, inside the box, and the analog supply's
# plates land on the supply ports. Anything else over the box is a fault.
puts "pll-report: routing over the PLL"
set block [ord::get_db_block]
set pll [$block findInst $::pll_instance]
set box [$pll getBBox]
set pll_x0 [$box xMin]
set pll_y0 [$box yMin]
set pll_x1 [$box xMax]
set pll_y1 [$box yMax]

proc overlap {x0 y0 x1 y1} {
    return [expr {$x1 > $::pll_x0 && $x0 < $::pll_x1 && $y1 > $::pll_y0 && $y0 < $::pll_y1}]
}

# List each net's pin shapes on the PLL, in database units
if {[$pll getOrient] ne "R0"} {
    stop "$::pll_instance is placed [$pll getOrient], and its pins are read as R0"
}
lassign [$pll getLocation] pll_x pll_y
set pin_shapes [dict create]
foreach iterm [$pll getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            dict lappend pin_shapes [$net getName] [list [[$shape getTechLayer] getName] \
                [expr {[$shape xMin] + $pll_x}] [expr {[$shape yMin] + $pll_y}] \
                [expr {[$shape xMax] + $pll_x}] [expr {[$shape yMax] + $pll_y}]]
        }
    }
}

# Take a shape as landing when its part over the box lies within one of its net's pin shapes
proc on_own_pin {net_name layer x0 y0 x1 y1} {
    if {![dict exists $::pin_shapes $net_name]} {
        return 0
    }
    set x0 [expr {max($x0, $::pll_x0)}]
    set y0 [expr {max($y0, $::pll_y0)}]
    set x1 [expr {min($x1, $::pll_x1)}]
    set y1 [expr {min($y1, $::pll_y1)}]
    foreach pin [dict get $::pin_shapes $net_name] {
        lassign $pin pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
            return 1
        }
    }
    return 0
}

set over_signal 0
set over_special 0
set supply_on_ports 0
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
                if {![overlap [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    continue
                }
                if {[$shape isVia] || ![on_own_pin $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    incr over_signal
                    fault "$name has a [expr {[$shape isVia] ? "via" : "wire"}] on $layer over the PLL"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![overlap [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                continue
            }
            set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
            if {![$sbox isVia] && [on_own_pin $name $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                incr supply_on_ports
                continue
            }
            incr over_special
            fault "$name has a grid shape on $layer over the PLL"
        }
    }
}

set over_instances 0
foreach inst [$block getInsts] {
    if {$inst eq $pll} {
        continue
    }
    set inst_box [$inst getBBox]
    if {[overlap [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]} {
        incr over_instances
        fault "[$inst getName] is placed over the PLL"
    }
}
record over_pll_signal $over_signal
record over_pll_special $over_special
record over_pll_instances $over_instances
record supply_on_ports $supply_on_ports
if {$supply_on_ports == 0} {
    fault "no analog supply shape lands on the PLL's ports"
}

# Close the results
if {$fault_count} {
    close $results_handle
    puts "pll-report: $corner corner failed, $fault_count faults, see $out_dir/$corner.txt"
    exit 1
}
record complete 1
close $results_handle
puts "pll-report: $corner corner clean, see $out_dir/$corner.txt"
