# Ludlow functional mode

set core_period 11.072
set ref_period 44.288
set spi_period 100.0

# Core clock at the PLL output
# The PLL's duty cycle is 45 to 55%. The waveform takes the short high phase,
# which binds paths from a rising to a falling edge. Paths from a falling to a
# rising edge see the short low phase through the extra setup uncertainty
# below.
set core_high [expr {0.45 * $core_period}]
set core_low_loss [expr {0.55 * $core_period - $core_high}]
create_clock -name clk_core -period $core_period -waveform [list 0 $core_high] [get_pins u_pll/CLKOUT]
set_clock_uncertainty -setup 0.33 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.33 + $core_low_loss}] -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]

# Reference clock
create_clock -name clk_ref -period $ref_period [get_ports REFCLK]
set_clock_uncertainty -setup 0.33 [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ref]

# SPI clock
create_clock -name clk_spi -period $spi_period [get_ports SCLK]
set_clock_uncertainty -setup 0.33 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

# Forwarded DSD bit clock, core / 32 through the serializer's clock register
# The source is the PLL pin: OpenSTA does not return from a generated clock
# whose source is that register's clock pin.
create_generated_clock -name clk_dsd -source [get_pins u_pll/CLKOUT] -divide_by 32 [get_ports DSDCLK]
set_clock_uncertainty -setup 0.33 [get_clocks clk_dsd]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsd]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_ref clk_spi clk_dsd}]
}

# Mode
# Scan is off in functional mode: TEST_MODE selects the test clock muxes and
# the reset bypasses, SCAN_EN the scan inputs and the clock gates' test enable.
set_case_analysis 0 [get_ports TEST_MODE]
set_case_analysis 0 [get_ports SCAN_EN]

# The functional mode runs the core on the PLL. REFCLK drives the core only in
# bring-up, at a quarter of the rate, so its leg of the clock select is cut
# here and the PLL leg bounds every core path.
set_disable_timing -from A -to X [get_cells u_clocks.u_mux.u_ref_gate]

# The scan leg of the core clock mux is cut as well. TEST_MODE already holds it
# off, but check_setup counts clocks through constant pins.
set_disable_timing -from A1 -to X [get_cells u_clocks.u_mux.u_test_mux]

# The test clock muxes on the select's PLL side and on the SPI target's SCLK
# side pass REFCLK only in test mode, and their REFCLK legs are cut for the
# same reason. Without the cuts check_setup finds clk_ref beside clk_core on
# every core register, through the PLL gate, and beside clk_spi on the SCLK
# registers.
set_disable_timing -from A1 -to X [get_cells u_clocks.u_mux.u_pll_test_mux]
set_disable_timing -from A1 -to X [get_cells u_spi.u_sclk_test_mux]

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

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# MISO's three-state pad is characterized to 10 pF with its own pin, so the
# interface gives it the host's input and a short trace
set_load 8.0 [get_ports MISO]

# Stream port, against REFCLK at the pins
set stream_inputs [get_ports {SDATA[*] SVALID SFRAME}]
set_input_delay -clock clk_ref -max 16.0 $stream_inputs
set_input_delay -clock clk_ref -min 2.0 $stream_inputs
set_output_delay -clock clk_ref -max [expr {$ref_period - 12.0}] [get_ports SREADY]
set_output_delay -clock clk_ref -min 0.0 [get_ports SREADY]

# SPI, against SCLK at the pins
# The host changes MOSI and CS_N within 40 ns of SCLK falling. MISO changes on
# the falling edge and is valid 40 ns later, 10 ns before the next rising edge.
set spi_inputs [get_ports {MOSI CS_N}]
set_input_delay -clock clk_spi -clock_fall -max 40.0 $spi_inputs
set_input_delay -clock clk_spi -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock clk_spi -max 10.0 [get_ports MISO]
set_output_delay -clock clk_spi -min 0.0 [get_ports MISO]

