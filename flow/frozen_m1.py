#!/usr/bin/env python3
# ============================================================================
# frozen_m1.py : M1 mask of a respin against the frozen layout
# ============================================================================
#
# usage: frozen_m1.py START_DEF FINAL_DEF TECH_LEF CELL_LEF...
#
# A respin on V1 and above may add or remove a V1 via on a cell pin only
# where the via's M1 enclosure lies inside the pin's own M1 shapes, since
# the M1 mask is then the same. Signal wires on M1 must not change at all.

import re
import sys
from collections import defaultdict

start_def, final_def, tech_lef = sys.argv[1:4]
cell_lefs = sys.argv[4:]

# ------------------------------------------------------------------ LEF


def read_vias(path):
    """M1 enclosure of every fixed via that has one, in um."""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA":
            name = words[1]
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name and layer == "M1":
            vias[name] = tuple(float(v) for v in words[1:5])
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = layer = None
    return vias


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {"size": None, "pins": defaultdict(list)}
            elif words[0] == "SIZE" and cell:
                cells[cell]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and cell and pin and layer == "M1":
                cells[cell]["pins"][pin].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


via_m1 = read_vias(tech_lef)
cells = read_cells(cell_lefs)

# ------------------------------------------------------------------ DEF

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def read_def(path):
    """Signal vias with an M1 enclosure, M1 wire segments, and placements."""
    vias = set()
    wires = set()
    places = {}
    section = None
    units = 1000.0
    instance = None
    net = None
    by_net = defaultdict(set)
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                instance = match.group(1)
                places[instance] = [match.group(2)]
            match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and instance:
                places[instance] += [int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)]
        elif section == "nets":
            head = re.match(r"\s*-\s+(\S+)", line)
            if head:
                net = head.group(1)
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            last = None
            for token in re.finditer(POINT + r"|(\w+)", rest):
                if token.group(3):
                    if token.group(3) in via_m1 and last:
                        vias.add((token.group(3), last))
                        by_net[net].add((token.group(3), last))
                    continue
                x = last[0] if token.group(1) == "*" else int(token.group(1))
                y = last[1] if token.group(2) == "*" else int(token.group(2))
                last = (x, y)
                points.append(last)
            if layer == "M1" and len(points) > 1:
                for a, b in zip(points, points[1:]):
                    wires.add((min(a, b), max(a, b)))
    return vias, wires, places, units, by_net


start_vias, start_wires, _, units, start_nets = read_def(start_def)
final_vias, final_wires, places, _, final_nets = read_def(final_def)

# ------------------------------------------------------------------ pin shapes


def placed(rect, x, y, width, height, orient):
    x0, y0, x1, y1 = rect
    flips = {
        "N": (x0, y0, x1, y1),
        "FS": (x0, height - y1, x1, height - y0),
        "S": (width - x1, height - y1, width - x0, height - y0),
        "FN": (width - x1, y0, width - x0, y1),
    }
    a, b, c, d = flips[orient]
    return (x + a, y + b, x + c, y + d)


rows = defaultdict(list)
for instance, entry in places.items():
    if len(entry) == 4 and entry[0] in cells:
        rows[int(entry[2])].append(instance)


def inside(point, rects):
    return any(r[0] - 1e-6 <= point[0] <= r[2] + 1e-6 and r[1] - 1e-6 <= point[1] <= r[3] + 1e-6 for r in rects)


def covering_pin(via, at):
    """The pin whose M1 shapes hold the via's whole M1 enclosure, or None."""
    x, y = at[0] / units, at[1] / units
    e = via_m1[via]
    samples = [(x + e[0] + (e[2] - e[0]) * i / 8, y + e[1] + (e[3] - e[1]) * j / 8)
               for i in range(9) for j in range(9)]
    for row in (int(y) - 1, int(y), int(y) + 1):
        for instance in rows.get(row, []):
            cell, cx, cy, orient = places[instance]
            width, height = cells[cell]["size"]
            if not (cx - 0.05 <= x <= cx + width + 0.05 and cy - 0.05 <= y <= cy + height + 0.05):
                continue
            for pin, rects in cells[cell]["pins"].items():
                shapes = [placed(r, cx, cy, width, height, orient) for r in rects]
                if all(inside(p, shapes) for p in samples):
                    return f"{instance}/{pin}"
    return None

# ------------------------------------------------------------------ compare


added = sorted(final_vias - start_vias)
removed = sorted(start_vias - final_vias)
outside = []
for kind, changes in (("added", added), ("removed", removed)):
    for via, at in changes:
        if covering_pin(via, at) is None:
            outside.append(f"{kind} {via} at ({at[0] / units:.3f}, {at[1] / units:.3f})")

wire_changes = len(final_wires ^ start_wires)

# nets whose V1 vias differ, for the frozen check's list of excepted nets
changed_nets = sorted(net for net in set(start_nets) | set(final_nets)
                      if start_nets.get(net, set()) != final_nets.get(net, set()))

print(f"frozen_m1: V1 vias with an M1 enclosure: {len(start_vias)} before, {len(final_vias)} after, "
      f"{len(added)} added, {len(removed)} removed")
print(f"frozen_m1: vias whose M1 enclosure leaves its pin's M1: {len(outside)}")
for line in outside[:20]:
    print(f"  {line}")
print(f"frozen_m1: nets with a V1 via added or removed: {len(changed_nets)}")
for net in changed_nets:
    print(f"  {net}")
print(f"frozen_m1: M1 wire segments: {len(start_wires)} before, {len(final_wires)} after, {wire_changes} changed")

if outside or wire_changes or not start_vias:
    print("frozen_m1: FAIL, the M1 mask changes")
    sys.exit(1)
print("frozen_m1: PASS, the M1 mask is unchanged")
