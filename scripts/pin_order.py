#!/usr/bin/env -S openroad -python -no_splash -exit
"""Pin order of the routed top: edge, offset, layer and interface of every signal pin."""

import argparse
import sys

import odb

# Interfaces of the top by port prefix, as the interface document names
# them; the first match wins
INTERFACES = [
    ("clk", "clock"), ("hclk", "clock"), ("rst_n", "reset"), ("hresetn", "reset"),
    ("smp_", "samples"), ("chn_", "channel rows"), ("up_", "upstream link"),
    ("dn_", "downstream link"), ("ahb_", "AHB-Lite"), ("scan_", "scan"),
]
LEVEL = "speke_det"

# Edges in the order of the file, each from its south or west end
EDGES = ("west", "north", "east", "south")


def interface(name):
    for prefix, group in INTERFACES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return group
    return None


def pin_row(block, bterm):
    """The pin's row, or the reason why it has none."""
    die = block.getDieArea()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        return None, f"{len(boxes)} shapes"
    box = boxes[0]
    touched = []
    if box.xMin() <= die.xMin():
        touched.append("west")
    if box.xMax() >= die.xMax():
        touched.append("east")
    if box.yMin() <= die.yMin():
        touched.append("south")
    if box.yMax() >= die.yMax():
        touched.append("north")
    if len(touched) != 1:
        return None, f"touches {' and '.join(touched) or 'no edge'}"
    edge = touched[0]
    units = block.getDbUnitsPerMicron()
    if edge in ("west", "east"):
        offset = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / units
    else:
        offset = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / units
    return (bterm.getName(), bterm.getIoType().lower(), edge, offset, box.getTechLayer().getName()), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed .odb of the top")
    parser.add_argument("output", help="CSV file to write")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != LEVEL:
        print(f"PIN ORDER ERROR: {args.database} holds no block {LEVEL}")
        return 1

    rows, errors = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        row, reason = pin_row(block, bterm)
        group = interface(bterm.getName())
        if row is None:
            errors.append(f"{bterm.getName()}: {reason}")
        elif group is None:
            errors.append(f"{bterm.getName()}: no interface has its prefix")
        else:
            rows.append(row + (group,))
    if errors or not rows:
        for error in errors[:10]:
            print(f"PIN ORDER ERROR: {error}")
        print(f"PIN ORDER ERROR: {len(errors)} pins without a row, {len(rows)} with one")
        return 1

    rows.sort(key=lambda row: (EDGES.index(row[2]), row[3], row[0]))
    with open(args.output, "w") as file:
        file.write(f"# Written by scripts/pin_order.py from {args.database} ({LEVEL}, "
                   f"{block.getDieArea().dx() / block.getDbUnitsPerMicron():.3f} x "
                   f"{block.getDieArea().dy() / block.getDbUnitsPerMicron():.3f} um)\n")
        file.write("pin,direction,edge,offset_um,layer,interface\n")
        for name, direction, edge, offset, layer, group in rows:
            file.write(f"{name},{direction},{edge},{offset:.3f},{layer},{group}\n")
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
    print(f"PIN ORDER: {len(rows)} pins of {LEVEL} to {args.output} "
          + ", ".join(f"{count} {edge}" for edge, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