# CS_N enables MISO's driver a whole byte before the host reads MISO, since
# the first byte of every transfer is the command. The testbench's assertion
# miso_read_after_command holds the host to that (Chip testbench, Timing
# exceptions and their assertions).
set_multicycle_path 2 -setup -from [get_ports CS_N] -to [get_ports MISO]
set_multicycle_path 1 -hold -from [get_ports CS_N] -to [get_ports MISO]

# DSD lines within 5 ns of DSDCLK at the pins
# DSD and DSDCLK leave the serializer on the same core edge, at which DSDCLK
# falls. The lines are compared with that falling edge, not the next one. The
# testbench's assertion dsd_changes_with_dsdclk_fall holds DSD to changes with
# DSDCLK's fall (Chip testbench, Timing exceptions and their assertions).
set dsd_outputs [get_ports {DSD[*]}]
set_output_delay -clock clk_dsd -clock_fall -max -5.0 $dsd_outputs
set_output_delay -clock clk_dsd -clock_fall -min 5.0 $dsd_outputs
set_multicycle_path 0 -setup -start -to $dsd_outputs
set_multicycle_path -1 -hold -start -to $dsd_outputs

# IRQ and LOCK are status lines with no clock at the board. Each settles
# within a period of the clock of its register.
set_output_delay -clock clk_core -max 0.0 [get_ports IRQ]
set_output_delay -clock clk_core -min 0.0 [get_ports IRQ]
set_output_delay -clock clk_ref -max 0.0 [get_ports LOCK]
set_output_delay -clock clk_ref -min 0.0 [get_ports LOCK]

# Scan links between domains
# Each chain starts from its SDATA input, which this mode times on REFCLK, in
# the partition's scan input. It leaves the partition on the core clock, and
# chain 0 passes on into the REFCLK flops, the SCLK flops and the core flops.
# SCAN_EN holds every scan flop on its data input in this mode, and the cells'
# scan input checks carry no condition on it, so each link is bounded like a
# crossing and not held. The links from SDATA carry its input delay, so they
# get a REFCLK period. The shift mode times them all on the one scan clock.
set domain_heads [get_pins {u_spi.reading_reg/SCD u_regs.irq_reg/SCD}]
set_max_delay $core_period -ignore_clock_latency -to $domain_heads
set_false_path -hold -to $domain_heads
set partition_scan_out [get_pins {u_decode.u_engine/scan_out[0]}]
set_max_delay $core_period -ignore_clock_latency -through $partition_scan_out -to [get_clocks clk_ref]
set_false_path -hold -through $partition_scan_out -to [get_clocks clk_ref]
set partition_scan_in [get_pins {u_decode.u_engine/scan_in[*]}]
set_max_delay $ref_period -from [get_ports {SDATA[*]}] -to $partition_scan_in
set_false_path -hold -from [get_ports {SDATA[*]}] -to $partition_scan_in

# Stream FIFO between REFCLK and the core clock
# Gray-coded pointers pass through two-flop synchronizers. The bound keeps the
# bits' skew under a core period, so a pointer is never read half changed.
set write_pointer_sync [get_pins {u_decode.u_stream.g_sync*.u_write_sync.meta_reg/D}]
set_max_delay $core_period -ignore_clock_latency -to $write_pointer_sync
set_false_path -hold -to $write_pointer_sync
set read_pointer_sync [get_pins {u_decode.u_stream.g_sync*.u_read_sync.meta_reg/D}]
set_max_delay $core_period -ignore_clock_latency -to $read_pointer_sync
set_false_path -hold -to $read_pointer_sync

# A FIFO entry is read two core edges after its write pointer is seen, and
# is written a whole REFCLK period before that pointer moves.
set fifo_entries [get_cells {u_decode.u_stream.entries*_reg}]
set_max_delay $core_period -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_core]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]

# SPI between SCLK and the core clock
# Each request and reply is a toggle through a synchronizer.
set spi_toggle_sync [get_pins {u_spi.u_request_sync.meta_reg/D u_spi.u_reply_sync.meta_reg/D}]
set_max_delay $core_period -ignore_clock_latency -to $spi_toggle_sync
set_false_path -hold -to $spi_toggle_sync

