#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import subprocess
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUCKET = 20.0       # um, spatial index pitch
EPSILON = 5e-4      # um, node coordinates carry four decimals
VIA_REACH = 2.0     # um, the analysis merges nodes closer than this

SHAPES_TCL = r"""
read_db $::env(EM_ODB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(EM_SHAPES) w]

proc um {value} {
  global dbu
  return [format %.4f [expr {$value / $dbu}]]
}

proc box_line {kind net layer x0 y0 x1 y1} {
  return "$kind $net $layer [um $x0] [um $y0] [um $x1] [um $y1]"
}

foreach name $::env(EM_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "net $name is not in the database"
    exit 1
  }

  # SPECIAL WIRES AND VIAS
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [box_line W $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        } else {
          puts $out [box_line E $name [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
      dict for {cut count} $cuts {
        puts $out "[box_line V $name $cut [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $count"
      }
    }
  }

  # INSTANCE PINS
  # Standard-cell pins are written apart from the grid, with their instance, so
  # that a piece inside a cell's own pin can be told from the rail above it.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set instance [string map {\\ {}} [$inst getName]]
    set kind M
    set owner ""
    if {[$master isCore]} {
      set kind P
      set owner " $instance [$master getName]"
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} continue
      puts $out "[box_line $kind $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]$owner"
    }
    if {[$master isPad]} {
      set box [$inst getBBox]
      puts $out "X $name $instance [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }

  # BLOCK PINS
  # The drop analysis feeds the net over these, so each one is a supply pad.
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        puts $out [box_line B $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set die [$block getDieArea]
puts $out "D [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
close $out
"""


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
def read_limits(path):
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} is missing")
    layers = []
    kinds = {}
    limits = {}
    unsupported = set()
    current = None
    properties = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[0] == "END" and words[1:2] == ["PROPERTYDEFINITIONS"]:
                properties = False
            elif properties:
                continue
            elif words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
                layers.append(current)
            elif words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
            elif current and words[0] == "TYPE":
                kinds[current] = words[1]
            elif current and words[0] == "DCCURRENTDENSITY":
                # Only the single-value form is read. A width or cut-area table
                # would need the segment's own figure, so it is refused.
                if len(words) >= 4 and words[1] == "AVERAGE" and words[3] == ";":
                    limits[current] = float(words[2])
                else:
                    unsupported.add(current)
    routing = [name for name in layers if kinds.get(name) == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = layers[layers.index(lower) + 1:layers.index(upper)]
        cuts = [name for name in between if kinds.get(name) == "CUT"]
        if len(cuts) == 1:
            cut_between[(lower, upper)] = cuts[0]
    return layers, routing, cut_between, limits, unsupported


# SUPPLY GEOMETRY
def dump_shapes(odb, nets, shapes_path):
    if not os.path.isfile(odb):
        raise CheckError(f"database {odb} is missing")
    script = os.path.splitext(shapes_path)[0] + ".tcl"
    with open(script, "w") as handle:
        handle.write(SHAPES_TCL)
    environment = dict(os.environ, EM_ODB=odb, EM_SHAPES=shapes_path, EM_NETS=" ".join(nets))
    log_path = os.path.splitext(shapes_path)[0] + ".log"
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(shapes_path):
        raise CheckError(f"supply shapes could not be read from {odb} (see {log_path})")


class Index:
    def __init__(self):
        self.items = []
        self.buckets = defaultdict(list)

    def add(self, item, x0, y0, x1, y1):
        number = len(self.items)
        self.items.append(item)
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets[(i, j)].append(number)

    def column(self, x, y, horizontal):
        """Items in the buckets across the flow through (x, y)."""
        found = set()
        if horizontal:
            i = math.floor(x / BUCKET)
            for j in range(math.floor(y / BUCKET) - 1, math.floor(y / BUCKET) + 2):
                found.update(self.buckets.get((i, j), ()))
        else:
            j = math.floor(y / BUCKET)
            for i in range(math.floor(x / BUCKET) - 1, math.floor(x / BUCKET) + 2):
                found.update(self.buckets.get((i, j), ()))
        return [self.items[number] for number in found]

    def near(self, x, y, reach=0.0):
        found = set()
        for i in range(math.floor((x - reach) / BUCKET), math.floor((x + reach) / BUCKET) + 1):
            for j in range(math.floor((y - reach) / BUCKET), math.floor((y + reach) / BUCKET) + 1):
                found.update(self.buckets.get((i, j), ()))
        return [self.items[number] for number in found]


class Shapes:
    def __init__(self):
        self.wires = defaultdict(lambda: defaultdict(Index))   # grid, macro and pad pins
        self.pins = defaultdict(lambda: defaultdict(Index))    # standard-cell pins, with their cell
        self.vias = defaultdict(lambda: defaultdict(Index))
        self.straps = defaultdict(list)                        # special wires alone, for pad joins
        self.sources = defaultdict(list)
        self.pads = defaultdict(list)
        self.cells = []
        self.cell_rects = defaultdict(list)
        self.die = None


def read_shapes(path, nets):
    shapes = Shapes()
    cell_numbers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                kind = words[0]
                if kind == "D" and len(words) == 5:
                    shapes.die = tuple(float(value) for value in words[1:5])
                    continue
                net = words[1]
                if kind == "X" and len(words) == 8:
                    box = tuple(float(value) for value in words[4:8])
                    shapes.pads[net].append((words[2], words[3], box))
                    continue
                layer = words[2]
                x0, y0, x1, y1 = (float(value) for value in words[3:7])
                if kind in ("W", "E", "M", "B") and len(words) == 7:
                    shapes.wires[net][layer].add((x0, y0, x1, y1), x0, y0, x1, y1)
                    if kind == "W":
                        shapes.straps[net].append((layer, (x0, y0, x1, y1)))
                    if kind == "B":
                        shapes.sources[net].append((layer, (x0, y0, x1, y1)))
                elif kind == "P" and len(words) == 9:
                    key = (words[7], words[8])
                    if key not in cell_numbers:
                        cell_numbers[key] = len(shapes.cells)
                        shapes.cells.append(key)
                    cell = cell_numbers[key]
                    shapes.pins[net][layer].add((x0, y0, x1, y1, cell), x0, y0, x1, y1)
                    shapes.cell_rects[(net, layer, cell)].append((x0, y0, x1, y1))
                elif kind == "V" and len(words) == 8:
                    shapes.vias[net][layer].add([x0, y0, x1, y1, int(words[7]), 0.0, 0], x0, y0, x1, y1)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unreadable shape line: {line.strip()}")
    return shapes


def merged_width(spans, across):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1] + EPSILON:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    for low, high in merged:
        if low - EPSILON <= across <= high + EPSILON:
            return high - low
    return None


