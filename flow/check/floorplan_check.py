# Floorplan and scan check of the chip and its partition

import argparse
import os
import re
import subprocess
import sys

import odb

# The specification's Pads table: signals and supplies of each side
PAD_SIDES = {
    "west": {"signals": {"SDATA", "SVALID", "SFRAME", "SREADY"},
             "supplies": {"VDD": 2, "VSS": 1, "VDDIO": 1, "VSSIO": 1}},
    "north": {"signals": {"SCLK", "CS_N", "MOSI", "MISO", "IRQ", "LOCK"},
              "supplies": {"VDD": 2, "VSS": 3, "VDDIO": 1, "VSSIO": 1}},
    "east": {"signals": {"DSD", "DSDCLK"},
             "supplies": {"VDD": 2, "VSS": 2, "VDDIO": 1, "VSSIO": 1}},
    "south": {"signals": {"REFCLK", "RST_N", "TEST_MODE", "SCAN_EN"},
              "supplies": {"VDD": 2, "VSS": 2, "VDDIO": 1, "VSSIO": 1, "AVDD": 2, "AVSS": 2}},
}
PAD_COUNTS = {"west": 16, "north": 13, "east": 13, "south": 14}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "VDDIO",
    "sg13g2_IOPadIOVss": "VSSIO",
}

# The specification's Floorplan table, in core coordinates
PLL_BOX = (0.0, 0.0, 300.0, 300.0)
KEEPOUT_BOX = (0.0, 0.0, 340.0, 340.0)
CORRIDOR_X = (805.0, 1050.0)
PARTITION_SLOT = (1050.0, 420.0, 2050.0, 1480.0)

# The specification's layers
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"TopMetal1", "TopMetal2"}
CHIP_SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
ANALOG_LAYERS = {"Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
PARTITION_SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}

# Scan ports that the RTL declares
CHIP_SCAN_PORTS = ["SDATA[0]", "SDATA[1]", "SDATA[2]", "SDATA[3]", "DSD[0]", "DSD[1]", "DSD[2]", "DSD[3]",
                   "SCAN_EN", "TEST_MODE"]
PARTITION_SCAN_PORTS = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]",
                        "scan_out[2]", "scan_out[3]", "scan_en", "test_mode"]

SRAM_PREFIX = "RM_IHPSG13_"

# Band of the placed design's utilization over the L
# The finished chip must lie within a point of the specification's 52%
# (flow/check/utilization.py), and the clock tree, hold and repair cells
# added 2.0 points after placement in the release 1.1 build (49.9% placed,
# 51.9% finished). A point either way of that growth gives 48% to 52%.
PLACED_MIN_PCT = 48.0
PLACED_MAX_PCT = 52.0
PIN_FACE_DEPTH = 10.0
failures = []


def fatal(reason):
    print(f"check: {reason}", flush=True)
    print(f"FLOORPLAN CHECK FAIL: {reason}")
    sys.exit(1)


