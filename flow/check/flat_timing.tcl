# Flat timing of the chip and its partition

set mode $::env(MODE)
set corner $::env(CORNER)
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set flat_dir [env_or FLAT_DIR build/flat]
set run_kind [env_or FLAT_RUN final]
set chip_netlist [env_or CHIP_NETLIST build/ludlow/6_eco.v]
set partition_netlist [env_or PARTITION_NETLIST build/dst_engine/6_eco.v]
set flat_spef [env_or FLAT_SPEF $flat_dir/flat_$corner.spef]
set sdc [env_or FLAT_SDC constraints/ludlow_$mode.sdc]
set out_dir [env_or FLAT_OUT $flat_dir/${mode}_$corner]
set partition_path u_decode.u_engine
if {![info exists results_name]} {
    set results_name results.txt
}
file mkdir $out_dir
set_thread_count [env_or FLAT_THREADS 2]

# Record the session's figures, and stop on a fault that leaves nothing to time
set ::results {}
set ::faults {}
proc record {key args} {
    lappend ::results "$key [join $args { }]"
}
proc fault {message} {
    lappend ::faults $message
    puts "flat: fault: $message"
}
proc finish {} {
    set handle [open $::out_dir/$::results_name w]
    foreach line $::results {
        puts $handle $line
    }
    foreach message $::faults {
        puts $handle "fault $message"
    }
    puts $handle "complete 1"
    close $handle
    if {[llength $::faults]} {
        puts "flat: $::mode $::corner failed, [llength $::faults] faults, see $::out_dir/$::results_name"
        exit 1
    }
    puts "flat: $::mode $::corner clean, see $::out_dir/$::results_name"
}
proc stop {message} {
    fault $message
    finish
}

record run $run_kind
record mode $mode
record corner $corner
if {$mode ni {func shift} || $corner ni {slow fast}} {
    stop "MODE must be func or shift and CORNER slow or fast, not $mode and $corner"
}
foreach path [list $chip_netlist $partition_netlist $flat_spef $sdc] {
    if {![file isfile $path] || [file size $path] == 0} {
        stop "missing input $path"
    }
}
record chip_netlist $chip_netlist
record partition_netlist $partition_netlist
record spef $flat_spef
record sdc $sdc

# Libraries of both levels, without the partition's own timing view
source flow/ludlow/config.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
read_lefs $macros
read_lef $::io_lef
read_lef $::bondpad_lef
read_lef $::pll_lef
read_libraries $macros $corner
set suffix [lindex $::corner_views($corner) 0]
read_liberty -corner $corner $::io_lib_dir/sg13g2_io_$::io_liberty($corner).lib
read_liberty -corner $corner views/pll/pll_$suffix.lib

