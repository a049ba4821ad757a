# Pad moved along its side

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(description="Copy a chip database with one pad and its bond pad moved")
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--pad", required=True)
parser.add_argument("--dx", type=float, default=0.0)
parser.add_argument("--dy", type=float, default=0.0)
args = parser.parse_args()

# Read the database
if not os.path.isfile(args.database):
    print(f"move pad: database {args.database} is missing")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Move the pad with its bond pad
# A FIRM instance refuses a new origin, so the status is lowered for the move
# and put back after it.
for name in (args.pad, "IO_BOND_" + args.pad):
    inst = block.findInst(name)
    if inst is None:
        print(f"move pad: no instance {name} in {args.database}")
        sys.exit(1)
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + round(args.dx * dbu), y + round(args.dy * dbu))
    inst.setPlacementStatus(status)
    print(f"move pad: {name} moved by ({args.dx:.3f}, {args.dy:.3f}) um to "
          f"({inst.getLocation()[0] / dbu:.3f}, {inst.getLocation()[1] / dbu:.3f})")

odb.write_db(db, args.out)
print(f"move pad: wrote {args.out}")
