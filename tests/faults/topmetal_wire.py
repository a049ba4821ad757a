# Signal wire on TopMetal1

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(description="Copy a routed database with one signal wire added on a layer")
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--net", default="fault_topmetal_wire")
parser.add_argument("--layer", default="TopMetal1")
args = parser.parse_args()

# Read the database
if not os.path.isfile(args.database):
    print(f"topmetal wire: database {args.database} is missing")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
layer = db.getTech().findLayer(args.layer)
if layer is None:
    print(f"topmetal wire: no layer {args.layer}")
    sys.exit(1)

# Add a net with a 20 um wire across the middle of the core
net = odb.dbNet_create(block, args.net)
net.setSigType("SIGNAL")
wire = odb.dbWire_create(net)
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()
x = (core.xMin() + core.xMax()) // 2
y = (core.yMin() + core.yMax()) // 2
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 20 * dbu, y)
encoder.end()
print(f"topmetal wire: net {args.net} on {args.layer} from ({x / dbu:.3f}, {y / dbu:.3f}), 20 um east")

odb.write_db(db, args.out)
print(f"topmetal wire: wrote {args.out}")
