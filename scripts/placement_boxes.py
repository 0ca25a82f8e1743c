# Placement boxes for the layout picture

import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def corners(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


# Collect the die, macros, cells by unit, M7 bands and pins
boxes = {"die": corners(block.getDieArea()), "macro": [], "band": [], "pin": [], "units": {}}
for instance in block.getInsts():
    master = instance.getMaster()
    box = corners(instance.getBBox())
    if master.isBlock():
        boxes["macro"].append(box)
    elif master.getType() == "CORE":
        # Clock tree buffers carry a unit's name with an escaped slash, and join the top level
        name = instance.getName()
        unit = name.split("/")[0] if "/" in name and name.startswith("u_") else "top"
        boxes["units"].setdefault(unit, []).append(box)
for blockage in block.getObstructions():
    boxes["band"].append(corners(blockage.getBBox()))
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            boxes["pin"].append([box.xMin() - 400, box.yMin() - 400, box.xMax() + 400, box.yMax() + 400])

json.dump(boxes, open(sys.argv[2], "w"))
print(f"placement boxes: {sum(len(cells) for cells in boxes['units'].values())} cells in {len(boxes['units'])} units")
