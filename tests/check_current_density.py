#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF.

signoff writes each grid segment's current (ir/NET.current.csv, amperes) but
does not judge it. Each wire segment is matched to the supply wire of the
routed DEF that covers it, whose width gives the limit (DCCURRENTDENSITY
AVERAGE, mA per um of width); each via segment is held to one cut's limit,
which is the worst case for a via array. A macro's own supply pins count as
supply wires when the macros' LEFs are given. Segments in the pad ring,
outside the core area of the DEF, run in the kit's pad cells and are counted
but not judged.

A wire segment in the core that no supply wire or macro pin covers runs in a
cell's own supply shapes, mostly a standard cell's pin, which the analysis
meshes with segments of 0.1 um or so. Their currents are not judged either,
because they do not add up: in route-6 ECO's BIST estimate one such segment
in a decap cell read 0.202 mA while the segments on either side of it
carried 0.9 and 0.5 uA. Their count and worst reading are printed.
usage: check_current_density.py SIGNOFF_OUT DESIGN.def TECH.lef [MACRO.lef ...]
"""
import collections
import csv
import re
import sys
from pathlib import Path

BUCKET = 20.0


def lef_limits(path):
    limits = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
    return limits


def macro_pins(paths):
    macros = {}
    for path in paths:
        name = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": None, "rects": []}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] in (["PIN"], ["OBS"]):
                pin = None
            elif name and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                pin = True
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                macros[name]["rects"].append((layer, *map(float, words[1:5])))
    return macros


def place(point, size, orient):
    x, y = point
    w, h = size
    return {
        "N": (x, y), "S": (w - x, h - y), "E": (y, w - x), "W": (h - y, x),
        "FN": (w - x, y), "FS": (x, h - y), "FE": (y, x), "FW": (h - y, w - x),
    }[orient]


def def_wires(path, macros):
    units = 1000.0
    core = None
    wires = collections.defaultdict(list)
    grid = collections.defaultdict(list)
    section = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("ROW ") and "CoreSite" in line:
            words = line.split()
            x, y = float(words[3]) / units, float(words[4]) / units
            right = x + int(words[7]) * float(words[11]) / units
            core = [x, y, right, y] if core is None else [min(core[0], x), min(core[1], y), max(core[2], right), max(core[3], y)]
        words = line.split()
        if words[:1] == ["-"] and len(words) > 9 and words[2] in macros and words[4] in ("FIXED", "PLACED"):
            macro = macros[words[2]]
            origin = (float(words[6]) / units, float(words[7]) / units)
            for layer, x0, y0, x1, y1 in macro["rects"]:
                corners = [place(p, macro["size"], words[9]) for p in ((x0, y0), (x1, y1))]
                box = (origin[0] + min(c[0] for c in corners), origin[1] + min(c[1] for c in corners),
                       origin[0] + max(c[0] for c in corners), origin[1] + max(c[1] for c in corners))
                add_wire(wires, grid, layer, (*box, min(box[2] - box[0], box[3] - box[1])))
        if line.startswith("SPECIALNETS"):
            section = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not section:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line):
            layer, width = match.group(1), int(match.group(2)) / units
            if width == 0:
                continue
            x0 = float(match.group(3)) / units
            y0 = float(match.group(4)) / units
            x1 = x0 if match.group(5) == "*" else float(match.group(5)) / units
            y1 = y0 if match.group(6) == "*" else float(match.group(6)) / units
            half = width / 2
            add_wire(wires, grid, layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, width))
    return wires, grid, core


def add_wire(wires, grid, layer, box):
    index = len(wires[layer])
    wires[layer].append(box)
    for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            grid[(layer, bx, by)].append(index)


def covering_width(wires, grid, layer, x, y):
    best = None
    for index in grid.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
        x0, y0, x1, y1, width = wires[layer][index]
        if x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3:
            best = width if best is None else max(best, width)
    return best


def main(out, design, tech, *macro_lefs):
    limits = lef_limits(tech)
    wires, grid, core = def_wires(design, macro_pins(macro_lefs))
    if core is None:
        print("CURRENT FAIL no core rows in the DEF")
        return 1
    # rows give their lower left corner, so the top edge gets one row height
    core[3] += 3.78
    failures = 0
    files = sorted(Path(out, "ir").glob("*.current.csv"))
    if not files or not limits or not wires:
        print("CURRENT FAIL missing current reports, LEF limits or DEF supply wires")
        return 1
    for path in files:
        net = path.name.split(".")[0]
        worst = {}
        unmatched = 0
        in_cells = (None, 0.0)
        in_pads = 0
        rows = 0
        for row in csv.DictReader(open(path)):
            rows += 1
            layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
            amps = abs(float(row["Current"]))
            x = (float(row["Node0 X location"]) + float(row["Node1 X location"])) / 2
            y = (float(row["Node0 Y location"]) + float(row["Node1 Y location"])) / 2
            if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
                in_pads += 1
                continue
            if layer0 == layer1:
                width = covering_width(wires, grid, layer0, x, y)
                if width is None:
                    unmatched += 1
                    if amps * 1e3 > in_cells[1]:
                        in_cells = (layer0, amps * 1e3)
                    continue
                if layer0 not in limits:
                    print(f"CURRENT FAIL {net}: no limit for {layer0}")
                    return 1
                limit = limits[layer0] * width
                name = layer0
            else:
                cut = [name for name in limits if name.startswith(("Via", "TopVia"))]
                order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
                lower = min(order.index(layer0), order.index(layer1))
                via = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"][lower]
                if via not in cut:
                    print(f"CURRENT FAIL {net}: no limit for {via}")
                    return 1
                limit = limits[via]
                name = via
            ratio = amps * 1e3 / limit
            if ratio > worst.get(name, (0, 0, 0))[0]:
                worst[name] = (ratio, amps * 1e3, limit)
        if rows == 0 or rows == in_pads:
            print(f"CURRENT FAIL {net}: no segment in the core to judge")
            return 1
        for name, (ratio, milliamps, limit) in sorted(worst.items()):
            state = "over" if ratio > 1.0 else "ok"
            print(f"{net} {name:10s} {milliamps:8.3f} mA against {limit:8.3f} mA ({ratio * 100:5.1f}%) {state}")
            if ratio > 1.0:
                failures += 1
        print(f"{net}: {rows} segments, {in_pads} in the pad ring, {unmatched} in cells' own supply shapes"
              f" (not judged, worst {in_cells[1]:.3f} mA on {in_cells[0]})")
    if failures:
        print(f"CURRENT FAIL {failures} layers over their DC limit")
        return 1
    print("CURRENT PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
