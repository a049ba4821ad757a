# dst_engine partition settings

set top dst_engine
set build_dir build/dst_engine
set rtl_files [concat \
    rtl/dst_pkg.sv \
    rtl/dst_engine.sv \
    [lsort [glob -nocomplain rtl/engine_*.sv]] \
    rtl/sram_64x64.sv \
    rtl/sram_512x16.sv \
    rtl/clock_gate.sv \
    rtl/synchronizer.sv]
set bank_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set table_macro RM_IHPSG13_1P_512x16_c2_bm_bist
set macros [list $bank_macro $table_macro]

set period_ns 11.072
set sdc_func constraints/dst_engine_func.sdc

# Floorplan
# The die is 1,000 um wide. Its height follows the bank count, which the
# floorplan takes from the netlist: a south strip for the probability table
# and the decoder, then the stack of banks, with the histories in the column
# west of the stack. Heights are in placement rows of 3.78 um. The south
# strip (355 um) takes the table's 191 um and its halo with the decoder
# beside and above it. A channel (71.8 um between pin edges, 17 rows clear of
# the halos) takes its two banks' 252 data and staging flops and the
# adder-tree group that reads them, about 25,800 um2, at 51% density.
set die_width 1000.0
set edge_margin 3.78
set south_rows 94
set channel_rows 19
set macro_halo 2.0
set scan_chain_length 200

# Power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 50.4
set strap_offset 12.6
set macro_strap_width 1.8
set macro_strap_pitch 7.2

# Placement
set place_density 0.60
set global_place_args {-timing_driven}

# Scan
# Four chains, one for each scan_in and scan_out pair. Each chain takes a
# band of flops by height and runs through it in strips of four rows,
# alternating east and west.
set scan_chains 4
set scan_strip_rows 4

# Clock tree
# Leaves and root stay within the kit's fanout limit of 8. Distances are in um.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# The tree builder clusters the SRAMs and clock gates across the whole die by
# default, and a cluster that spans two channels wires its leaf round the
# banks. Clusters kept within a channel's height stay on one side.
set cts_macro_cluster_diameter 60

# Timing repair after the tree, in ns
set setup_margin 0.05
set hold_margin 0.05
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
# Crowding Metal2, which carries the cells' pin access, slows detailed
# routing most, so the lower layers keep back the larger share of tracks.
# The clock tree, scan and hold buffers need more tracks than the global
# route probe's shares leave them.
set route_adjustments {Metal2 0.50 Metal3 0.40 Metal4 0.10 Metal5 0.10}
# With timing loaded, the global router gives the worst-slack nets first
# choice of tracks by default. On this layout that left an overflow after
# all 50 of its extra iterations, where without it 30 cleared every one, so
# timing is left to the repair that follows each route.
set route_critical_nets 0
set antenna_diode sg13g2_antennanp
set antenna_route_rounds 3
set route_threads 8
set route_iterations 64
set route_slack_limit 0.1

# Hold repair before detailed routing, in ns
# Extraction took 0.07 to 0.12 ns of hold from the global-route estimate at
# the banks' data inputs and the chains' first flops, so the margin covers it.
set route_hold_margin 0.15

# Clock pins slower than this at the slow corner on global-route wires get a
# buffer beside them. The limit is 150 ps at the typical corner.
set clock_slew_limit 0.16
set clock_slew_buffer sg13g2_buf_8

# ECO on the routed layout
# Hold at the ports misses by up to 0.02 ns at the fast corner once the
# budgets count from the routed clock, and three pins miss their slew limit
# by 0.03 ns. The buffers that the repair adds are estimated before they are
# routed, and two came out 5 and 13% over their load limit. A load margin of
# 40% left as many, so the second pass sizes up the drivers that the routed
# wires put over a limit instead. Margins are in ns and in percent of the
# limit.
set eco_hold_margin 0.05
set eco_slew_margin 10
set eco_cap_margin 20

# A weak buffer that the first pass put on the reset net drove 199 fF at a
# 1.25 ns slew once routed, and recovery missed by 0.52 ns in the build of
# commit 34e8265. The first pass leaves the weakest buffer out, and the second
# sizes up every driver over this slew (ns) on a path that misses setup.
set eco_new_buffer_dont_use sg13g2_buf_1
set eco_path_slew 0.5

# Fill
# Plain fill only, because the kit's decap cells break Metal1 spacing
# (M1.b) beside routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
