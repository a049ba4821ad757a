# Ludlow chip settings

# Take a path from the environment where the Makefile gives one
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ::design ludlow
set ::build_dir build/ludlow
set ::threads 4

# Synthesis
# The partition, the PLL and the pads stay black boxes: read_slang takes their
# ports from the RTL or the kit's pad models and keeps each instance as a cell.
set top ludlow
set period_ns 11.072
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set pad_model $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
set black_boxes {dst_engine pll}
foreach line [split [exec grep {^module } $pad_model] "\n"] {
    lappend black_boxes [lindex [split [lindex $line 1] (] 0]
}
set rtl_files {}
foreach name $black_boxes {
    lappend rtl_files --blackboxed-module $name
}
set rtl_files [concat $rtl_files [lsort [glob rtl/*.sv]] $pad_model]
set build_dir $::build_dir

# Views
set ::netlist $::build_dir/synth.v
set ::sram_masters [lindex $macros 0]
set ::io_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef
set ::bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
# The kit's pad Liberty, which unlike the platform's copy has the analog pad
set ::io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
array set ::io_liberty {
    slow slow_1p08V_3p0V_125C
    typ  typ_1p2V_3p3V_25C
    fast fast_1p32V_3p6V_m40C
}
set ::pll_lef views/pll/pll.lef

# The partition's views come from its own flow. Until it has written them,
# the chip flow derives a stand-in from the partition's placed database.
set ::partition_lef [setting PARTITION_LEF build/dst_engine/dst_engine.lef]
set ::partition_lib_stem [setting PARTITION_LIB_STEM build/dst_engine/dst_engine_]

proc read_chip_lefs {} {
    read_lefs $::sram_masters
    read_lef $::io_lef
    read_lef $::bondpad_lef
    read_lef $::pll_lef
    read_lef $::partition_lef
}

proc read_chip_liberty {corners} {
    read_libraries $::sram_masters $corners
    foreach corner $corners {
        set suffix [lindex $::corner_views($corner) 0]
        read_liberty -corner $corner $::io_lib_dir/sg13g2_io_$::io_liberty($corner).lib
        read_liberty -corner $corner views/pll/pll_$suffix.lib
        read_liberty -corner $corner $::partition_lib_stem$corner.lib
    }
}

# Core box
# The box is resized at RTL freeze, so every position below counts from its
# lower left corner and only this line sets its size.
set ::core_size {2230.0 2124.0}

# Pad ring
# Bond pads sit between the seal ring space and the pads, as on the platform.
set ::io_length 180.0
set ::io_offset 140.0
set ::bondpad_master bondpad_70x70
set ::bondpad_offset {5.0 -70.0}
set ::io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set ::corner_master sg13g2_Corner

# Space from the pads' inner edge to the core: the core ring, its pad
# connections and the analog supply's via stacks
set ::io_to_core 62.0

# Pad order, west to east or south to north
# West: stream pins in the middle, level with the ring's two channels that
# lead to the corridor.
set ::pads(west) {
    pad_vdd_w0 pad_vss_w0 pad_iovss_w0
    pad_SDATA_0 pad_SDATA_1 pad_SDATA_2 pad_SDATA_3 pad_SDATA_4 pad_SDATA_5
    pad_SDATA_6 pad_SDATA_7 pad_SVALID pad_SFRAME pad_SREADY
    pad_iovdd_w0 pad_vdd_w1
}
# North: SPI pins over the register block, which sits above the partition.
set ::pads(north) {
    pad_vdd_n0 pad_vss_n0 pad_vss_n1 pad_vdd_n1 pad_iovss_n0
    pad_SCLK pad_CS_N pad_MOSI pad_MISO pad_IRQ pad_LOCK
    pad_iovdd_n0 pad_vss_n2
}
# East: DSD pins low, beside the serializer, with DSDCLK among them.
set ::pads(east) {
    pad_iovss_e0 pad_DSD_0 pad_DSD_1 pad_DSD_2 pad_DSDCLK pad_DSD_3 pad_DSD_4
    pad_DSD_5 pad_iovdd_e0 pad_vdd_e0 pad_vss_e0 pad_vdd_e1 pad_vss_e1
}
# South: analog supplies under the PLL and REFCLK beside it, then the test
# and reset inputs next to the clocking pocket.
set ::pads(south) {
    pad_avdd_0 pad_avss_0 pad_avdd_1 pad_avss_1 pad_REFCLK
    pad_RST_N pad_TEST_MODE pad_SCAN_EN
    pad_vdd_s0 pad_vss_s0 pad_iovdd_s0 pad_iovss_s0 pad_vdd_s1 pad_vss_s1
}

# Pads placed over a PLL supply port; the rest of the row is spread evenly
set ::analog_pads {
    pad_avdd_0 AVDD 0
    pad_avss_0 AVSS 0
    pad_avdd_1 AVDD 1
    pad_avss_1 AVSS 1
}
set ::analog_pad_pin pad
set ::refclk_pad pad_REFCLK
set ::refclk_gap 10.0
set ::pad_gap_min 2.0

# PLL and its keep-out, in core coordinates
set ::pll_instance u_pll
set ::pll_origin {0.0 0.0}
set ::pll_keepout {0.0 0.0 340.0 340.0}

# Frame ring: two pairs of strips, each pair facing its own channel
set ::ring_pattern *ring*
set ::ring_x 0.0
set ::ring_y 360.0
set ::ring_channel 80.0
set ::ring_pair_gap 44.0

# Bit buffer, pins facing north
set ::bitbuf_origin {850.0 0.0}

# Partition
set ::partition_master dst_engine
set ::partition_origin {1050.0 420.0}

# Corridor between the ring and the partition, kept free of macros from the
# ring's lowest strip to the top of the core
set ::corridor {805.0 360.0 1050.0}

# Macro halo for cutting rows
# At 2.0 um a row 2.18 um above a ring strip stayed whole, and a cell at the
# strip's corner broke the kit's NWell spacing to the SRAM (NW.b1, 1.8 um).
set ::macro_halo 2.5

# Power grid
set ::ring_width 5.0
set ::ring_spacing 2.0
# The ring stands 14 um off the core, where the platform has 4.5, to leave
# the analog supplies room to land on TopMetal2 inside it.
set ::ring_offset 14.0
set ::strap_width 2.2
set ::strap_pitch 75.6
set ::strap_offset 13.6
set ::sram_strap_width 1.8
set ::sram_strap_pitch 20.0
set ::sram_strap_offset 6.0
set ::analog_stack_height 12.0

# Routing layers, as in the specification
set ::max_signal_layer Metal5
set ::grid_layers {TopMetal1 TopMetal2}

# Constraints
set ::sdc_func constraints/ludlow_func.sdc
set ::sdc_shift constraints/ludlow_shift.sdc

# Scan
# Flops become scan flops at the floorplan, before the power grid, and the
# four chains are stitched after placement. Each runs from its SDATA pad
# through the partition, which the RTL joins to the pad, and on through the
# chip's flops to the DSD select. Domains are visited in the order given.
set ::scan_chains 4
set ::scan_strip_rows 4
set ::partition_instance u_decode.u_engine

# Chain 0 takes every REFCLK and SCLK flop, in this order of domains, and
# then core flops to its share. Each later domain starts at its head flop,
# whose scan input the functional constraints cut, as they cut the link from
# the partition into chain 0's first REFCLK flop.
set ::scan_domain_order {clk_ref clk_spi clk_core}
set ::scan_domain_heads {clk_spi u_spi.reading_reg clk_core u_regs.irq_reg}

# Chains 1 to 3 leave the partition at these core head flops in the corridor
set ::scan_chain_heads {1 u_clocks.stream_read_hold_reg 2 u_clocks.stream_clear_reg 3 u_clocks.decode_clear_reg}

# Clock select
# The core clock's select cells sit in a row at the notch's inner corner,
# beside the PLL output and outside the keep-out, where the core tree starts.
set ::clock_select_cells {
    u_clocks.u_mux.u_pll_test_mux u_clocks.u_mux.u_pll_gate u_clocks.u_mux.u_ref_gate
    u_clocks.u_mux.u_clock_or u_clocks.u_mux.u_test_mux
}
set ::clock_select_origin {344.0 286.0}

# Placement
# Setup repair takes twenty passes. With five it left the ring's request
# paths 0.43 ns short at the slow corner, with twenty 0.20 ns.
set ::place_density 0.55
set ::repair_passes 20

# Timing-driven global placement is left off. With the forwarded DSD clock in
# the SDC, OpenSTA stops on an assertion in its required-time search during
# the placer's timing passes.
set ::global_place_args {}

# Clock trees
# Leaves and roots stay within the kit's fanout limit of 8. Distances are in um.
set ::cts_root_buffer sg13g2_buf_16
set ::cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set ::cts_cluster_size 8
set ::cts_cluster_diameter 60
set ::cts_buffer_distance 100

# Clock gates of port registers that move up the core tree, until those
# registers arrive within the tolerance after the core registers' mean, in ns
set ::port_clock_gates {u_decode.u_serializer.u_out_gate.icg}
set ::port_clock_registers {u_decode.u_serializer.dsd*_reg/CLK}
set ::port_clock_tolerance 0.2

# In shift the REFCLK and SCLK registers are delayed at their tree heads
# (driver pins) to meet the core registers within the tolerance, in ns
set ::shift_balance_heads {clk_ref ref_register_clock_buffer/X clk_spi u_spi.u_sclk_test_mux/X}
set ::shift_balance_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set ::shift_balance_tolerance 0.25
set ::shift_balance_steps 8
set ::shift_balance_resets {clk_spi}

# Registers clocked ahead of the trees, which get delay cells on their clock
# in shift until they are within the limit of the mean, in ns
set ::shift_early_registers {u_clocks.u_mux.u_pll_sync.*_reg/CLK u_clocks.u_mux.ref_enable_reg/CLK}
set ::shift_early_limit 1.0
set ::shift_early_buffer sg13g2_buf_2

# Timing repair after the trees, in ns
set ::setup_margin 0.05
set ::hold_margin 0.05
set ::hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
# The chip's low layers are less crowded than the partition's, whose shares
# of tracks kept back for detailed routing it takes.
set ::route_adjustments {Metal2 0.50 Metal3 0.40 Metal4 0.10 Metal5 0.10}
set ::antenna_diode sg13g2_antennanp
set ::antenna_route_rounds 3
set ::route_threads 8
set ::route_iterations 64
set ::route_slack_limit 0.3

# Hold repair before detailed routing, in ns, with the margin that the
# partition's extracted wires showed it needs
set ::route_hold_margin 0.15

# Fill
# Plain fill only, because the kit's decap cells break Metal1 spacing
# (M1.b) beside routed wires.
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed layout
# Routed wires in the corridor detour, and the fanout buffers that placement
# repair left on them missed setup by up to 1.7 ns once extracted. The
# buffers that the ECO adds drove up to 360 fF against 300 once routed, so
# the last functional pass sizes up the drivers that the routed wires put
# over a limit, and adds no buffer but for hold. Margins are in ns and in
# percent of the limit.
set ::eco_hold_margin 0.05
set ::eco_slew_margin 10
set ::eco_cap_margin 20

# The hold pass first puts this delay cell in front of every endpoint that a
# path from an input port reaches under the hold margin on the extracted
# wires, where the endpoint has this much setup slack (ns) in the pass's mode
# (flow/ludlow/eco.tcl). The cell gives about 0.6 ns at a light load in the
# kit's slow Liberty.
set ::eco_port_hold_cell sg13g2_dlygate4sd3_1
set ::eco_port_setup_room 1.0

# The last functional pass also sizes up every driver over this slew (ns) on
# a path under this setup slack (ns). In the build of commit 68361f8 the
# worst path (+0.072 ns) ran through buffers and NAND gates of the smallest
# drive at 110 to 370 fF.
set ::eco_path_slew 0.5
set ::eco_path_slack 0.2

# Leave out of the ECO's own counts the output pads' board-facing pins
# Each drives the 10 pF board load, above its own Liberty limits.
set ::board_pad_pins {pad_*/pad}
