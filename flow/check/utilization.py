# Utilization over the L of the finished chip

import argparse
import os
import sys

import odb

# The specification's target, with the tolerance that the core box's grid allows
TARGET_PCT = 52.0
TOLERANCE_PCT = 1.0

# The specification's Floorplan table, in core coordinates
KEEPOUT_BOX = (0.0, 0.0, 340.0, 340.0)

SRAM_PREFIX = "RM_IHPSG13_"
CELL_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL", "CORE_FEEDTHRU", "CORE_WELLTAP")


def fail(reason):
    print(f"UTILIZATION FAIL: {reason}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"database {path} could not be read")
    print(f"utilization: read {path}", flush=True)
    return db.getChip().getBlock()


def area(block, inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


def counted(block, fill):
    """Standard cell and SRAM areas, leaving out fill."""
    cells = 0.0
    srams = 0.0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(SRAM_PREFIX):
            srams += area(block, inst)
        elif inst.getMaster().getType() in CELL_TYPES and name not in fill:
            cells += area(block, inst)
    return cells, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chip", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--fill", required=True, help="fill cell names, separated by spaces")
    parser.add_argument("--core-size", help="width and height in um, to judge another core box")
    args = parser.parse_args()
    fill = set(args.fill.split())

    # Count both levels' cells and every SRAM
    chip = read_block(args.chip)
    partition = read_block(args.partition)
    chip_cells, chip_srams = counted(chip, fill)
    partition_cells, partition_srams = counted(partition, fill)
    if min(chip_cells, partition_cells, chip_srams, partition_srams) <= 0.0:
        fail(f"an area is empty: chip cells {chip_cells:.0f}, partition cells {partition_cells:.0f}, "
             f"SRAMs {chip_srams:.0f} and {partition_srams:.0f} um2")

    # Measure the L, the core box less the PLL and its keep-out
    core = chip.getCoreArea()
    scale = chip.getDbUnitsPerMicron()
    width = (core.xMax() - core.xMin()) / scale
    height = (core.yMax() - core.yMin()) / scale
    if args.core_size:
        width, height = (float(value) for value in args.core_size.split())
    keepout = (KEEPOUT_BOX[2] - KEEPOUT_BOX[0]) * (KEEPOUT_BOX[3] - KEEPOUT_BOX[1])
    l_area = width * height - keepout
    die = chip.getDieArea()
    print(f"utilization: die {die.dx() / scale:.2f} x {die.dy() / scale:.2f} um "
          f"({die.dx() * die.dy() / scale ** 2:.0f} um2), core {width:.2f} x {height:.2f} um")

    used = chip_cells + partition_cells + chip_srams + partition_srams
    percent = 100.0 * used / l_area
    print(f"utilization: chip cells {chip_cells:.0f}, partition cells {partition_cells:.0f}, "
          f"SRAMs {chip_srams + partition_srams:.0f}, L {l_area:.0f} um2")
    if abs(percent - TARGET_PCT) > TOLERANCE_PCT:
        fail(f"{percent:.1f}% over the L, the target is {TARGET_PCT:.0f}% within {TOLERANCE_PCT:.0f} point")
    print(f"UTILIZATION PASS: {percent:.1f}% over the L, the target is {TARGET_PCT:.0f}%")


if __name__ == "__main__":
    main()
