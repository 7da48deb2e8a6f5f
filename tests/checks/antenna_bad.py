#!/usr/bin/env python3
# Writes a small layout that breaks the antenna rule only when diodes are
# counted by the layer that joins them: a buffer drives an inverter through
# 390 um of Metal2 on the inverter's side, and the buffer joins the net only
# through a stack up to TopMetal1. The pair is a cell of its own, placed
# twice, the second time mirrored, as the partitions are in the top. The GDS
# and a flat DEF of the same layout go into the given folder. Needs the
# klayout module.
import os
import sys

import klayout.db as db

KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
TOP = "antenna_bad"
BLOCK = "antenna_pair"
# the second copy is mirrored about y = MIRROR_Y / 2
MIRROR_Y = 60.0
CELL_HEIGHT = 3.78

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0), "TopVia1": (125, 0),
          "TopMetal1": (126, 0)}
STACK = ["Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
HALF = {"Via1": 0.095, "Via2": 0.095, "Via3": 0.095, "Via4": 0.095, "TopVia1": 0.21, "TopMetal1": 0.82}

# cells, lower left corners in um
DRIVER = ("u_driver", "sg13g2_buf_1", 10.0, 10.0)
LOAD = ("u_load", "sg13g2_inv_1", 420.0, 10.0)
WIRE_Y = 11.69
DRIVER_PIN_X = 11.505
LOAD_PIN_X = 420.47
STACK_X = 30.0


def main(out):
    layout = db.Layout()
    layout.read(KIT)
    block = layout.create_cell(BLOCK)
    for _, master, x, y in (DRIVER, LOAD):
        block.insert(db.DCellInstArray(layout.cell(master).cell_index(), db.DTrans(x, y)))

    def box(layer, x1, y1, x2, y2):
        block.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))

    def square(layer, x, y):
        half = HALF.get(layer, 0.2)
        box(layer, x - half, y - half, x + half, y + half)

    # long Metal2 from the inverter's input, no diode on it
    square("Via1", LOAD_PIN_X, WIRE_Y)
    box("Metal2", STACK_X - 0.2, WIRE_Y - 0.1, LOAD_PIN_X + 0.2, WIRE_Y + 0.1)

    # up to TopMetal1 at its west end, down to the buffer's output
    for layer in STACK[2:]:
        square(layer, STACK_X, WIRE_Y)
    for layer in STACK:
        square(layer, DRIVER_PIN_X, WIRE_Y)
    box("TopMetal1", DRIVER_PIN_X - 0.82, WIRE_Y - 0.82, STACK_X + 0.82, WIRE_Y + 0.82)

    top = layout.create_cell(TOP)
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans()))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.M0, 0, MIRROR_Y)))
    os.makedirs(out, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(f"{out}/{TOP}.gds", options)

    unit = 1000
    die = (0, 0, 440 * unit, round(MIRROR_Y * unit))
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", f"DESIGN {TOP} ;",
             f"UNITS DISTANCE MICRONS {unit} ;", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;",
             "COMPONENTS 4 ;"]
    for copy in (0, 1):
        for name, master, x, y in (DRIVER, LOAD):
            y, orient = (y, "N") if copy == 0 else (MIRROR_Y - y - CELL_HEIGHT, "FS")
            lines.append(f"    - {name}_{copy} {master} + PLACED ( {round(x * unit)} {round(y * unit)} ) {orient} ;")
    lines += ["END COMPONENTS", "NETS 2 ;"]
    for copy in (0, 1):
        pin_y = round((WIRE_Y if copy == 0 else MIRROR_Y - WIRE_Y) * unit)
        lines += [f"    - long_net_{copy} ( u_driver_{copy} X ) ( u_load_{copy} A ) + USE SIGNAL",
                  f"      + ROUTED Metal2 ( {round(STACK_X * unit)} {pin_y} ) ( {round(LOAD_PIN_X * unit)} * )",
                  f"      NEW TopMetal1 ( {round(DRIVER_PIN_X * unit)} {pin_y} ) ( {round(STACK_X * unit)} * ) ;"]
    lines += ["END NETS", "END DESIGN"]
    with open(f"{out}/{TOP}.def", "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
