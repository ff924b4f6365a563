#!/usr/bin/env -S openroad -python -no_init -no_splash -exit
"""SLVT share of the placed standard cells of one level, from its .odb or DEF."""

import argparse
import re
import sys

LIMIT_PERCENT = 35.0

# Taps, fill and decap exist in every flavour but carry no logic, so they
# are left out of both counts. Macros and hardened blocks are not
# standard cells.
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}


def cells_from_odb(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        raise ValueError(f"{path} holds no design")
    return [(inst.getMaster().getName(), inst.getPlacementStatus())
            for inst in chip.getBlock().getInsts()]


def cells_from_def(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = []
    for record in section.group(1).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = next((word for word in words if word in PLACED or word == "UNPLACED"), "UNPLACED")
        cells.append((words[2], status))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed .odb or .def of a level")
    parser.add_argument("--max", type=float, default=LIMIT_PERCENT,
                        help=f"highest SLVT share in percent (default {LIMIT_PERCENT:g}, the specification's)")
    args = parser.parse_args()

    try:
        cells = cells_from_odb(args.layout) if args.layout.endswith(".odb") else cells_from_def(args.layout)
    except (ImportError, OSError, ValueError, RuntimeError) as error:
        print(f"SLVT ERROR  {error}")
        return 2

    # counts
    slvt = total = physical = unplaced = 0
    for master, status in cells:
        match = STANDARD_CELL.search(master)
        if not match:
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        if status not in PLACED:
            unplaced += 1
            continue
        total += 1
        slvt += match.group(1) == "SL"

    if total == 0:
        print(f"SLVT ERROR  {args.layout} has no placed standard cells")
        return 2

    share = 100.0 * slvt / total
    verdict = "PASS" if share <= args.max else "FAIL"
    note = f", {unplaced} unplaced cell{'s' * (unplaced != 1)} not counted" if unplaced else ""
    print(f"SLVT {verdict}  {share:.1f}% (limit {args.max:g}%): {slvt} of {total} placed standard cells "
          f"in {args.layout}; {physical} tap, fill and decap cells excluded{note}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
