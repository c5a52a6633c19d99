# MONITOR KEEP-OUT ON A ROUTED DATABASE
# Run by openroad -python. The requirements reserve a 10 x 10 um box on the
# vertical midline, 25 um in from the south edge, with no cells and no M1 to M4
# routing. The check counts every cell that overlaps the box, and every signal
# wire, via, special wire and pin shape on M1 to M4 or on the cuts between them
# that does, and fails on any. It also wants the placement blockage and the
# routing obstructions that keep the tools out of the box.
#
# KEEPOUT_DB: the database.
import os
import sys

import odb

BOX_X = (-5.0, 5.0)  # um from the vertical midline
BOX_Y = (25.0, 35.0)  # um from the south edge
LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
ROUTING = ("M1", "M2", "M3", "M4")

failures = 0


def verdict(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


def overlaps(rect, box):
    x1, y1, x2, y2 = rect
    return x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]


def covers(rect, box):
    x1, y1, x2, y2 = rect
    return x1 <= box[0] and y1 <= box[1] and x2 >= box[2] and y2 >= box[3]


def rect_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def via_layers(via):
    return sorted({box.getTechLayer().getName() for box in via.getBoxes()})


def main():
    path = os.environ.get("KEEPOUT_DB", "")
    if not path or not os.path.isfile(path):
        print(f"FAIL keepout: no database at '{path}'")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2.0
    box = (round(middle + BOX_X[0] * dbu), round(die.yMin() + BOX_Y[0] * dbu),
           round(middle + BOX_X[1] * dbu), round(die.yMin() + BOX_Y[1] * dbu))
    box_text = " ".join(f"{value / dbu:.3f}" for value in box)

    # Blockages that keep the placer and router out.
    placement = any(covers(rect_of(blockage.getBBox()), box) for blockage in block.getBlockages())
    verdict("keep-out placement blockage", placement, f"box {box_text}")
    for layer in ROUTING:
        covered = any(covers(rect_of(obstruction.getBBox()), box)
                      and obstruction.getBBox().getTechLayer().getName() == layer
                      for obstruction in block.getObstructions())
        verdict(f"keep-out {layer} obstruction", covered, "present" if covered else "missing")

    # Cells, whatever their kind.
    cells = [inst.getName() for inst in block.getInsts() if overlaps(rect_of(inst.getBBox()), box)]
    verdict("keep-out cells", not cells, f"{len(cells)} inside {cells[:5]}")

    # Shapes on M1 to M4 and the cuts between them.
    found = {layer: [] for layer in LAYERS}
    # What lies over the box higher up, for the record: layer -> owners.
    higher = {}

    def note(layer, rect, owner):
        if layer in found and overlaps(rect, box):
            found[layer].append(owner)
        elif overlaps(rect, box):
            higher.setdefault(layer, []).append(owner)

    # A via counts on each of its layers with its whole outline.
    def note_via(via, outline, owner):
        for layer in via_layers(via):
            note(layer, outline, owner)

    paths = 0
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    note_via(via, rect_of(sbox), f"special via of {name}")
                else:
                    note(sbox.getTechLayer().getName(), rect_of(sbox), f"special wire of {name}")
        wire = net.getWire()
        if wire is None:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            paths += 1
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    note_via(via, rect_of(shape), f"via of {name}")
                else:
                    note(shape.getTechLayer().getName(), rect_of(shape), f"wire of {name}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                note(pin_box.getTechLayer().getName(), rect_of(pin_box), f"pin {bterm.getName()}")
    for layer in LAYERS:
        owners = sorted(set(found[layer]))
        verdict(f"keep-out {layer} shapes", not owners,
                f"{len(found[layer])} shapes inside {owners[:5]}")
    for layer in sorted(higher):
        owners = higher[layer]
        special = sorted({owner.split(" of ")[-1] for owner in owners if owner.startswith("special")})
        pins = sorted({owner[4:] for owner in owners if owner.startswith("pin ")})
        signal = sorted({owner.split(" of ")[-1] for owner in owners
                         if not owner.startswith("special") and not owner.startswith("pin ")})
        print(f"over the box: {layer}: {len(owners)} shapes, supply nets {special}, pins {pins}, "
              f"{len(signal)} signal nets {signal[:8]}")
    # A routed database has wire paths; none means the database was not routed.
    verdict("routed", paths > 0, f"{paths} wire paths read")

    print(f"CHECK KEEPOUT {'FAIL' if failures else 'PASS'} ({failures})")
    return 1 if failures else 0


sys.exit(main())