def cross_section(rects, x, y, horizontal):
    """Width of the metal through (x, y), measured across the flow.

    Shapes that run along the flow are taken first, so that a pin stub or a
    crossing strap at a junction does not widen the wire. All shapes through
    the point are the fallback, for a pad strap wider than it is long."""
    along, across = (x, y) if horizontal else (y, x)
    lengthwise = []
    touching = []
    for rect in rects:
        x0, y0, x1, y1 = rect[:4]
        low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        if start - EPSILON <= along <= end + EPSILON:
            touching.append((low, high))
            if end - start >= high - low:
                lengthwise.append((low, high))
    width = merged_width(lengthwise, across)
    return width if width is not None else merged_width(touching, across)


def sample_points(x0, y0, x1, y1):
    dx, dy = x1 - x0, y1 - y0
    if abs(dx) < EPSILON and abs(dy) < EPSILON:
        return [(x0, y0, True), (x0, y0, False)]
    horizontal = abs(dx) >= abs(dy)
    return [(x0 + f * dx, y0 + f * dy, horizontal) for f in (0.25, 0.5, 0.75)]


def segment_width(rects_at, x0, y0, x1, y1):
    widths = [cross_section(rects_at(x, y, horizontal), x, y, horizontal)
              for x, y, horizontal in sample_points(x0, y0, x1, y1)]
    if any(width is None or width <= 0 for width in widths):
        return None
    return min(widths)


