#!/usr/bin/env python3
# Chip layout assembly

import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db

# The SRAMs' GDS holds empty placeholder cells of the bit-cell kit
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

# Fill rules of the kit, in um
ACTIV_FILL_WIDTH_MAX = 5.0  # AFil.a
ACTIV_FILL_WIDTH_MIN = 1.0  # AFil.a1
ACTIV_FILL_SPACE = 0.42  # AFil.b
GATPOLY_FILL_WIDTH_MAX = 5.0  # GFil.a
GATPOLY_FILL_WIDTH_MIN = 0.7  # GFil.b
GATPOLY_FILL_SPACE = 0.8  # GFil.c
GATPOLY_FILL_END_CAP = 0.18  # GFil.j
FEOL_FILL_SPACE_TO_CELLS = 1.5  # AFil.i, the largest of AFil.c, AFil.d, AFil.e, GFil.d, GFil.e and GFil.f
METAL_FILL_WIDTH_MAX = 5.0  # MFil.a2
METAL_FILL_WIDTH_MIN = 1.0  # MFil.a1
METAL_FILL_SPACE = 0.42  # MFil.b
METAL_FILL_SPACE_TO_METAL = 0.42  # MFil.c
METAL_FILL_SPACE_TO_TRANS = 1.0  # MFil.d
TOP_FILL_WIDTH_MIN = 5.0  # TM1Fil.a, TM2Fil.a
TOP_FILL_WIDTH_MAX = 10.0  # TM1Fil.a1, TM2Fil.a1
TOP_FILL_SPACE = 3.0  # TM1Fil.b, TM2Fil.b
TOP_FILL_SPACE_TO_METAL = 3.0  # TM1Fil.c, TM2Fil.c
TOP_FILL_SPACE_TO_TRANS = 4.9  # TM1Fil.d, TM2Fil.d
SEAL_SPACE = 4.9  # Seal.b
GRID = 0.005  # OffGrid

# Layers, as in the kit's layer map and layer properties
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# Fill patterns in um, each a set of shapes stepped at a pitch
# Activ sits under a GatPoly bar that overhangs it at both ends, as in the
# kit's Magic fill. After the large squares, the lower metals take smaller
# squares and strips, each aligned to its own free area: the large squares
# alone left Metal3 at 21% and Metal4 at 24.9% beside the partition on the
# routed chip. Metal4 stops after the squares and Metal5 takes the large ones
# only, because each further pass took the layer towards the 60% limit
# (Metal4 57.7% with all three, Metal5 56% with two on the placed chip).
ACTIV_PASSES = [
    {"shapes": [(ACTIV_FILL, (0.2, 0.0, 4.8, 5.0)), (GATPOLY_FILL, (0.0, 1.0, 5.0, 4.0))], "pitch": (6.0, 6.4)},
]
METAL_PASSES = [
    {"size": (3.5, 3.5), "pitch": (5.0, 5.0)},
    {"size": (2.0, 2.0), "pitch": (2.5, 2.5)},
    {"size": (4.0, 1.0), "pitch": (4.5, 1.5)},
]
METAL_PASS_COUNT = {"Metal1": 3, "Metal2": 3, "Metal3": 3, "Metal4": 2, "Metal5": 1}
VERTICAL_METALS = ("Metal2", "Metal4")
TOP_METAL_PASSES = [
    {"size": (5.0, 10.0), "pitch": (8.05, 13.05)},
]
TILE_UM = 200.0


