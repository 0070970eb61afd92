import sys

import odb
from openroad import Design, Tech

database, output = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

with open(output, "w") as boxes:
    die = block.getDieArea()
    boxes.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType().startswith("CORE_WELLTAP") or master.getType().startswith("CORE_SPACER"):
            continue
        box = instance.getBBox()
        name = instance.getName().replace("\\", "")
        if master.isBlock():
            kind = "macro"
        elif "." in name or "/" in name:
            kind = name.replace("/", ".").split(".")[0]
        else:
            kind = "top"
        boxes.write(f"{kind} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
