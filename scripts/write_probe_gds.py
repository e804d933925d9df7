"""Writes the small layouts that show the project's GDS checks failing.

    python write_probe_gds.py OUTDIR

antenna_bad.gds   one gate (0.2 um2) whose poly climbs by Cont and Via1 to Via3
                  to 100 um2 of Metal4 and meets no diffusion: a cumulative
                  ratio of 500 on Metal4, over the limit of 200.
antenna_good.gds  the same, with a diffusion joined to it by Cont and Metal1.
tm2_bad.gds       two TopMetal2 lines 10 um wide and 100 um long, 4 um apart
                  (TM2.bR asks 5 um).
tm2_good.gds      the same lines 5 um apart.

Layer numbers are the kit's drawing layers, as its rule decks read them.
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "pSD": (14, 0),
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
    "TopMetal2": (134, 0),
}


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell("probe")


def box(layout, cell, name, x0, y0, x1, y1):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def antenna(path, with_diode):
    layout, cell = new_layout()
    # The gate: 0.2 um of poly across 1.0 um of Activ.
    box(layout, cell, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(layout, cell, "GatPoly", 0.4, -0.5, 0.6, 2.0)
    box(layout, cell, "GatPoly", 0.2, 1.5, 0.8, 2.1)
    # The poly contact and the via stack up to Metal4, each layer small.
    box(layout, cell, "Cont", 0.41, 1.71, 0.57, 1.87)
    box(layout, cell, "Metal1", 0.2, 1.5, 0.8, 2.1)
    box(layout, cell, "Via1", 0.41, 1.71, 0.60, 1.90)
    box(layout, cell, "Metal2", 0.2, 1.5, 0.8, 2.1)
    box(layout, cell, "Via2", 0.41, 1.71, 0.60, 1.90)
    box(layout, cell, "Metal3", 0.2, 1.5, 0.8, 2.1)
    box(layout, cell, "Via3", 0.41, 1.71, 0.60, 1.90)
    # 100 um2 of Metal4.
    box(layout, cell, "Metal4", 0.2, 1.5, 200.2, 2.0)
    if with_diode:
        # An n diffusion 1 um2 (over the 0.16 um2 that counts), contacted and
        # joined to the gate's Metal1.
        box(layout, cell, "Activ", 3.0, 1.0, 4.0, 2.0)
        box(layout, cell, "Cont", 3.42, 1.42, 3.58, 1.58)
        box(layout, cell, "Metal1", 0.2, 1.3, 4.0, 1.8)
    layout.write(path)


def topmetal2(path, space):
    layout, cell = new_layout()
    box(layout, cell, "TopMetal2", 0.0, 0.0, 100.0, 10.0)
    box(layout, cell, "TopMetal2", 0.0, 10.0 + space, 100.0, 20.0 + space)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    antenna(os.path.join(out, "antenna_bad.gds"), False)
    antenna(os.path.join(out, "antenna_good.gds"), True)
    topmetal2(os.path.join(out, "tm2_bad.gds"), 4.0)
    topmetal2(os.path.join(out, "tm2_good.gds"), 5.0)


if __name__ == "__main__":
    main()
