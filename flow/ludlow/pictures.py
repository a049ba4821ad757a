# Pictures of the placed chip

import os

import pya

# def_file, out and lefs come from klayout's -rd options, and name too
# (place unless given), which also draws the signal layers of a routed DEF
if "name" not in globals():
    name = "place"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
lef_files = [
    platform + "sg13g2_tech.lef",
    platform + "sg13g2_stdcell.lef",
    platform + "sg13g2_io.lef",
    platform + "bondpad_70x70.lef",
    sram + "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
    "views/pll/pll.lef",
] + lefs.split()

# Read the DEF with cell outlines and without labels
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(os.path.abspath(def_file), options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.active_cellview().layout()

# Cell outlines dark, keep-outs and the top metals' grid light
styles = {
    "OUTLINE": (0x202020, 1),
    "PLACEMENT_BLK": (0xd04040, 9),
    "TopMetal2": (0xe0a040, 9),
    "TopMetal1": (0x60a0e0, 9),
    "Metal5": (0xb070c0, 9),
}
if name != "place":
    styles.update({"Metal2": (0x40a040, 9), "Metal3": (0x4040d0, 9), "Metal4": (0xc0c040, 9)})
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    colour, dither = styles[info.name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = info.name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

os.makedirs(out, exist_ok=True)

# Whole chip
view.zoom_fit()
view.save_image(os.path.join(out, f"{name}.png"), 1000, 1000)
print(f"pictures: {out}/{name}.png")

# The PLL's corner: keep-out, analog supplies, clocking pocket and REFCLK pad
top = layout.top_cell()
pll = None
for instance in top.each_inst():
    if instance.cell.name == "pll":
        pll = instance.dbbox()
if pll is None:
    raise SystemExit("pictures: no PLL instance in the layout")
corner = pya.DBox(pll.left - 260.0, pll.bottom - 260.0, pll.left + 1000.0, pll.bottom + 1000.0)
view.zoom_box(corner)
view.save_image(os.path.join(out, f"{name}_pll_corner.png"), 1000, 1000)
print(f"pictures: {out}/{name}_pll_corner.png")
