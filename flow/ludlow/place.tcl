# Ludlow placement

source $::env(LEVEL_CONFIG)
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
set_thread_count $::threads

read_db $::build_dir/2_2_pdn.odb
read_chip_liberty slow
read_sdc $::sdc_func
set_corner_rc slow
set_dont_use $::place_dont_use
set_dont_use [get_lib_cells */sg13g2_IOPad*]

# Fix the core clock's select beside the PLL output
# The cells go in a row on the site grid, and FIRM keeps both placers off them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
lassign $::clock_select_origin x y
set x [expr {[$core xMin] + round($x * $dbu / [$site getWidth]) * [$site getWidth]}]
set y [expr {[$core yMin] + round($y * $dbu / [$site getHeight]) * [$site getHeight]}]
set orient ""
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set box [$row getBBox]
    if {$row_y == $y && [$box xMin] <= $x && [$box xMax] > $x} {
        set orient [$row getOrient]
    }
}
if {$orient eq ""} {
    error "place: no row at the clock select's place $::clock_select_origin"
}
foreach name $::clock_select_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place: no clock select cell $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}

# Keep cells out of the gap between the two pairs of ring strips
# The gap has no pins, opens only to the corridor and lies between macros
# that block Metal2 to Metal4, so a net from a cell there to a channel has
# to cross a strip, where no vertical track is free.
set strips [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![string match $::ring_pattern [$inst getName]] || ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    list [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}]]
if {[llength $strips] != 4} {
    error "place: [llength $strips] ring strips found, not 4"
}
lassign [lindex $strips 1] - gap_bottom strip_x0 strip_x1
lassign [lindex $strips 2] gap_top
odb::dbBlockage_create $block $strip_x0 $gap_bottom $strip_x1 $gap_top
puts [format "place: no cells between the pairs, die y %.1f to %.1f um" [expr {$gap_bottom / double($dbu)}] [expr {$gap_top / double($dbu)}]]

# Place the cells around the fixed macros and pads
global_placement -density $::place_density {*}$::global_place_args

# Give each tie load its own tie cell
foreach tie [list $::tie_low $::tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Repair slew, load and fanout, then setup, on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup -max_passes $::repair_passes

# Repair slew once more after setup repair. A single pass leaves the ring
# macros' 256 A_DIN pins above their 0.6 ns limit, at up to 1.25 ns.
repair_design

# Legalize and connect the new cells' supplies
detailed_placement
check_placement -verbose
global_connect

# Report placed timing at the slow corner, with ideal clocks
file mkdir $::build_dir/reports
estimate_parasitics -placement
write_timing_report $::build_dir/reports/3_place_timing.rpt \
    "ludlow placed, slow corner, functional constraints, placement parasitics, ideal clocks" 20
write_cell_report $::build_dir/reports/3_place_cells.rpt

# Report the worst slack of each path group
# DSD is timed against DSDCLK, whose clock comes through the serializer's
# register and a pad. With ideal clocks that insertion is left out, so its
# group reads short here until the tree is built.
report_checks -path_delay max -group_path_count 1 -format end > $::build_dir/reports/3_place_groups.rpt
puts [exec cat $::build_dir/reports/3_place_groups.rpt]
report_worst_slack -max
report_tns

write_db $::build_dir/3_place.odb
write_def $::build_dir/3_place.def