# Link the chip with the partition's netlist in place of its black box
puts "flat: linking $chip_netlist with $partition_netlist"
read_verilog $partition_netlist
read_verilog $chip_netlist
if {[catch {link_design ludlow} message]} {
    stop "the netlists do not link: $message"
}
set partition_cells [llength [get_cells -hierarchical -quiet $partition_path/*]]
if {$partition_cells < 1000} {
    stop "only $partition_cells cells under $partition_path, so the partition's netlist is not in place"
}
record cells [llength [get_cells -hierarchical *]]
record partition_cells $partition_cells

# Read parasitics, and fail on any name that the netlists do not have
# The partition's SPEF comes stitched into the chip's at the partition's pins.
# link_design flattens both netlists, so read_spef -path has no instance to
# take it, and the hierarchical link leaves the boundary nets unannotated.
proc read_parasitics {path} {
    puts "flat: reading $path"
    utl::teeStringBegin
    set failed [catch {read_spef $path} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        stop "$path could not be read: $message"
    }
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $log]
    if {[llength $warnings]} {
        fault "$path gave [llength $warnings] STA warnings, first: [lindex $warnings 0]"
    }
}
read_parasitics $flat_spef

# Chip nets on the partition's ports, from the chip netlist's instance
# The flat link has no pin at the partition's edge: each port's chip net runs
# on into the partition under the chip's name. Returns a dict of port bit
# names (scan_in[0]) to net names, or stops on a netlist that cannot be read.
proc partition_port_nets {netlist} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set instance [string map {. \\.} $::partition_path]
    if {![regexp "dst_engine \\\\$instance +\\((\[^;\]*)\\);" $text -> ports]} {
        stop "no instance $::partition_path of dst_engine in $netlist"
    }
    set nets [dict create]
    foreach {-> port expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $ports] {
        set expression [string trim $expression]
        if {[string index $expression 0] eq "\{"} {
            set bits [split [string trim $expression "\{\}"] ,]
        } else {
            set bits [list $expression]
        }
        set width [llength $bits]
        set index [expr {$width - 1}]
        foreach bit $bits {
            set name [string trim $bit]
            if {[string index $name 0] eq "\\"} {
                set name [string range $name 1 end]
            }
            set key [expr {$width > 1 ? "$port\[$index\]" : $port}]
            dict set nets $key $name
            incr index -1
        }
    }
    return $nets
}

# The mode's SDC for the flat link
# A get_pins of partition ports becomes a get_pins of the partition's own
# cell pins on their chip nets (the loads of an input port, the driver of an
# output port; an exception through nets crashed OpenSTA here), and a -to of
# such a variable becomes -through, since the path now goes on to the
# partition's own registers: a bound to the partition's input pin then holds
# the path to the register behind it, the stricter reading. A partition pin
# that maps to no cell pin stops the session, and any name left over gives an
# STA warning below.
proc flat_sdc {sdc out} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set nets [partition_port_nets $::chip_netlist]
    set prefix [string map {. \\.} $::partition_path]
    set mapped 0
    set variables {}
    set lines {}
    foreach line [split $text "\n"] {
        set start 0
        while {[regexp -indices -start $start "\\\[get_pins \\{$prefix/(\[^\}\]+)\\}\\\]" $line whole pattern]} {
            set port_pattern [string range $line {*}$pattern]
            set found {}
            set glob [string map {\[ \\\[ \] \\\]} $port_pattern]
            dict for {bit net} $nets {
                if {[string match $glob $bit]} {
                    lappend found $net
                }
            }
            set pins {}
            foreach net $found {
                foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net]] {
                    if {[string match "$::partition_path/*" [get_full_name $pin]]} {
                        lappend pins [get_full_name $pin]
                    }
                }
            }
            if {![llength $found] || ![llength $pins]} {
                stop "$sdc: the partition pin $::partition_path/$port_pattern is on no chip net"
            }
            set replacement "\[get_pins \{[join $pins { }]\}\]"
            set line [string replace $line {*}$whole $replacement]
            set start [expr {[lindex $whole 0] + [string length $replacement]}]
            puts "flat: $::partition_path/$port_pattern taken as the partition's pins on chip nets [join $found {, }]: [join $pins {, }]"
            incr mapped
            if {[regexp {^\s*set\s+(\w+)\s} $line -> variable]} {
                lappend variables $variable
            }
        }
        foreach variable $variables {
            regsub -all "\\-to \\\$$variable\\M" $line "-through \$$variable" line
        }
        lappend lines $line
    }
    set handle [open $out w]
    puts $handle [join $lines "\n"]
    close $handle
    return $mapped
}
set flat_sdc_file $out_dir/flat_[file tail $sdc]
record sdc_partition_pins [flat_sdc $sdc $flat_sdc_file]

# Read the constraints as the flow does once the tree is built
# Any STA warning is a fault, so a name that matches nothing fails the run.
set ::clock_tree_built 1
set sdc $flat_sdc_file
puts "flat: reading $sdc"
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
    stop "$sdc could not be read: $message"
}
set warnings [regexp -all -inline {\[(?:WARNING|ERROR) STA-[0-9]+\][^\n]*} $log]
record sdc_warnings [llength $warnings]
foreach warning $warnings {
    fault "$sdc: $warning"
}

# Read the parasitics again, since the SDC's port loads are timed wrongly
# until the SPEF follows them
read_parasitics $flat_spef

if {[info exists ::flat_load_only]} {
    return
}

# Sort the drivers that lack parasitics
# A net that joins only pads, bond pads and ports has no routed wire, and a
# net without a timed load cannot move any path, so neither is counted.
# The report escapes brackets in names, which the database may keep or not.
proc db_pin {name} {
    set block [ord::get_db_block]
    set at [string last / $name]
    if {$at < 0} {
        return [list bterm [$block findBTerm [string map {\\ {}} $name]]]
    }
    set inst_name [string range $name 0 [expr {$at - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return {}
    }
    return [list iterm [$inst findITerm [string map {\\ {}} [string range $name [expr {$at + 1}] end]]]]
}

set ::timed_masters [dict create]
proc timed_master {name} {
    if {![dict exists $::timed_masters $name]} {
        dict set ::timed_masters $name [llength [get_lib_cells -quiet */$name]]
    }
    return [dict get $::timed_masters $name]
}

