#!/usr/bin/env python3
"""Copy a routed slc_top database with one M7 wire laid on a reserved track.

    scripts/break_track.py IN.odb OUT.odb

The floorplan check must fail on the copy (make checks-tracks-break).
"""

import os
import shutil
import sys

try:
    import odb
except ImportError:
    odb = None

# M7 track k at 16 + 64 k dbu; every third one is reserved
M7_ORIGIN = 16
M7_PITCH = 64


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("break_track: needs the odb module or openroad on PATH")
        os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    source, copy = sys.argv[1:]
    if not os.path.isfile(source):
        sys.exit(f"break_track: no database {source}")

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    m7 = db.getTech().findLayer("M7")
    die = block.getDieArea()

    # a reserved track near the middle of the die, 5 um long
    k = ((die.xMax() // 2 - M7_ORIGIN) // M7_PITCH) // 3 * 3
    x = M7_ORIGIN + k * M7_PITCH
    y = (die.yMax() // 2 - M7_ORIGIN) // M7_PITCH * M7_PITCH + M7_ORIGIN
    net = odb.dbNet_create(block, "reserved_track_probe")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m7, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + 5000)
    encoder.end()
    odb.write_db(db, copy)
    print(f"break_track: {copy} has an M7 wire on reserved track k = {k} (x {x / 1000:.3f} um)")


if __name__ == "__main__":
    main()