def check_patterns():
    problems = []

    def check(name, box, pitch, width_min, width_max, space):
        if any(abs(value / GRID - round(value / GRID)) > 1e-6 for value in box + pitch):
            problems.append(f"{name} is off the {GRID} um grid")
        for size, step in ((box[2] - box[0], pitch[0]), (box[3] - box[1], pitch[1])):
            if not width_min <= size <= width_max:
                problems.append(f"{name} is {size:g} um wide")
            if step - size < space - 1e-6:
                problems.append(f"{name} leaves {step - size:g} um to the next")

    for step in ACTIV_PASSES:
        shapes = dict(step["shapes"])
        activ = shapes[ACTIV_FILL]
        gatpoly = shapes[GATPOLY_FILL]
        check("Activ fill", activ, step["pitch"], ACTIV_FILL_WIDTH_MIN, ACTIV_FILL_WIDTH_MAX, ACTIV_FILL_SPACE)
        check("GatPoly fill", gatpoly, step["pitch"], GATPOLY_FILL_WIDTH_MIN, GATPOLY_FILL_WIDTH_MAX,
              GATPOLY_FILL_SPACE)
        if min(activ[0] - gatpoly[0], gatpoly[2] - activ[2]) < GATPOLY_FILL_END_CAP - 1e-6:
            problems.append("GatPoly fill overhangs Activ fill too little")
    for step in METAL_PASSES:
        box = (0, 0) + step["size"]
        check("metal fill", box, step["pitch"], METAL_FILL_WIDTH_MIN, METAL_FILL_WIDTH_MAX, METAL_FILL_SPACE)
    for step in TOP_METAL_PASSES:
        box = (0, 0) + step["size"]
        check("top metal fill", box, step["pitch"], TOP_FILL_WIDTH_MIN, TOP_FILL_WIDTH_MAX, TOP_FILL_SPACE)
    for problem in problems:
        log(f"ERROR, {problem}")
    if problems:
        sys.exit("gds: FAIL, the fill patterns break the kit's fill rules")


def log(message):
    print(f"gds: {message}", flush=True)


def die_area(def_file):
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"gds: no DIEAREA in {def_file}")


def read_def(args):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_pins = True
    lefdef.produce_labels = True
    lefdef.produce_lef_pins = True
    lefdef.produce_obstructions = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def flat_region(cell, layer_index):
    if layer_index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(layer_index))


def same_geometry(target, target_cell, source, source_cell):
    if target_cell.bbox() != source_cell.bbox():
        return False
    infos = {target.get_info(index) for index in target.layer_indexes()}
    infos |= {source.get_info(index) for index in source.layer_indexes()}
    for info in infos:
        ours = flat_region(target_cell, target.find_layer(info))
        theirs = flat_region(source_cell, source.find_layer(info))
        if not (ours ^ theirs).is_empty():
            return False
    return True


class Merger:
    """Copies cells of other layouts in, reusing a cell of the same name and geometry."""

    def __init__(self, layout, placeholders):
        self.layout = layout
        self.placeholders = set(placeholders)
        self.renamed = []

    def merge(self, path):
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - self.layout.dbu) > 1e-9:
            sys.exit(f"gds: {path} has a database unit of {source.dbu}, the DEF {self.layout.dbu}")
        self.source = source
        self.mapping = {}
        used = 0
        for cell in source.each_cell():
            target = self.layout.cell(cell.name)
            if target is not None and target.cell_index() in self.placeholders:
                self.target_of(cell)
                used += 1
        return used

    def target_of(self, cell):
        if cell.cell_index() in self.mapping:
            return self.mapping[cell.cell_index()]
        existing = self.layout.cell(cell.name)
        if existing is not None and existing.cell_index() in self.placeholders:
            self.placeholders.discard(existing.cell_index())
            target = existing
            self.copy_content(cell, target)
        elif existing is not None and same_geometry(self.layout, existing, self.source, cell):
            target = existing
        elif existing is None:
            target = self.layout.create_cell(cell.name)
            self.copy_content(cell, target)
        else:
            target = self.layout.create_cell(self.layout.unique_cell_name(cell.name))
            self.renamed.append((cell.name, target.name))
            self.copy_content(cell, target)
        self.mapping[cell.cell_index()] = target.cell_index()
        return target.cell_index()

    def copy_content(self, cell, target):
        for index in self.source.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                target.shapes(self.layout.layer(self.source.get_info(index))).insert(shapes)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = self.target_of(self.source.cell(instance.cell_index))
            target.insert(array)


def make_seal_ring(args, die):
    # The kit's PCell lays w along y, so the die's height goes in as width
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech/klayout"))
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "sealring.gds")
        command = [
            args.klayout, "-n", "sg13g2", "-zz",
            "-r", os.path.join(kit, "libs.tech/klayout/tech/scripts/sealring.py"),
            "-rd", f"width={die.height() / 1000:.3f}",
            "-rd", f"height={die.width() / 1000:.3f}",
            "-rd", f"output={output}",
        ]
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(output):
            print(result.stdout + result.stderr)
            sys.exit("gds: the kit's seal ring script failed")
        seal = db.Layout()
        seal.read(output)
    return seal


