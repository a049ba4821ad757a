# Ludlow-DST chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
# 3% in all, shared with the partition's 1%
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
# 90.3168 MHz, setup uncertainty includes PLL jitter
name = "clk_core"
modes = ["func"]
period_ns = 11.072
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 44.288
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
# DSDCLK, core divided by 32
name = "clk_dsd"
modes = ["func"]
period_ns = 354.31
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.33]

[[timing.port]]
name = ["SDATA", "SVALID", "SFRAME"]
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
# clock-to-out 12 ns of 44.288 ns
name = ["SREADY"]
modes = ["func"]
output_ns = [0.0, 32.288]
load_ff = 10000.0
against = "pin"

[[timing.port]]
# host drives within 40 ns of SCLK falling
name = ["MOSI", "CS_N"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
# valid 40 ns after SCLK falls, captured on the next rising edge, into the
# host's input and a short trace (8 pF); the kit's three-state pads are
# characterised to 10 pF in all, their own pin included
name = ["MISO"]
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 8000.0
against = "pin"

[[timing.port]]
# within 5 ns of the forwarded DSDCLK at the pins
name = ["DSD"]
modes = ["func"]
output_ns = [5.0, -5.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["MISO"]
modes = ["shift"]
load_ff = 8000.0

[[timing.port]]
# scan tester at 20 MHz
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["*"]
load_ff = 10000.0

# sustained decode from the workload run's FIGURE lines
[[goal]]
figure = "cycles_per_bit"
value = "bench_decode_cycles / bench_decoded_bits"
max = 4.25

[[goal]]
figure = "bench_decode_cycles"
min = 40000

# outline at RTL freeze, the core box sized to 52% over the L
[[goal]]
figure = "die_area_um2"
max = 8658648