def inside(box, x, y, reach=0.0):
    return box[0] - reach - EPSILON <= x <= box[2] + reach + EPSILON and \
        box[1] - reach - EPSILON <= y <= box[3] + reach + EPSILON


def pin_owner(shapes, net, layer, x0, y0, x1, y1):
    """The standard cells whose own pin geometry holds the whole piece, if any.

    The analysis merges the stubs of two cells that meet across a rail, so a
    piece may lie in the pins of two cells."""
    points = [(x0, y0), (x1, y1)] + [(x, y) for x, y, _ in sample_points(x0, y0, x1, y1)]
    index = shapes.pins[net][layer]
    cells = []
    for x, y in points:
        for item in index.near(x, y):
            if item[4] not in cells and inside(item, x, y):
                cells.append(item[4])
    rects = [rect for cell in cells for rect in shapes.cell_rects[(net, layer, cell)]]
    if cells and all(any(inside(rect, x, y) for rect in rects) for x, y in points):
        return cells, rects
    return None, None


# CURRENT TABLES
def classify_wire(shapes, net, layer, x0, y0, x1, y1):
    """Width of the piece and its class: grid, pin (with its cell) or none."""
    grid = shapes.wires[net][layer]
    width = segment_width(lambda x, y, horizontal: grid.column(x, y, horizontal), x0, y0, x1, y1)
    if width is not None:
        return "grid", width, None
    cells, rects = pin_owner(shapes, net, layer, x0, y0, x1, y1)
    if cells:
        width = segment_width(lambda x, y, horizontal: rects, x0, y0, x1, y1)
        if width is not None:
            return "pin", width, cells[0]

    # A piece that is partly grid and partly pin is judged as grid.
    pins = shapes.pins[net][layer]
    width = segment_width(lambda x, y, horizontal: grid.column(x, y, horizontal) + pins.column(x, y, horizontal),
                          x0, y0, x1, y1)
    return ("grid", width, None) if width is not None else ("none", None, None)