def report(item, passed, detail):
    print(f"check: {item}: {'PASS' if passed else 'FAIL'}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def settings(config, names):
    """Tcl settings of a level's configuration, each a list of words."""
    script = f"source {{{config}}}\n"
    for name in names:
        script += (f"if {{[array exists ::{name}]}} {{foreach key [lsort [array names ::{name}]] "
                   f"{{puts \"{name}($key)\\t[join [set ::{name}($key)] \\x1f]\"}}}} "
                   f"elseif {{[info exists ::{name}]}} {{puts \"{name}\\t[join [set ::{name}] \\x1f]\"}}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fatal(f"{config} could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, text = line.partition("\t")
        values[name] = text.split("\x1f") if text else []
    return values


def numbers(values, name, count):
    if name not in values:
        fatal(f"setting {name} is missing")
    try:
        found = [float(word) for word in values[name]]
    except ValueError:
        fatal(f"setting {name} is not numeric: {values[name]}")
    if len(found) != count:
        fatal(f"setting {name} has {len(found)} values, not {count}")
    return found


def read_block(path):
    if not os.path.isfile(path):
        fatal(f"database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fatal(f"database {path} could not be read")
    block = db.getChip().getBlock()
    print(f"check: read {path}: {len(list(block.getInsts()))} instances", flush=True)
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box, origin=(0.0, 0.0)):
    return (microns(block, box.xMin()) - origin[0], microns(block, box.yMin()) - origin[1],
            microns(block, box.xMax()) - origin[0], microns(block, box.yMax()) - origin[1])


def overlaps(a, b, margin=1e-3):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def inside(a, b, margin=1e-3):
    return a[0] >= b[0] - margin and a[1] >= b[1] - margin and a[2] <= b[2] + margin and a[3] <= b[3] + margin


def is_sram(inst):
    return inst.getMaster().getName().startswith(SRAM_PREFIX)


def is_cell(inst):
    return inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL",
                                          "CORE_FEEDTHRU", "CORE_SPACER", "CORE_WELLTAP")


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def pin_edge(inst):
    """The side of the die that an SRAM's pin edge faces, from its orientation."""
    return {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}.get(inst.getOrient())


def check_pin_faces(block, level, core):
    """Each SRAM's pin edge faces a strip of rows with cells, not another macro or the core's edge."""
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [box_of(block, row.getBBox()) for row in block.getRows()]
    cells = [box_of(block, inst.getBBox()) for inst in block.getInsts() if is_cell(inst) and inst.isPlaced()]
    for inst in macros:
        if not is_sram(inst):
            continue
        box = box_of(block, inst.getBBox())
        edge = pin_edge(inst)
        if edge is None:
            report(f"{level} SRAM pins", False, f"{inst.getName()} is placed {inst.getOrient()}, pins on a side")
            continue
        if edge == "south":
            strip = (box[0], box[1] - PIN_FACE_DEPTH, box[2], box[1])
        else:
            strip = (box[0], box[3], box[2], box[3] + PIN_FACE_DEPTH)
        blocked = [other.getName() for other in macros
                   if other.getName() != inst.getName() and overlaps(strip, box_of(block, other.getBBox()))]
        in_core = inside(strip, core)
        has_rows = any(overlaps(strip, row) for row in rows)
        has_cells = any(overlaps(strip, cell) for cell in cells)
        passed = in_core and has_rows and has_cells and not blocked
        detail = f"{inst.getName()} {inst.getOrient()}, pins face {edge}"
        if not passed:
            detail += (f" onto {'another macro ' + blocked[0] if blocked else ''}"
                       f"{'' if in_core else ' the core edge'}{'' if has_rows else ' no rows'}"
                       f"{'' if has_cells else ' no cells'}")
        report(f"{level} SRAM pins", passed, detail)


def check_scan(block, level, ports, partition=None):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    report(f"{level} scan flops", len(scan) > 0 and not plain,
           f"{len(scan)} scan flops, {len(plain)} others"
           + (f", first {plain[0].getName()} ({plain[0].getMaster().getName()})" if plain else ""))
    names = {bterm.getName() for bterm in block.getBTerms()}
    missing = [port for port in ports if port not in names]
    report(f"{level} scan ports", not missing,
           f"{len(ports) - len(missing)} of {len(ports)} declared" + (f", missing {missing}" if missing else ""))
    if partition is not None:
        open_pins = []
        for port in PARTITION_SCAN_PORTS:
            iterm = partition.findITerm(port)
            if iterm is None or iterm.getNet() is None:
                open_pins.append(port)
        report(f"{level} partition scan pins", not open_pins,
               f"{partition.getName()}: {len(PARTITION_SCAN_PORTS) - len(open_pins)} of "
               f"{len(PARTITION_SCAN_PORTS)} connected" + (f", open {open_pins}" if open_pins else ""))


def check_layers(block, level, supply_layers, analog_nets=()):
    wrong = set()
    for net in block.getNets():
        allowed = ANALOG_LAYERS if net.getName() in analog_nets else supply_layers
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if layer not in allowed:
                    wrong.add(f"{net.getName()} on {layer}")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                    wrong.add(f"{net.getName()} on {layer.getName()}")
                opcode = decoder.next()
    report(f"{level} routing layers", not wrong,
           f"supply wires on {sorted(supply_layers)}" + (f"; outside: {sorted(wrong)[:5]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the chip and its partition")
    parser.add_argument("--chip", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--chip-config", required=True)
    parser.add_argument("--partition-config", required=True)
    args = parser.parse_args()

    # Chip settings
    chip_settings = settings(args.chip_config, [
        "core_size", "pll_origin", "pll_keepout", "ring_x", "ring_y", "ring_channel", "ring_pair_gap",
        "bitbuf_origin", "partition_origin", "pads", "pll_instance", "partition_master", "sram_masters",
        "max_signal_layer", "grid_layers"])
    core_width, core_height = numbers(chip_settings, "core_size", 2)
    keepout = tuple(numbers(chip_settings, "pll_keepout", 4))
    pll_origin = tuple(numbers(chip_settings, "pll_origin", 2))
    report("settings PLL", pll_origin == PLL_BOX[:2] and keepout == KEEPOUT_BOX,
           f"PLL at {pll_origin}, keep-out {keepout}")
    for side, count in PAD_COUNTS.items():
        listed = chip_settings.get(f"pads({side})", [])
        report("settings pads", len(listed) == count, f"{side} lists {len(listed)} pads, the specification {count}")
    report("settings layers",
           chip_settings.get("max_signal_layer") == ["Metal5"]
           and set(chip_settings.get("grid_layers", [])) == GRID_LAYERS,
           f"signals up to {chip_settings.get('max_signal_layer')}, grid on {chip_settings.get('grid_layers')}")

    # Partition settings: its width is the slot's
    partition_settings = settings(args.partition_config, ["die_width", "macros"])
    die_width = numbers(partition_settings, "die_width", 1)[0]
    slot_width = PARTITION_SLOT[2] - PARTITION_SLOT[0]
    report("settings partition", die_width <= slot_width + 1e-3 and partition_settings.get("macros"),
           f"die {die_width:.0f} um wide, slot {slot_width:.0f}; macros {partition_settings.get('macros')}")

    chip = read_block(args.chip)
    partition_block = read_block(args.partition)
    dbu = chip.getDbUnitsPerMicron()
    core_box = chip.getCoreArea()
    origin = (microns(chip, core_box.xMin()), microns(chip, core_box.yMin()))
    core = box_of(chip, core_box, origin)
    report("chip core box", abs(core[2] - core_width) < 1.0 and abs(core[3] - core_height) < 4.0,
           f"{core[2]:.2f} x {core[3]:.2f} um, setting {core_width:.0f} x {core_height:.0f}")

    # Macro places from the settings, before any database
    ring_master = chip_settings["sram_masters"][0]
    master = chip.getDb().findMaster(ring_master)
    partition_master = chip.getDb().findMaster(chip_settings["partition_master"][0])
    if master is None or partition_master is None:
        fatal("the chip database lacks the SRAM or partition master")
    sram_width = microns(chip, master.getWidth())
    sram_height = microns(chip, master.getHeight())
    ring_x = numbers(chip_settings, "ring_x", 1)[0]
    y = numbers(chip_settings, "ring_y", 1)[0]
    channel = numbers(chip_settings, "ring_channel", 1)[0]
    gap = numbers(chip_settings, "ring_pair_gap", 1)[0]
    planned = {}
    for strip in range(4):
        planned[f"ring strip {strip}"] = (ring_x, y, ring_x + sram_width, y + sram_height)
        y += sram_height + (channel if strip % 2 == 0 else gap)
    bx, by = numbers(chip_settings, "bitbuf_origin", 2)
    planned["bit buffer"] = (bx, by, bx + sram_width, by + sram_height)
    px, py = numbers(chip_settings, "partition_origin", 2)
    planned["partition"] = (px, py, px + microns(chip, partition_master.getWidth()),
                            py + microns(chip, partition_master.getHeight()))
    for name, box in planned.items():
        problems = []
        if overlaps(box, keepout):
            problems.append("enters the PLL keep-out")
        if not inside(box, (0.0, 0.0, core_width, core_height)):
            problems.append("leaves the core box")
        if box[2] > CORRIDOR_X[0] + 1e-3 and box[0] < CORRIDOR_X[1] - 1e-3 and box[3] > numbers(chip_settings, "ring_y", 1)[0]:
            problems.append("enters the corridor")
        report("settings macro places", not problems,
               f"{name} at ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"
               + (": " + ", ".join(problems) if problems else ""))
    slot = PARTITION_SLOT
    part = planned["partition"]
    report("settings partition slot", inside(part, slot),
           f"partition at ({part[0]:.1f}, {part[1]:.1f}) to ({part[2]:.1f}, {part[3]:.1f}), slot "
           f"({slot[0]:.0f}, {slot[1]:.0f}) to ({slot[2]:.0f}, {slot[3]:.0f})")

    # PLL and keep-out in the chip database
    pll = chip.findInst(chip_settings["pll_instance"][0])
    if pll is None:
        fatal("the chip database has no PLL instance")
    pll_box = box_of(chip, pll.getBBox(), origin)
    report("chip PLL place", all(abs(a - b) < 1e-3 for a, b in zip(pll_box, PLL_BOX)) and pll.getOrient() == "R0",
           f"{pll.getName()} {pll.getOrient()} at ({pll_box[0]:.2f}, {pll_box[1]:.2f}) to "
           f"({pll_box[2]:.2f}, {pll_box[3]:.2f})")
    intruders = [inst.getName() for inst in chip.getInsts()
                 if inst.getName() != pll.getName() and inst.isPlaced() and overlaps(box_of(chip, inst.getBBox(), origin), keepout)]
    report("chip keep-out", not intruders,
           f"{len(intruders)} instances in the keep-out" + (f", first {intruders[:3]}" if intruders else ""))
    pll_pins = []
    for mterm in pll.getMaster().getMTerms():
        for mpin in mterm.getMPins():
            box = mpin.getBBox()
            x, y0 = pll.getLocation()
            pll_pins.append((microns(chip, box.xMin() + x) - origin[0], microns(chip, box.yMin() + y0) - origin[1],
                             microns(chip, box.xMax() + x) - origin[0], microns(chip, box.yMax() + y0) - origin[1]))
    over = set()
    for net in chip.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                box = box_of(chip, shape, origin)
                if overlaps(box, pll_box) and not any(inside(box, pin) or inside(
                        (max(box[0], pll_box[0]), max(box[1], pll_box[1]), min(box[2], pll_box[2]),
                         min(box[3], pll_box[3])), pin) for pin in pll_pins):
                    over.add(net.getName())
    report("chip over the PLL", not over, "no wire or grid over the PLL but on its pins"
           if not over else f"wires of {sorted(over)} cross it")

    # Ring strips, bit buffer and partition in the chip database
    srams = sorted([inst for inst in chip.getInsts() if inst.getMaster().getName() == ring_master],
                   key=lambda inst: inst.getBBox().yMin())
    strips = [inst for inst in srams if "ring" in inst.getName()]
    others = [inst for inst in srams if inst not in strips]
    report("chip ring strips", len(strips) == 4, f"{len(strips)} strips of {ring_master}")
    for lower, upper in zip(strips[0::2], strips[1::2]):
        low = box_of(chip, lower.getBBox(), origin)
        high = box_of(chip, upper.getBBox(), origin)
        width = high[1] - low[3]
        report("chip ring orientation", lower.getOrient() == "MX" and upper.getOrient() == "R0"
               and abs(width - channel) < 1.0,
               f"{lower.getName()} {lower.getOrient()} and {upper.getName()} {upper.getOrient()} "
               f"face a {width:.1f} um channel")
    report("chip bit buffer", len(others) == 1 and others[0].getOrient() == "MX",
           ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in others) + ", pins north")
    for name, box in planned.items():
        found = (others[:1] if name == "bit buffer" else
                 strips[int(name[-1]):int(name[-1]) + 1] if name.startswith("ring") else
                 [inst for inst in chip.getInsts() if inst.getMaster() == partition_master])
        placed = box_of(chip, found[0].getBBox(), origin) if found else None
        report("chip macro places", placed is not None and all(abs(a - b) < 0.5 for a, b in zip(placed, box)),
               f"{name} placed as set" if placed else f"{name} not found")
    check_pin_faces(chip, "chip", core)
    check_pin_faces(partition_block, "partition", box_of(partition_block, partition_block.getCoreArea()))

    # Pads on the sides of the specification's Pads table
    die = box_of(chip, chip.getDieArea())
    supplies = {side: {} for side in PAD_SIDES}
    for inst in chip.getInsts():
        name = inst.getMaster().getName()
        if not name.startswith("sg13g2_IOPad"):
            continue
        box = box_of(chip, inst.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side = min(distances, key=distances.get)
        if name in SUPPLY_MASTERS:
            kind = SUPPLY_MASTERS[name]
        elif name == "sg13g2_IOPadAnalog":
            kind = "AVDD" if "avdd" in inst.getName() else "AVSS"
        else:
            signal = re.sub(r"^pad_|_[0-9]+$", "", inst.getName())
            report("chip pad sides", signal in PAD_SIDES[side]["signals"], f"{inst.getName()} on the {side} side")
            continue
        supplies[side][kind] = supplies[side].get(kind, 0) + 1
    for side, spec in PAD_SIDES.items():
        report("chip pad supplies", supplies[side] == spec["supplies"],
               f"{side}: {supplies[side]}, the specification {spec['supplies']}")

    # Partition pins: table words, parameters and coded stream west, decoded bits south
    pdie = box_of(partition_block, partition_block.getDieArea())
    for prefixes, side in ((("tw_", "fp_", "cs_"), "west"), (("db_",), "south")):
        terms = [bterm for bterm in partition_block.getBTerms() if bterm.getName().startswith(prefixes)]
        wrong = []
        for bterm in terms:
            box = box_of(partition_block, bterm.getBBox())
            on_side = abs(box[0] - pdie[0]) < 1.0 if side == "west" else abs(box[1] - pdie[1]) < 1.0
            if not on_side:
                wrong.append(bterm.getName())
        report("partition pin sides", terms and not wrong,
               f"{len(terms)} {'/'.join(prefixes)} pins on the {side} edge"
               + (f", off it: {wrong[:4]}" if wrong else ""))

    # Routing layers
    analog = {iterm.getNet().getName() for iterm in pll.getITerms()
              if iterm.getNet() is not None and iterm.getSigType() in ("POWER", "GROUND")}
    check_layers(chip, "chip", CHIP_SUPPLY_LAYERS, analog)
    check_layers(partition_block, "partition", PARTITION_SUPPLY_LAYERS)

    # Scan
    partition_inst = [inst for inst in chip.getInsts() if inst.getMaster() == partition_master]
    check_scan(chip, "chip", CHIP_SCAN_PORTS, partition_inst[0] if partition_inst else None)
    check_scan(partition_block, "partition", PARTITION_SCAN_PORTS)

    # Utilization over the L
    chip_cells = sum(area(chip, inst) for inst in chip.getInsts() if is_cell(inst))
    partition_cells = sum(area(partition_block, inst) for inst in partition_block.getInsts() if is_cell(inst))
    sram_area = (sum(area(chip, inst) for inst in chip.getInsts() if is_sram(inst))
                 + sum(area(partition_block, inst) for inst in partition_block.getInsts() if is_sram(inst)))
    l_area = core[2] * core[3] - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    if l_area <= 0 or chip_cells <= 0 or partition_cells <= 0 or sram_area <= 0:
        report("utilization over the L", False,
               f"cannot be computed: L {l_area:.0f} um2, cells {chip_cells:.0f} and {partition_cells:.0f} um2, "
               f"SRAMs {sram_area:.0f} um2")
    else:
        percent = 100.0 * (chip_cells + partition_cells + sram_area) / l_area
        report("utilization over the L", PLACED_MIN_PCT <= percent <= PLACED_MAX_PCT,
               f"{percent:.1f}% (chip cells {chip_cells:.0f}, partition cells {partition_cells:.0f}, "
               f"SRAMs {sram_area:.0f}, L {l_area:.0f} um2); placed designs must lie within "
               f"{PLACED_MIN_PCT:.0f}% to {PLACED_MAX_PCT:.0f}%")

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} failed: {', '.join(sorted(set(failures)))}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    try:
        main()
    except (AttributeError, IndexError, KeyError, TypeError, ValueError) as error:
        fatal(f"stopped on {type(error).__name__}: {error}")
