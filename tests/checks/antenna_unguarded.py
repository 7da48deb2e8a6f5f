#!/usr/bin/env python3
# Writes the top's GDS without the guard diodes at the partition pins, as a
# bad input of the antenna check on the real layout: GDS in, routed DEF of
# the same layout, GDS out. Needs the klayout module.
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"
WIDTH, HEIGHT = 1440, 3780


def main(gds, def_file, out):
    # instance origins in the GDS of the guard diodes placed in the DEF
    origins = set()
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 9 and words[0] == "-" and words[1].startswith("antenna_guard_") and words[2] == DIODE:
                x, y, orient = int(words[6]), int(words[7]), words[9]
                shift = {"N": (0, 0), "FS": (0, HEIGHT), "FN": (WIDTH, 0), "S": (WIDTH, HEIGHT)}[orient]
                origins.add((x + shift[0], y + shift[1], orient in ("FS", "FN")))
    if not origins:
        sys.exit(f"no guard diodes in {def_file}")

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    removed = [instance for instance in top.each_inst()
               if instance.cell.name == DIODE and (instance.trans.disp.x, instance.trans.disp.y, instance.trans.is_mirror()) in origins]
    for instance in removed:
        instance.delete()
    if len(removed) != len(origins):
        sys.exit(f"{len(origins)} guard diodes in the DEF, {len(removed)} found in the GDS")
    layout.write(out)
    print(f"guard diodes removed: {len(removed)}")


if __name__ == "__main__":
    main(*sys.argv[1:])