proc net_kind {net} {
    set loads 0
    set bond 1
    set inside 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {![string match sg13g2_IOPad* $name] && ![string match bondpad_* $name]} {
            set bond 0
        }
        if {![string match $::partition_path/* [[$iterm getInst] getName]]} {
            set inside 0
        }
        if {[$iterm isInputSignal] && [timed_master $name]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        set inside 0
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    if {$bond} {
        return bond
    }
    if {$loads == 0} {
        return unloaded
    }
    if {$inside} {
        return partition
    }
    return chip
}

puts "flat: counting nets without parasitics"
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set log [utl::redirectStringEnd]
set counts [dict create bond 0 unloaded 0 partition 0 chip 0]
set listing [open $out_dir/unannotated.txt w]
set drivers {}
foreach line [split $log "\n"] {
    if {[regexp {^ (\S.*)$} $line -> name]} {
        lappend drivers [string trim $name]
    }
}
foreach name $drivers {
    set found [db_pin $name]
    if {![llength $found] || [lindex $found 1] eq "NULL"} {
        stop "annotation report names $name, which the database does not have"
    }
    set net [[lindex $found 1] getNet]
    if {$net eq "NULL"} {
        set kind unloaded
    } else {
        set kind [net_kind $net]
    }
    dict incr counts $kind
    puts $listing "$kind $name"
}
close $listing
dict for {kind count} $counts {
    record unannotated_$kind $count
}
set judged [dict get $counts partition]
if {$run_kind ne "development"} {
    incr judged [dict get $counts chip]
}
record unannotated $judged
if {$judged} {
    fault "$judged loaded nets without parasitics, see $out_dir/unannotated.txt"
}

# Slack by kind of check
set async_group {}
set data_groups {}
foreach group [sta::path_group_names] {
    if {$group eq "asynchronous"} {
        lappend async_group $group
    } elseif {$group ne "unconstrained"} {
        lappend data_groups $group
    }
}
proc check_slack {name delay groups} {
    puts "flat: $name slack"
    set worst {}
    if {[llength $groups]} {
        set worst [find_timing_paths -path_delay $delay -path_group $groups -group_path_count 1 -sort_by_slack]
    }
    if {![llength $worst]} {
        record ${name}_wns none
        record ${name}_tns 0.000
        record ${name}_violators 0
        return
    }
    # Take the worst slack first, because the next search frees these paths
    set wns [get_property [lindex $worst 0] slack]
    set violators [find_timing_paths -path_delay $delay -path_group $groups \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path_end $violators {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    record ${name}_wns [format %.3f $wns]
    record ${name}_tns [format %.3f $total]
    record ${name}_violators [llength $violators]
    if {$wns < 0.0} {
        fault [format "%s slack %.3f ns, %d endpoints, TNS %.3f ns" $name $wns [llength $violators] $total]
    }
}
check_slack setup max $data_groups
check_slack hold min $data_groups
check_slack recovery max $async_group
check_slack removal min $async_group

# Worst paths of each kind
proc worst_paths {name delay groups} {
    if {![llength $groups]} {
        return
    }
    puts "flat: worst $name paths"
    set path_ends [find_timing_paths -path_delay $delay -path_group $groups \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach path_end [lrange $path_ends 0 4] {
        incr rank
        record path $name $rank [format %.3f [get_property $path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]
    }
    report_checks -path_delay $delay -path_group $groups -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::out_dir/$name.rpt
}
worst_paths setup max $data_groups
worst_paths hold min $data_groups
worst_paths recovery max $async_group
worst_paths removal min $async_group

finish
