import argparse
import sys
import textwrap
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import write_bsdl  # noqa: E402

# Pins are numbered counterclockwise seen from above, from the north end of the west side.
SIDES = ("west", "south", "east", "north")

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_KINDS = {"POWER": "power", "GROUND": "ground"}


class PinoutError(Exception):
    pass


def centre(box, die, dbu):
    return ((box.xMin() + box.xMax() - 2 * die.xMin()) / 2 / dbu, (box.yMin() + box.yMax() - 2 * die.yMin()) / 2 / dbu)


def side_of(x, y, die_x, die_y):
    distances = {"west": x, "east": die_x - x, "south": y, "north": die_y - y}
    return min(distances, key=distances.get)


def along(side, x, y):
    return {"west": -y, "south": x, "east": y, "north": -x}[side]


def read_rows(database):
    db = odb.dbDatabase.create()
    if not Path(database).exists():
        raise PinoutError(f"database {database} is missing")
    db = odb.read_db(db, str(database))
    if db is None or db.getChip() is None:
        raise PinoutError(f"database {database} cannot be read")
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    die_x, die_y = die.dx() / dbu, die.dy() / dbu

    _, _, rtl_pads, _ = write_bsdl.read_pads()
    cells = write_bsdl.boundary_cells()
    cells_of = {}
    for cell in cells:
        cells_of.setdefault(cell["pad"], []).append(cell["cell"])

    # Bond-pad terminals, by the box of their pin
    terminals = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                terminals[(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = bterm

    # PADS
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"):
            placed[inst.getName()] = inst
    if set(placed) != set(rtl_pads):
        extra = sorted(set(placed) - set(rtl_pads))
        absent = sorted(set(rtl_pads) - set(placed))
        raise PinoutError(f"pads differ from the RTL: placed only {extra}, in the RTL only {absent}")

    rows = []
    for name, inst in placed.items():
        master = inst.getMaster().getName()
        if master != rtl_pads[name]["master"]:
            raise PinoutError(f"{name} is {master} in the database and {rtl_pads[name]['master']} in the RTL")
        if not inst.isFixed():
            raise PinoutError(f"{name} is not fixed")
        x, y = centre(inst.getBBox(), die, dbu)

        bond = block.findInst(f"IO_BOND_{name}")
        if bond is None:
            raise PinoutError(f"{name} has no bond pad")
        bond_box = bond.getBBox()
        bond_x, bond_y = centre(bond_box, die, dbu)
        bterm = terminals.get((bond_box.xMin(), bond_box.yMin(), bond_box.xMax(), bond_box.yMax()))
        if bterm is None:
            raise PinoutError(f"no terminal on the bond pad of {name}")

        kind = bterm.getSigType()
        if kind in SUPPLY_KINDS:
            direction = SUPPLY_KINDS[kind]
            supply = bterm.getName()
            if supply not in write_bsdl.SUPPLY_NETS:
                raise PinoutError(f"{name} carries an unknown supply {supply}")
        else:
            direction = DIRECTIONS.get(bterm.getIoType())
            supply = "VDD, IOVDD"
            iterm = inst.findITerm("pad")
            if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != bterm.getName():
                raise PinoutError(f"{name} pad pin is not on net {bterm.getName()}")
            if rtl_pads[name]["pins"].get("pad") != bterm.getName():
                raise PinoutError(f"{name} drives {bterm.getName()}, the RTL says {rtl_pads[name]['pins'].get('pad')}")
            if direction is None:
                raise PinoutError(f"{bterm.getName()} has direction {bterm.getIoType()}")

        side = side_of(x, y, die_x, die_y)
        rows.append({"side": side, "key": along(side, x, y), "pad": name, "cell": master,
                     "signal": bterm.getName(), "direction": direction, "supply": supply,
                     "x": x, "y": y, "bond_x": bond_x, "bond_y": bond_y,
                     "cells": ", ".join(str(number) for number in sorted(cells_of.get(name, []))) or "-"})

    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["key"]))
    for number, row in enumerate(rows, 1):
        row["pin"] = number
        row["order"] = sum(1 for other in rows[:number] if other["side"] == row["side"])

    covered = sum(len(row["cells"].split(", ")) for row in rows if row["cells"] != "-")
    if covered != len(cells):
        raise PinoutError(f"pads hold {covered} boundary cells, the register has {len(cells)}")
    return rows, die_x, die_y


def pinout_text(rows, die_x, die_y, run, database):
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    signal = sum(1 for row in rows if row["direction"] in DIRECTIONS.values())
    out = []
    out.append(f".. Generated by scripts/write_pinout.py from run {run} ({database}). make pinout rewrites it.")
    out.append("")
    out.append("truckee-ddc pinout")
    out.append("==================")
    out.append("")
    out.append(textwrap.fill(
        f"The die is {die_x:,.0f} um by {die_y:,.0f} um and has {len(rows)} pads, {signal} for signals "
        f"and {len(rows) - signal} for supplies: {counts['west']} on the west side, "
        f"{counts['south']} on the south, {counts['east']} on the east and {counts['north']} on the north. "
        "Pins are numbered counterclockwise as seen from above, starting at the north end of the west "
        "side, and the order on each side follows the same sense. Coordinates are in um from the lower "
        "left corner of the die and give the centre of the I/O cell and of its bond pad.", 79))
    out.append("")
    out.append(textwrap.fill(
        "A signal pad takes its core side from VDD and its driver and receiver from IOVDD. Boundary "
        "cells are numbered from tdo, and an output has its data cell first and its enable cell second.", 79))
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    header = ["Pin", "Side", "Order", "Pad", "Cell", "Signal", "Direction", "Supply", "Pad x", "Pad y",
              "Bond x", "Bond y", "Boundary cells"]
    table = [header]
    for row in rows:
        table.append([str(row["pin"]), row["side"], str(row["order"]), row["pad"], row["cell"], row["signal"],
                      row["direction"], row["supply"], f"{row['x']:.1f}", f"{row['y']:.1f}",
                      f"{row['bond_x']:.1f}", f"{row['bond_y']:.1f}", row["cells"]])
    for fields in table:
        out.append(f"   * - {fields[0]}")
        out += [f"     - {field}" for field in fields[1:]]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pinout table from a routed database.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        rows, die_x, die_y = read_rows(arguments.odb)
    except (PinoutError, write_bsdl.ParseError) as error:
        print(f"FAIL write_pinout: {error}")
        return 1
    arguments.out.write_text(pinout_text(rows, die_x, die_y, arguments.run, arguments.odb))
    print(f"write_pinout: {len(rows)} pads from {arguments.odb} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