# The request's write flag, address and data hold from their toggle until the
# next one, and the core takes them two edges after the toggle is seen.
set spi_request [get_cells {u_spi.request_write_reg u_spi.request_address*_reg u_spi.request_data*_reg}]
set_max_delay $core_period -ignore_clock_latency -from $spi_request -to [get_clocks clk_core]
set_false_path -hold -from $spi_request -to [get_clocks clk_core]

# Read data holds from the reply toggle until the next request, and is loaded
# on a falling SCLK edge a whole byte after the request.
set spi_reply [get_cells {u_spi.read_hold*_reg}]
set_max_delay $core_period -ignore_clock_latency -from $spi_reply -to [get_clocks clk_spi]
set_false_path -hold -from $spi_reply -to [get_clocks clk_spi]

# The SCLK side leaves reset from core registers while CS_N is high and SCLK
# is idle, so no SCLK edge is near the release. The shift register's hold
# clears only while CS_N is high, and CS_N itself releases it.
set spi_release [get_cells {u_spi.sclk_enable_reg u_spi.cs_wait_reg}]
set_max_delay $core_period -ignore_clock_latency -from $spi_release -to [get_clocks clk_spi]
set_false_path -hold -from $spi_release -to [get_clocks clk_spi]

# CS_N is also watched on the core clock through a synchronizer. Its bound
# counts from the host's edge, so it adds the 40 ns outside the chip.
set cs_sync [get_pins {u_spi.u_cs_sync.meta_reg/D}]
set_max_delay [expr {40.0 + $core_period}] -ignore_clock_latency -from [get_ports CS_N] -to $cs_sync
set_false_path -hold -from [get_ports CS_N] -to $cs_sync

# CS_N high clears the shift register's hold at any time. The hold only
# matters at the next fall of CS_N, which comes 200 ns or more later.
set cs_wait_reset [get_pins {u_spi.cs_wait_reg/RESET_B}]
set_max_delay [expr {40.0 + $core_period}] -ignore_clock_latency -from [get_ports CS_N] -to $cs_wait_reset
set_false_path -hold -from [get_ports CS_N] -to $cs_wait_reset

# Clock select
# Each side's enable reaches the other side through a synchronizer, and the
# select register reaches both.
set select_sync [get_pins {u_clocks.u_mux.u_pll_sync.meta_reg/D u_clocks.u_mux.u_ref_sync.meta_reg/D}]
set_max_delay $core_period -ignore_clock_latency -to $select_sync
set_false_path -hold -to $select_sync

# Status and soft reset handshakes between REFCLK and the core clock
set control_sync [get_pins {
    u_clocks.u_run_sync.meta_reg/D
    u_clocks.u_hold_sync.meta_reg/D
    u_clocks.u_clear_sync.meta_reg/D
    u_clocks.u_hold_ack_sync.meta_reg/D
    u_clocks.u_clear_ack_sync.meta_reg/D
    u_clocks.u_lock_lost_sync.meta_reg/D
    u_clocks.u_active_sync.meta_reg/D
}]
set_max_delay $core_period -ignore_clock_latency -to $control_sync
set_false_path -hold -to $control_sync

# LOCK from the PLL, taken through synchronizers on REFCLK and the core clock
set lock_sync [get_pins {u_clocks.u_lock_ref_sync.meta_reg/D u_clocks.u_lock_sync.meta_reg/D}]
set_max_delay $core_period -ignore_clock_latency -through [get_pins u_pll/LOCK] -to $lock_sync
set_false_path -hold -through [get_pins u_pll/LOCK] -to $lock_sync

# Resets
# RST_N asserts asynchronously and releases through the reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]

# A loss of lock, seen on REFCLK, resets the core side asynchronously and
# clears the PLL side of the clock select.
set lock_fail [get_cells {u_clocks.lock_fail_reg}]
set_max_delay $core_period -ignore_clock_latency -from $lock_fail -to [get_clocks clk_core]
set_false_path -hold -from $lock_fail -to [get_clocks clk_core]