def check_net(net, path, routing, cut_between, limits, shapes, scale, derate, problems):
    segments = defaultdict(list)
    in_pins = []
    crossings = defaultdict(float)
    sources = shapes.sources[net]
    unlimited = set()
    if not os.path.isfile(path):
        problems.append(f"{net}: current table {path} is missing")
        return segments, in_pins, crossings
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            problems.append(f"{net}: {path} has columns {header}, expected {HEADER}")
            return segments, in_pins, crossings
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6]))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                    raise ValueError
            except ValueError:
                problems.append(f"{net}: {path}:{number}: unreadable row {','.join(row)}")
                continue
            rows += 1

            # Current leaving each supply pad
            for source, (_, box) in enumerate(sources):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    crossings[source] += current

            # Wire along one layer
            if layer0 == layer1:
                if layer0 not in routing:
                    problems.append(f"{net}: {path}:{number}: {layer0} is not a routing layer of the LEF")
                    continue
                if layer0 not in limits:
                    unlimited.add(layer0)
                    continue
                kind, width, cell = classify_wire(shapes, net, layer0, x0, y0, x1, y1)
                if kind == "none":
                    problems.append(f"{net}: {path}:{number}: no {layer0} supply shape under "
                                    f"({x0}, {y0}) to ({x1}, {y1})")
                    continue
                allowed = derate * limits[layer0] * width * 1e-3
                place = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
                entry = (scale * current / allowed, scale * current, allowed, place)
                if kind == "pin":
                    in_pins.append(entry + (layer0, cell))
                else:
                    segments[layer0].append(entry)
                continue

            # Via between neighbouring layers
            pair = tuple(sorted((layer0, layer1), key=lambda name: routing.index(name) if name in routing else -1))
            cut = cut_between.get(pair)
            if cut is None:
                problems.append(f"{net}: {path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
                continue
            if cut not in limits:
                unlimited.add(cut)
                continue
            index = shapes.vias[net][cut]
            found = [via for via in index.near(x0, y0) + index.near(x1, y1)
                     if inside(via, x0, y0) or inside(via, x1, y1)]
            if not found:
                found = [via for via in index.near(x0, y0, VIA_REACH) + index.near(x1, y1, VIA_REACH)
                         if inside(via, x0, y0, VIA_REACH) or inside(via, x1, y1, VIA_REACH)]
            if not found:
                problems.append(f"{net}: {path}:{number}: no {cut} via at ({x0}, {y0}) or ({x1}, {y1})")
                continue
            # A row between two via arrays is charged to both, which can only
            # overstate the current per cut.
            for via in {id(via): via for via in found}.values():
                via[5] += current
                via[6] += 1
    if rows == 0:
        problems.append(f"{net}: {path} holds no rows")
    for layer in sorted(unlimited):
        problems.append(f"{net}: {layer} carries current but has no DC current limit in the LEF")

    for cut, index in shapes.vias[net].items():
        for x0, y0, x1, y1, cuts, current, count in index.items:
            if count == 0:
                continue
            allowed = derate * limits[cut] * cuts * 1e-3
            place = f"({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}), {cuts} cuts"
            segments[cut].append((scale * current / allowed, scale * current, allowed, place))
    return segments, in_pins, crossings


# SUPPLY PADS
def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3], 0.0)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def pad_joins(net, shapes, crossings, limits, scale, derate, problems):
    """Each pad's current against the strap and via array that join it to the ring."""
    results = []
    if not shapes.sources[net]:
        problems.append(f"{net}: no block pin, so no supply pad is known")
        return results
    if shapes.die is None:
        problems.append("the shape file gives no die area")
        return results
    die_x0, die_y0, die_x1, die_y1 = shapes.die
    for source, (layer, box) in enumerate(shapes.sources[net]):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        pads = [pad for pad in shapes.pads[net] if gap(pad[2], box) < EPSILON]
        if len(pads) != 1:
            problems.append(f"{net}: block pin at ({x:.1f}, {y:.1f}) touches {len(pads)} pad cells, not one")
            continue
        name, master, pad_box = pads[0]
        edge_distance = min(y - die_y0, die_y1 - y, x - die_x0, die_x1 - x)
        vertical = edge_distance in (y - die_y0, die_y1 - y)
        capacity = defaultdict(float)
        widths = defaultdict(float)
        joins = [(strap_layer, strap) for strap_layer, strap in shapes.straps[net] if overlaps(strap, pad_box)]
        for strap_layer, strap in joins:
            if strap_layer not in limits:
                continue
            width = strap[2] - strap[0] if vertical else strap[3] - strap[1]
            widths[strap_layer] += width
            capacity[strap_layer] += derate * limits[strap_layer] * width * 1e-3

        # A strap that lands on grid metal of its own layer needs no via. Else the
        # via arrays on it, outside the pad, carry the pad's current in parallel.
        direct = any(other_layer == strap_layer and overlaps(other, strap) and not overlaps(other, pad_box)
                     for strap_layer, strap in joins for other_layer, other in shapes.straps[net])
        if not direct:
            for cut, index in shapes.vias[net].items():
                for via in index.items:
                    if cut in limits and not overlaps(via, pad_box) and any(overlaps(via, strap) for _, strap in joins):
                        capacity[cut] += derate * limits[cut] * via[4] * 1e-3
                        widths[cut] += via[4]
        if not capacity:
            problems.append(f"{net}: pad {name} has no strap to the ring")
            continue
        weakest = min(capacity, key=capacity.get)
        unit = "cuts" if weakest in shapes.vias[net] else "um"
        current = scale * crossings.get(source, 0.0)
        results.append((current / capacity[weakest], current, capacity[weakest],
                        f"{name} ({master}), {weakest} {widths[weakest]:.4g} {unit}"))
    return results