def add_seal_ring(layout, top, seal, die):
    seal_top = seal.top_cell()
    boundary = seal.find_layer(*EDGE_SEAL_BOUNDARY)
    outline = flat_region(seal_top, boundary).bbox().moved(die.p1 - db.Point(0, 0))
    if outline != die:
        sys.exit(f"gds: the seal ring's boundary {outline} is not the die {die}")
    move = db.Trans(die.p1 - db.Point(0, 0))
    for index in seal.layer_indexes():
        region = flat_region(seal_top, index)
        if not region.is_empty():
            top.shapes(layout.layer(seal.get_info(index))).insert(region.transformed(move))
    ring = flat_region(seal_top, seal.find_layer(*EDGE_SEAL)).transformed(move)
    inner = ring.holes()
    if inner.is_empty():
        sys.exit("gds: the seal ring has no inner edge")
    return inner


# Tiles are filled in worker processes that share the assembled layout
WORK = {}


def um(value):
    return int(round(value * 1000))


def fill_tile(job):
    name, tile = job
    spec = WORK["specs"][name]
    layout = WORK["layout"]
    top = layout.cell(WORK["top"])
    tile = db.Box(*tile)

    # Collect what the fill must keep clear of near the tile
    window = tile.enlarged(spec["reach"], spec["reach"])
    blocked = db.Region()
    for index, space in spec["blockers"]:
        shapes = db.Region(layout.begin_shapes_overlapping(top.cell_index(), index, window))
        if space:
            shapes = shapes.sized(space)
        blocked += shapes

    # Keep half the fill space from the tile's edge, so that tiles meet cleanly
    half = spec["space"] // 2
    free = db.Region(tile.enlarged(-half, -half)) & spec["allowed"]
    free -= blocked

    # Fill in units of the grid, so that every placement lands on it
    # The free area first shrinks by one grid step, so that rounding it to
    # the coarser unit can never bring a fill shape closer to its neighbours.
    grid = um(GRID)
    to_grid = db.ICplxTrans(1.0 / grid)
    free = free.sized(-grid).transformed(to_grid)

    # Fill pass by pass, each in what the one before left
    scratch = db.Layout()
    placed = []
    margin = db.Vector(spec["space"], spec["space"]) / grid
    for number, step in enumerate(spec["passes"]):
        if free.is_empty():
            break
        host = scratch.create_cell(f"host{number}")
        pattern = scratch.create_cell(f"pattern{number}")
        left = db.Region()
        untouched = db.Region()
        origin = step["origin"]
        if origin is not None:
            origin = to_grid * origin
        host.fill_region(free, pattern.cell_index(), step["footprint"].transformed(to_grid),
                         db.Vector(step["pitch"][0] // grid, 0), db.Vector(0, step["pitch"][1] // grid),
                         origin, left, margin, untouched)
        footprint = step["footprint"].transformed(to_grid)
        if origin is not None:
            for instance in host.each_inst():
                array = instance.cell_inst
                disp = array.trans.disp * grid
                if array.is_regular_array():
                    placed.append((number, disp.x, disp.y, array.a.x * grid, array.a.y * grid,
                                   array.b.x * grid, array.b.y * grid, array.na, array.nb))
                else:
                    placed.append((number, disp.x, disp.y, 0, 0, 0, 0, 1, 1))
        else:
            boxes = []
            for instance in host.each_inst():
                array = instance.cell_inst
                columns, rows = (array.na, array.nb) if array.is_regular_array() else (1, 1)
                for column in range(columns):
                    for row in range(rows):
                        boxes.append(footprint.moved(array.trans.disp + array.a * column + array.b * row))
            for box in spaced(boxes, spec["space"] // grid):
                disp = (box.p1 - footprint.p1) * grid
                placed.append((number, disp.x, disp.y, 0, 0, 0, 0, 1, 1))
        free = left + untouched
    return name, placed


def spaced(boxes, space):
    # Separate parts of the free area are filled each on its own grid, so two
    # shapes across a narrow neck can come too close. Keep each such group's
    # shapes only while they stay the fill space apart.
    half = (space + 1) // 2
    grown = db.Region()
    grown.merged_semantics = False
    for box in boxes:
        grown.insert(box.enlarged(half, half))
    crowded = grown.merged().interacting(grown, 2)
    if crowded.is_empty():
        return boxes
    near = [polygon.bbox().enlarged(-half, -half) for polygon in grown.interacting(crowded).each()]
    crowded_boxes = {box.to_s() for box in near}
    kept = [box for box in boxes if box.to_s() not in crowded_boxes]
    chosen = []
    for box in near:
        if all(gap(box, other) >= space for other in chosen):
            chosen.append(box)
    return kept + chosen


def gap(first, second):
    dx = max(0, second.left - first.right, first.left - second.right)
    dy = max(0, second.bottom - first.top, first.bottom - second.top)
    return (dx * dx + dy * dy) ** 0.5


def fill_specs(layout, allowed_feol, allowed_metal, die):
    def index(layer):
        return layout.find_layer(*layer)

    def passes(steps, shapes_of):
        result = []
        for number, step in enumerate(steps):
            shapes = shapes_of(step)
            footprint = db.Box()
            for _, box in shapes:
                footprint += box
            pitch = (um(step["pitch"][0]), um(step["pitch"][1]))
            origin = None
            if number == 0:
                origin = db.Point(die.left + (pitch[0] - footprint.width()) // 2,
                                  die.bottom + (pitch[1] - footprint.height()) // 2)
            result.append({"shapes": shapes, "footprint": footprint, "pitch": pitch, "origin": origin})
        return result

    specs = {}

    # Activ and GatPoly, outside every cell
    def feol_shapes(step):
        return [(layer, db.Box(*[um(value) for value in box])) for layer, box in step["shapes"]]

    specs["Activ"] = {
        "passes": passes(ACTIV_PASSES, feol_shapes),
        "allowed": allowed_feol,
        "blockers": [],
        "reach": 0,
        "space": um(max(ACTIV_FILL_SPACE, GATPOLY_FILL_SPACE)),
    }

    # Each metal, clear of its own shapes, of TRANS and of its no-fill markings
    for name, number in METALS.items():
        top_metal = name.startswith("TopMetal")
        space = TOP_FILL_SPACE_TO_METAL if top_metal else METAL_FILL_SPACE_TO_METAL
        trans_space = TOP_FILL_SPACE_TO_TRANS if top_metal else METAL_FILL_SPACE_TO_TRANS
        blockers = []
        for datatype in (DRAWING, PIN, FILLER):
            if index((number, datatype)) is not None:
                blockers.append((index((number, datatype)), um(space)))
        for layer in ((number, NOFILL), (number, SLIT), NO_METAL_FILL):
            if index(layer) is not None:
                blockers.append((index(layer), 0))
        if index(TRANS) is not None:
            blockers.append((index(TRANS), um(trans_space)))

        steps = METAL_PASSES[:METAL_PASS_COUNT.get(name, 1)]
        if name in VERTICAL_METALS:
            steps = [{"size": step["size"][::-1], "pitch": step["pitch"][::-1]} for step in steps]
        if top_metal:
            steps = TOP_METAL_PASSES

        def metal_shapes(step, number=number):
            return [((number, FILLER), db.Box(0, 0, um(step["size"][0]), um(step["size"][1])))]

        specs[name] = {
            "passes": passes(steps, metal_shapes),
            "allowed": allowed_metal,
            "blockers": blockers,
            "reach": um(max(space, trans_space)),
            "space": um(TOP_FILL_SPACE if top_metal else METAL_FILL_SPACE),
        }

    # Tiles hold whole steps of the first pass
    for spec in specs.values():
        pitch = spec["passes"][0]["pitch"]
        steps = (max(1, round(um(TILE_UM) / pitch[0])), max(1, round(um(TILE_UM) / pitch[1])))
        spec["tile"] = (steps[0] * pitch[0], steps[1] * pitch[1])
    return specs


def tiles(spec, die):
    width, height = spec["tile"]
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            yield (x, y, min(x + width, die.right), min(y + height, die.top))
            x += width
        y += height


def add_fill(layout, top, specs, die, threads):
    WORK["layout"] = layout
    WORK["top"] = top.cell_index()
    WORK["specs"] = specs
    jobs = [(name, tile) for name, spec in specs.items() for tile in tiles(spec, die)]
    log(f"filling {len(jobs)} tiles of {', '.join(specs)} on {threads} processes")

    results = {name: [] for name in specs}
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        for done, (name, placed) in enumerate(pool.imap_unordered(fill_tile, jobs, chunksize=4), 1):
            results[name] += placed
            if done % 200 == 0 or done == len(jobs):
                log(f"filled {done} of {len(jobs)} tiles")

    # Place the patterns, then flatten them into the top cell
    counts = {}
    for name, placed in results.items():
        host = layout.create_cell(f"fill_{name}")
        patterns = []
        for number, step in enumerate(specs[name]["passes"]):
            pattern = layout.create_cell(f"fill_{name}_{number}")
            for layer, box in step["shapes"]:
                pattern.shapes(layout.layer(*layer)).insert(box)
            patterns.append(pattern.cell_index())
        for number, x, y, ax, ay, bx, by, na, nb in placed:
            host.insert(db.CellInstArray(patterns[number], db.Trans(db.Vector(x, y)),
                                         db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        host.flatten(-1, True)
        for layer, _ in specs[name]["passes"][0]["shapes"]:
            index = layout.layer(*layer)
            counts[layer] = host.shapes(index).size()
            top.shapes(index).insert(host.shapes(index))
        host.delete()
    return counts


def main():
    parser = argparse.ArgumentParser(description="Chip GDS with its blocks, seal ring and fill")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells, macros and blocks")
    parser.add_argument("--pll", default="pll", help="the PLL's cell, kept clear of fill")
    parser.add_argument("--pll-keepout", type=float, default=40.0, help="um around the PLL")
    parser.add_argument("--klayout", default="klayout", help="KLayout for the kit's seal ring script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-fill", action="store_true", help="seal ring only")
    args = parser.parse_args()
    start = time.time()
    check_patterns()

    # Read the DEF with absolute LEF paths, so that no via is lost
    log(f"reading {args.def_file}")
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.top} is not in {args.def_file}")
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"gds: {args.def_file} is in units of {layout.dbu} um, where 0.001 is expected")
    die = die_area(args.def_file)

    # Empty the LEF abstracts, keeping the vias, and merge the real layouts
    placeholders = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placeholders.append(cell.cell_index())
    merger = Merger(layout, placeholders)
    for path in args.gds:
        used = merger.merge(path)
        log(f"merged {path}, {used} of its cells used")
    for original, name in merger.renamed:
        log(f"WARNING, {original} differs between layouts and is kept again as {name}")

    # Keep the design's own tree only
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            log(f"ERROR, {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
            log(f"ERROR, {cell.name} is an orphan")
            errors += 1
    vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
    log(f"{final.cells()} cells, {vias} of them vias")
    pll = [instance for instance in final_top.each_inst() if instance.cell.name == args.pll]
    if len(pll) != 1:
        log(f"ERROR, {len(pll)} instances of {args.pll} in {args.top}")
        errors += 1
    if errors:
        sys.exit(f"gds: FAIL, {errors} errors")

    # Add the kit's seal ring, sized to the die
    log(f"seal ring for the die {die.to_dtype(final.dbu)}")
    seal = make_seal_ring(args, die)
    inner = add_seal_ring(final, final_top, seal, die)

    # Fill inside the seal ring, never over the PLL or its keep-out
    if not args.no_fill:
        keepout = um(args.pll_keepout)
        pll_zone = db.Region(pll[0].bbox().enlarged(keepout, keepout))
        allowed_metal = inner.sized(-um(SEAL_SPACE)) - pll_zone
        # Activ and GatPoly stay off every instance, vias included
        cells = db.Region()
        for instance in final_top.each_inst():
            cells.insert(instance.bbox())
        allowed_feol = allowed_metal - cells.sized(um(FEOL_FILL_SPACE_TO_CELLS))
        specs = fill_specs(final, allowed_feol, allowed_metal, die)
        counts = add_fill(final, final_top, specs, die, args.threads)
        for layer, count in counts.items():
            log(f"fill {layer[0]}/{layer[1]}: {count} shapes")

    os.makedirs(os.path.dirname(os.path.abspath(args.gds_file)), exist_ok=True)
    final.write(args.gds_file)
    log(f"wrote {args.gds_file} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
