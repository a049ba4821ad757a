# Standard cells dropped from a placed chip

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(description="Copy a chip database with every Nth standard cell removed")
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--every", type=int, default=2)
args = parser.parse_args()

# Read the database
if not os.path.isfile(args.database):
    print(f"drop cells: database {args.database} is missing")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()

# Remove the cells, pads and macros kept
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
dropped = cells[::args.every]
for inst in dropped:
    odb.dbInst_destroy(inst)
print(f"drop cells: {len(dropped)} of {len(cells)} standard cells removed")

# Write the copy
odb.write_db(db, args.out)
print(f"drop cells: wrote {args.out}")
