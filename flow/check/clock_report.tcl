# Clock insertion delay and skew across both levels

set results_name clock_results.txt
set ::flat_load_only 1
source flow/check/flat_timing.tcl

# Late arrival of a clock's rising edge at a pin, in ns, or nothing
proc clock_arrival {pin clock} {
    set edge_time [$clock time rise]
    set name [get_name $clock]
    set latest {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> tag_clock tag_edge]} {
                continue
            }
            if {$tag_clock ne $name || $tag_edge ne "^"} {
                continue
            }
            set arrival [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    return $latest
}

# Summarize the arrivals of one group of pins
proc clock_row {clock kind level pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $clock]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set count [llength $arrivals]
    if {!$count} {
        record clock [get_name $clock] $kind $level 0 - - - -
        return 0
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    record clock [get_name $clock] $kind $level $count \
        [format %.3f $least] [format %.3f $mean] [format %.3f $most] [format %.3f [expr {$most - $least}]]
    return $count
}

# Split the clock pins by level and kind
# Clock gates are no sinks of the tree, so their latches are left out.
proc in_partition {pin} {
    return [string match $::partition_path/* [get_full_name $pin]]
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match RM_IHPSG13_* $master] && ![string match sg13g2_*lgcp* $master]} {
        lappend register_pins $pin
    }
}
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set groups {}
foreach kind {registers srams} pins [list $register_pins $sram_pins] {
    set chip {}
    set partition {}
    foreach pin $pins {
        if {[in_partition $pin]} {
            lappend partition $pin
        } else {
            lappend chip $pin
        }
    }
    lappend groups [list $kind all] $pins [list $kind chip] $chip [list $kind partition] $partition
}
record clock_pins [llength $register_pins] [llength $sram_pins]

# Measure each clock after a full timing update
# A clock generated on an output port is forwarded to the board and reaches
# no register, so its arrival at the port is given instead.
puts "clocks: measuring [llength [all_clocks]] clocks on [llength $register_pins] register and [llength $sram_pins] SRAM clock pins"
sta::worst_slack_cmd max
foreach clock [all_clocks] {
    set name [get_name $clock]
    set forwarded 1
    foreach source [$clock sources] {
        if {![$source is_top_level_port] || [get_property [get_ports [get_full_name $source]] direction] ne "output"} {
            set forwarded 0
        }
    }
    if {$forwarded} {
        if {![clock_row $clock port [get_full_name [lindex [$clock sources] 0]] [$clock sources]]} {
            fault "forwarded clock $name has no arrival at its port"
        }
        continue
    }
    set registers 0
    foreach {group pins} $groups {
        set count [clock_row $clock {*}$group $pins]
        if {$group eq {registers all}} {
            set registers $count
        }
    }
    if {!$registers} {
        fault "clock $name reaches no register"
    }
}

# Write the table
set lines [list "Clock insertion delay, late arrival of the rising edge, $mode mode, $corner corner, in ns"]
lappend lines [format "%-10s %-20s %6s %8s %8s %8s %8s" clock pins count least mean most skew]
foreach line $::results {
    if {[lindex $line 0] eq "clock"} {
        lassign $line - clock kind level count least mean most skew
        lappend lines [format "%-10s %-20s %6s %8s %8s %8s %8s" $clock "$kind $level" $count $least $mean $most $skew]
    }
}
set handle [open $out_dir/clocks.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
finish
