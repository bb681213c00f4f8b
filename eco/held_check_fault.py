"""Damaged copy for make held-check-fault: the routed copy of the held route with one held net's wire removed.

    openroad -python -exit eco/held_check_fault.py ROUTED.odb NETS.txt DAMAGED.odb

The first held signal net with a wire, in database order, loses that wire; held_check.py must then fail.
"""
import sys

import odb

routed_path, nets_path, damaged_path = sys.argv[1:]
with open(nets_path) as names:
    changed = {line.strip() for line in names if line.strip()}
db = odb.dbDatabase.create()
odb.read_db(db, routed_path)
block = db.getChip().getBlock()
for net in block.getNets():
    if net.getName() not in changed and net.getSigType() == "SIGNAL" and net.getWire():
        odb.dbWire_destroy(net.getWire())
        print(f"held-check-fault: wire of held net {net.getName()} removed")
        break
else:
    print("held-check-fault: no held net with a wire")
    sys.exit(1)
odb.write_db(db, damaged_path)