# INSTANCE CURRENTS
def read_instances(path, supply, scale):
    if not os.path.isfile(path):
        raise CheckError(f"instance power table {path} is missing")
    currents = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != INSTANCE_HEADER:
            raise CheckError(f"{path} has columns {header}, expected {INSTANCE_HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                currents[row[0]] = scale * float(row[5]) / supply
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable row {' '.join(row)}")
    return currents


def listed(utilization, current, allowed, place):
    mark = "  OVER" if utilization > 1.0 else ""
    return f"  {100 * utilization:7.1f}%  {1e3 * current:9.4f} mA of {1e3 * allowed:9.4f} mA  {place}{mark}"


# PROVENANCE
def provenance(signoff_report, odb):
    lines = []
    try:
        top = os.path.dirname(os.path.abspath(__file__))
        commit = subprocess.run(["git", "-C", top, "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", top, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True).stdout.strip()
        lines.append(f"Checkout: commit {commit or 'unknown'}{', with local changes' if changed else ''}")
    except OSError:
        lines.append("Checkout: commit unknown (no git)")
    if not signoff_report:
        return lines, []
    if not os.path.isfile(signoff_report):
        raise CheckError(f"sign-off report {signoff_report} is missing")
    try:
        with open(signoff_report) as handle:
            report = json.load(handle)
        name, version, verdict = report["name"], report["version"], report["verdict"]
        inputs = report.get("inputs") or {}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"sign-off report {signoff_report} cannot be read: {error}")
    lines.append(f"Sign-off run: {name}, signoff {version}, verdict {verdict}, {signoff_report}")
    problems = []
    if odb:
        recorded = [digest for path, digest in inputs.items() if path.endswith(".odb")]
        with open(odb, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        if digest in recorded:
            lines.append(f"Database: {odb}, the one that sign-off analysed (sha256 {digest[:12]})")
        else:
            problems.append(f"database {odb} (sha256 {digest[:12]}) is not the one that sign-off analysed")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Supply electromigration from the static IR current tables")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv")
    parser.add_argument("--odb", help="routed database that the tables were made from")
    parser.add_argument("--shapes", help="supply shapes already dumped from the database")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--instances", help="sign-off's power/instances.tsv, for the cells' own currents")
    parser.add_argument("--signoff-report", help="sign-off's report.json, to name the run")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power corner, V")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="nets that must have a table")
    parser.add_argument("--scale", type=float, default=1.25, help="current factor over the workload")
    parser.add_argument("--derate", type=float, default=0.6, help="fraction of the LEF limit allowed")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--report", default="build/checks/supply_em.txt")
    arguments = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    problems = []
    lines = []

    # Every net with a table is judged, and the named nets must have one.
    nets = list(arguments.nets)
    if os.path.isdir(arguments.ir):
        for name in sorted(os.listdir(arguments.ir)):
            if name.endswith(".current.csv") and name[:-len(".current.csv")] not in nets:
                nets.append(name[:-len(".current.csv")])
    try:
        layers, routing, cut_between, limits, unsupported = read_limits(arguments.lef)
        for layer in sorted(unsupported):
            problems.append(f"{layer}: DCCURRENTDENSITY is a table, which this check does not read")
        origin, mismatch = provenance(arguments.signoff_report, arguments.odb)
        problems.extend(mismatch)
        currents = read_instances(arguments.instances, arguments.supply, arguments.scale) \
            if arguments.instances else None
        if arguments.shapes:
            shapes_path = arguments.shapes
            if not os.path.isfile(shapes_path):
                raise CheckError(f"shape file {shapes_path} is missing")
        elif arguments.odb:
            shapes_path = os.path.splitext(arguments.report)[0] + "_shapes.txt"
            dump_shapes(arguments.odb, nets, shapes_path)
        else:
            raise CheckError("give --odb or --shapes")
        shapes = read_shapes(shapes_path, nets)
    except CheckError as error:
        print(f"FAIL supply EM: {error}")
        with open(arguments.report, "w") as report:
            report.write(f"FAIL supply EM: {error}\n")
        return 1

    lines.append(f"Supply EM at {arguments.scale} times the workload current, "
                 f"held to {100 * arguments.derate:.0f}% of the LEF DC limit")
    lines.extend(origin)
    lines.append(f"Tables: {arguments.ir}, shapes: {shapes_path}")
    lines.append("Currents and limits below are at the scaled current; a limit is the derated one.")
    over = 0
    checked = 0
    pins_checked = 0
    pin_over = []
    for net in nets:
        path = os.path.join(arguments.ir, f"{net}.current.csv")
        segments, in_pins, crossings = check_net(net, path, routing, cut_between, limits, shapes,
                                                 arguments.scale, arguments.derate, problems)

        # Grid, layer by layer
        for layer in sorted(segments, key=layers.index):
            entries = sorted(segments[layer], reverse=True)
            layer_over = sum(1 for entry in entries if entry[0] > 1.0)
            over += layer_over
            checked += len(entries)
            lines.append("")
            lines.append(f"{net} {layer}: {len(entries)} segments, {layer_over} over, worst "
                         f"{100 * entries[0][0]:.1f}% (limit {arguments.derate * limits[layer]:.3g} "
                         f"{'mA/um' if layer in routing else 'mA per cut'})")
            for utilization, current, allowed, place in entries[:arguments.worst]:
                lines.append(listed(utilization, current, allowed, place))

        # Supply pads
        lines.append("")
        lines.append(f"{net} supply pads, current out of each pad against its strap or via array to the ring:")
        for utilization, current, allowed, place in sorted(pad_joins(net, shapes, crossings, limits, arguments.scale,
                                                                     arguments.derate, problems), reverse=True):
            over += utilization > 1.0
            lines.append(listed(utilization, current, allowed, place))

        # Inside standard-cell pins
        pins_checked += len(in_pins)
        net_over = [entry for entry in in_pins if entry[0] > 1.0]
        pin_over.extend((net,) + entry for entry in net_over)
        lines.append("")
        if in_pins:
            worst = max(in_pins)
            cell, master = shapes.cells[worst[5]]
            lines.append(f"{net} inside standard-cell pins (not judged): {len(in_pins)} pieces, {len(net_over)} over, "
                         f"worst {100 * worst[0]:.1f}%, {1e3 * worst[1]:.4f} mA of {1e3 * worst[2]:.4f} mA, "
                         f"{worst[4]} {worst[3]} in {cell} ({master})")
        else:
            lines.append(f"{net} inside standard-cell pins (not judged): no pieces")

    # Cells whose own pins are over
    if pin_over:
        lines.append("")
        lines.append("Cells with pin pieces over the derated limit, by master. A cell whose own current is")
        lines.append("above the piece's limit needs a larger or split cell; the rest carry rail current")
        lines.append("that the analysis passes through the pin.")
        by_cell = {}
        for net, utilization, current, allowed, place, layer, cell in pin_over:
            if cell not in by_cell or utilization > by_cell[cell][0]:
                by_cell[cell] = (utilization, current, allowed, net)
        by_master = defaultdict(list)
        for cell, (utilization, current, allowed, net) in by_cell.items():
            name, master = shapes.cells[cell]
            own = currents.get(name) if currents is not None else None
            by_master[master].append((utilization, name, current, allowed, own))
        lines.append(f"  {'master':24s} {'cells':>5s} {'own over':>8s}  worst piece, its cell and the cell's own current")
        for master, cells in sorted(by_master.items(), key=lambda item: -max(item[1])[0]):
            utilization, name, current, allowed, own = max(cells)
            own_over = sum(1 for cell in cells if cell[4] is not None and cell[4] > cell[3])
            own_text = f"{1e3 * own:.4f} mA" if own is not None else "not known"
            lines.append(f"  {master:24s} {len(cells):5d} {own_over if currents is not None else '-':>8}  "
                         f"{100 * utilization:.1f}%, {1e3 * current:.4f} mA of {1e3 * allowed:.4f} mA in {name}, "
                         f"own {own_text}")

    for problem in problems[:20]:
        lines.append(f"ERROR {problem}")
    if len(problems) > 20:
        lines.append(f"ERROR and {len(problems) - 20} more")
    passed = over == 0 and not problems
    lines.append("")
    lines.append(f"{checked} grid segments and vias and {pins_checked} pieces inside cell pins checked")
    lines.append(f"{'PASS' if passed else 'FAIL'} supply EM: {over} segments over the derated limit, "
                 f"{len(pin_over)} inside cell pins, {len(problems)} rows or inputs not judged")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.report, "w") as report:
        report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
