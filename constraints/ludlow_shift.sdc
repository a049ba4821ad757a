# Ludlow scan shift mode

set scan_period 50.0

# Scan clock
# REFCLK shifts every chain. TEST_MODE switches the core clock and the test
# clock muxes of the clock select's PLL side and of the SPI target's SCLK
# side to REFCLK, so SCLK carries no clock in this mode. The case analysis
# below cuts the muxes' other legs. No arc needs disabling, because the scan
# clock is the only clock here.
create_clock -name clk_scan -period $scan_period [get_ports REFCLK]
set_clock_uncertainty -setup 0.33 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_scan]
}

# Shift state
# TEST_MODE is high from before the first shift until after the last capture,
# so it is a constant in this mode. It turns every clock select to REFCLK,
# holds the PLL in reset and takes every reset straight from RST_N.
set_case_analysis 1 [get_ports TEST_MODE]
# SCAN_EN is held high for the whole shift, which selects every scan flop's
# scan input and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports SCAN_EN]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The analog pads' arcs are the same at every corner, so they take the wider
# derate of a cell with a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# Electrical limits
set_max_fanout 8 [current_design]

# Tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# MISO's three-state pad is characterized to 10 pF with its own pin, so the
# interface gives it the host's input and a short trace
set_load 8.0 [get_ports MISO]

# Port budgets, against the scan clock at the pins
set scan_inputs [all_inputs -no_clocks]
set_input_delay -clock clk_scan -max 20.0 $scan_inputs
set_input_delay -clock clk_scan -min 2.0 $scan_inputs
set shift_outputs [get_ports {DSD[*] DSDCLK SREADY IRQ LOCK}]
set_output_delay -clock clk_scan -max 20.0 $shift_outputs
set_output_delay -clock clk_scan -min 0.0 $shift_outputs

# MISO changes on SCLK's falling edge, which the SCLK side's test mux makes
# REFCLK's falling edge in this mode, so its budget counts from that edge.
set_output_delay -clock clk_scan -clock_fall -max 20.0 [get_ports MISO]
set_output_delay -clock clk_scan -clock_fall -min 0.0 [get_ports MISO]

# CS_N enables MISO's driver straight through, so that path keeps the whole
# scan period from CS_N's change that a rising-edge budget gives it.
# The testbench's assertion miso_strobe_after_cs_n_in_shift strobes MISO no
# sooner (Chip testbench, Timing exceptions and their assertions).
set_max_delay $scan_period -from [get_ports CS_N] -to [get_ports MISO]

# LOCK from the PLL
# The PLL is held in reset, but LOCK still reaches its two synchronizers.
# LOCK stays low throughout, which the testbench's assertion
# lock_static_in_test_mode checks (Chip testbench, Timing exceptions and their
# assertions).
set lock_sync [get_pins {u_clocks.u_lock_ref_sync.meta_reg/D u_clocks.u_lock_sync.meta_reg/D}]
set_max_delay $scan_period -ignore_clock_latency -through [get_pins u_pll/LOCK] -to $lock_sync
set_false_path -hold -through [get_pins u_pll/LOCK] -to $lock_sync
