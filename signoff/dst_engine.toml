# Ludlow-DST decode engine partition: implementation settings
include = "signoff/dst_engine.limits.toml"
design = "designs/dst_engine.json"

[files]
synth = "build/dst_engine/synth.v"
odb = "build/dst_engine/6_eco.odb"
gds = "build/dst_engine/6_eco.gds"

# Corners with the pads' own Liberty, which the chip's bench needs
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

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Only in the chip's bench, which tests the partition in place: the frame ring
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dst_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dst_engine_shift.sdc"]

# Registered on both sides: 40% of the period for the chip's side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# Chains run through the chip's flops on both sides, on the same clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the chains are stitched after placement"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "engine_adder_tree"
text = ["lower = group_taps(group) < 7", "if (s < lower)"]
reason = "tap_of is a constant function called only to elaborate the tree. At TAPS = 49 every bank group has 14 or 7 taps, so lower is always 7 and s is always below it"


# Inputs that the partition declares and does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode mux: its resets are synchronized at the chip, and scan_en alone runs its chains"

[[allow]]
what = "unread_input"
names = ["tw_data[63]"]
reason = "a bank word holds seven 9-bit coefficients in bits 62 to 0, and bit 63 is zero (the specification, Coefficient bank layout)"
