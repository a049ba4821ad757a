# Picture of the area that ECO 1 changed

import os
import re

import pya

# def_file, start_def, out and lefs come from klayout's -rd options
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


# Read a DEF's placed components: name, master and origin in DEF units
def components(path):
    found = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not found:
        raise SystemExit(f"picture: no units or components in {path}")
    return units, found


# Cell sizes from the standard-cell LEF
sizes = {}
with open(platform + "sg13g2_stdcell.lef") as handle:
    master = None
    for line in handle:
        match = re.match(r"MACRO (\S+)", line)
        if match:
            master = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if match and master:
            sizes[master] = (float(match.group(1)), float(match.group(2)))

# Find the cells that the ECO added, fill left out
units, final = components(def_file)
_, start = components(start_def)
added = [(name, entry) for name, entry in final.items()
         if name not in start and not entry[0].startswith("sg13g2_fill")]
if not added:
    raise SystemExit("picture: the ECO's DEF adds no cell")
print(f"picture: {len(added)} cells added")

# Read the layout with cell outlines and routing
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
top = layout.top_cell()

# Mark the added cells on a layer of their own
marks = layout.layer(pya.LayerInfo(1000, 0, "ECO"))
left = bottom = None
right = upper = None
for name, (master, x, y) in added:
    width, height = sizes.get(master, (1.0, 3.78))
    box = pya.DBox(x / units, y / units, x / units + width, y / units + height)
    top.shapes(marks).insert(box)
    left = box.left if left is None else min(left, box.left)
    bottom = box.bottom if bottom is None else min(bottom, box.bottom)
    right = box.right if right is None else max(right, box.right)
    upper = box.top if upper is None else max(upper, box.top)

styles = {
    "OUTLINE": (0xa0a0a0, 1),
    "Metal2": (0x40a040, 9),
    "Metal3": (0x4040d0, 9),
    "Metal4": (0xc0c040, 9),
    "Metal5": (0xb070c0, 9),
    "ECO": (0xe02020, 0),
}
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

# Frame the added cells with a margin
margin = 40.0
view.zoom_box(pya.DBox(left - margin, bottom - margin, right + margin, upper + margin))
os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
view.save_image(out, 1000, 1000)
print(f"picture: {out}, area {left:.0f},{bottom:.0f} to {right:.0f},{upper:.0f} um")
