import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def emit(kind, box):
    print(f"{kind}\t{box.xMin() / dbu:.3f}\t{box.yMin() / dbu:.3f}\t{box.xMax() / dbu:.3f}\t{box.yMax() / dbu:.3f}")


emit("die", block.getDieArea())
emit("core", block.getCoreArea())
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        emit("macro", inst.getBBox())
    elif inst.getName().startswith("spare_"):
        emit("spare_lite" if inst.getName().startswith("spare_lite") else "spare", inst.getBBox())
