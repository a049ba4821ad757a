# Ludlow-DST chip: implementation settings
include = "signoff/ludlow.limits.toml"
design = "designs/ludlow.json"

[files]
synth = "build/ludlow/synth.v"
odb = "build/ludlow/6_eco.odb"
gds = "build/ludlow/6_eco.gds"

# The partition's views; -D partition=build/ludlow takes the stand-ins that
# the chip flow derives before the partition's flow writes its own
[vars]
partition = "build/dst_engine"

# Corners with the pads' own Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit SRAMs: the ring and bit buffer here, the banks and table in the partition
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# PLL, a black box: generated views and a behavioural model
[[macro]]
name = "pll"
lef = "views/pll/pll.lef"
lib = { slow = "views/pll/pll_slow_1p08V_125C.lib", typical = "views/pll/pll_typ_1p20V_25C.lib", fast = "views/pll/pll_fast_1p32V_m40C.lib" }
model = ["views/pll/pll_model.sv"]

# Partition, hardened by its own flow
[[macro]]
name = "dst_engine"
lef = "$partition/dst_engine.lef"
gds = "build/dst_engine/6_eco.gds"
lib = { slow = "$partition/dst_engine_slow.lib", typical = "$partition/dst_engine_typ.lib", fast = "$partition/dst_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ludlow_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ludlow_shift.sdc"]

# Board drivers of every input, clocks too
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# IRQ and LOCK have no clock at the board: each settles within a period of
# the clock of its register
[[timing.port]]
name = ["IRQ", "LOCK"]
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 10000.0

# The output pads' own limits lie below the 10 pF board load
[[timing.macro_pin]]
name = ["pad_SREADY/pad", "pad_MISO/pad", "pad_IRQ/pad", "pad_LOCK/pad", "pad_DSD_*/pad", "pad_DSDCLK/pad"]
reason = "each output pad drives the board load that the interface specifies (8 pF on MISO, 10 pF on the others), within its tables' range"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_decode.u_stream.write_gray*_reg", "u_decode.u_stream.read_gray*_reg"]
reason = "stream FIFO pointers, Gray-coded, each bit through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_decode.u_stream.entries*"]
reason = "stream FIFO entries, read only once the synchronised write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.request_toggle_reg", "u_spi.reply_toggle_reg"]
reason = "SPI request and reply toggles"

[[crossing]]
scheme = "qualified"
from = ["u_spi.request_write_reg", "u_spi.request_address*_reg", "u_spi.request_data*_reg", "u_spi.read_hold*_reg"]
reason = "SPI request and read data, held from their toggle until the next one"

[[crossing]]
scheme = "synchroniser"
from = ["CS_N"]
reason = "SPI chip select, also watched on the core clock to release the SCLK side"

[[crossing]]
scheme = "other"
from = ["u_spi.sclk_enable_reg", "u_spi.cs_wait_reg"]
reason = "the SCLK side's resets, released from core registers while CS_N is high and SCLK is idle; the shift register's hold clears only while CS_N is high, and CS_N itself then releases the shift register"

[[crossing]]
scheme = "other"
from = ["CS_N"]
to = ["u_spi.cs_wait_reg"]
reason = "CS_N high clears the SPI shift register's hold asynchronously; CS_N's fall releases that clear while the register's input equals its cleared value, since the input is 1 only while the SCLK side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
reason = "PLL lock, asynchronous to every clock, watched on REFCLK and on the core clock"

[[crossing]]
scheme = "reset"
from = ["u_clocks.lock_fail_reg"]
to = ["u_clocks.*stage*", "u_clocks.u_mux.pll_enable_reg", "u_clocks.u_mux.u_pll_sync.*"]
reason = "a loss of lock resets the core side and the PLL side of the clock select"

[[crossing]]
scheme = "other"
from = ["SDATA"]
to = ["u_decode.u_engine.scan_in"]
reason = "the scan links from SDATA[3:0] into the partition's chains; SCAN_EN holds the partition's scan flops on their data inputs in the functional mode, so scan_in is never read there"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_mux.pll_enable_reg", "u_clocks.u_mux.ref_enable_reg"]
gated_by = ["u_regs.clk_sel_reg", "u_clocks.lock_fail_reg"]
reason = "clock select: each side's enable reaches the other side through a synchroniser, gated there by the select register and the loss-of-lock clear, which the interlocks hold steady while a switch is under way"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clk_sel_reg"]
gated_by = ["u_clocks.u_mux.pll_enable_reg", "u_clocks.u_mux.ref_enable_reg", "u_clocks.lock_fail_reg"]
reason = "clock select: the select register reaches each side's synchroniser, gated there by the other side's enable and the loss-of-lock clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.run_reg", "u_clocks.stream_read_hold_reg", "u_clocks.stream_clear_reg", "u_clocks.hold_ack_ref_reg",
        "u_clocks.lock_lost_toggle_reg", "u_clocks.u_stream_ref_reset.stage*_reg"]
reason = "RUN, the soft reset handshakes and the loss-of-lock toggle between REFCLK and the core clock"

[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through the reset synchronisers"

[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["shift"]
reason = "in test mode RST_N drives every reset directly and is held high through the shift"

# Scan is stitched after placement
[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the four chains are stitched after placement, each from the partition's scan_out, which the RTL feeds from SDATA, through the chip's flops to the DSD select, whose input the stitching takes off scan_out; the functional mode holds TEST_MODE low, which turns the select to the decoded channels"

# The floorplan check fails on settings that put a macro in the PLL keep-out
[[fault]]
name = "bit_buffer_in_keepout"
patch = "tests/faults/bitbuf_keepout.patch"
command = "openroad -no_init -exit -python flow/check/floorplan_check.py --chip build/ludlow/3_place.odb --partition build/dst_engine/3_place.odb --chip-config flow/ludlow/config.tcl --partition-config flow/dst_engine/config.tcl"
says = "enters the PLL keep-out"
needs = ["build/ludlow/3_place.odb", "build/dst_engine/3_place.odb"]

# Coverage points that no input reaches
[[coverage.exclude]]
module = "engine_adder_tree"
text = ["lower = group_taps(group) < 7", "if (s < lower)"]
reason = "tap_of is a constant function called only to elaborate the tree. At TAPS = 49 every bank group has 14 or 7 taps, so lower is always 7 and s is always below it"

[[coverage.exclude]]
module = "frame_parser"
text = ["if ({2'b00, position} < taps)"]
reason = "decode_path ties taps to 49 and banks_m1 to 6, so position counts 0 to 48 within a chunk and is always below taps"

# The analog pads carry the PLL's supply, which holds no logic value. The
# kit's model of sg13g2_IOPadAnalog assigns pad and padres to each other, a
# loop that the gate-level bench cannot build once the layout's netlist joins
# the pad pin to avdd or avss. The gate-level runs take a model that keeps
# the pad's ports and drives neither (views/pads/analog_pad_model.sv).
[sim]
models = ["views/pads/analog_pad_model.sv"]
