#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# PLANNED EDGES
# As flow/floorplan.tcl places them. The first pattern that matches a pin gives its edge.
EDGES = [
    ("clk_tdc", "west"),
    ("tdc_*", "west"),
    ("dsp_*", "east"),
    ("cfg_*", "north"),
    ("clk_*", "north"),
    ("rst_*", "north"),
    ("seq_*", "north"),
    ("scan_*", "south"),
]
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STRAP_LAYER = "TopMetal1"
STRAP_WIDTH = 2.2
TOLERANCE = 0.0005

failures = 0


def verdict(passed, item, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {item:<12} {detail}")
    if not passed:
        failures += 1


def finish():
    print(f"LEF CHECK FAILED ({failures})" if failures else "LEF CHECK PASSED")
    sys.exit(1 if failures else 0)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the block's abstract LEF against its floorplan.")
    parser.add_argument("lef")
    parser.add_argument("--netlist", help="Verilog netlist whose top-level ports the LEF must carry")
    parser.add_argument("--top", default="narwhal_hst")
    parser.add_argument("--width", type=float, default=2328.48)
    parser.add_argument("--height", type=float, default=1663.20)
    return parser.parse_args()


def read_lef(path, top):
    """The macro's size, pins (use, layer and rectangle of each shape) and obstructions."""
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    inside = False
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                inside = words[1] == top
                continue
            if not inside:
                continue
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[-4:])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obstructions"].append((layer, rect))
            elif keyword in ("POLYGON", "VIA"):
                target = pin["shapes"] if section == "pin" else macro["obstructions"]
                target.append((layer, None))
            elif keyword == "END" and len(words) > 1 and words[1] == top:
                inside = False
    return macro


def netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        return None
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                   match.group(1), re.MULTILINE):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def covered_area(rects):
    """Area of the union of rectangles, by coordinate compression"""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def edges_touched(rect, width, height):
    touched = set()
    if abs(rect[0]) <= TOLERANCE:
        touched.add("west")
    if abs(rect[2] - width) <= TOLERANCE:
        touched.add("east")
    if abs(rect[1]) <= TOLERANCE:
        touched.add("south")
    if abs(rect[3] - height) <= TOLERANCE:
        touched.add("north")
    return touched


def planned_edge(name):
    for pattern, edge in EDGES:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def main():
    arguments = parse_arguments()
    try:
        macro = read_lef(arguments.lef, arguments.top)
    except (OSError, ValueError, IndexError) as error:
        verdict(0, "read", f"{arguments.lef} could not be read: {error}")
        finish()
    width, height = arguments.width, arguments.height

    # OUTLINE
    if macro["size"] is None:
        verdict(0, "outline", f"no MACRO {arguments.top} with a SIZE in {arguments.lef}")
        finish()
    size_ok = abs(macro["size"][0] - width) <= TOLERANCE and abs(macro["size"][1] - height) <= TOLERANCE
    verdict(size_ok and macro["origin"] == (0.0, 0.0), "outline",
            f"SIZE {macro['size'][0]} BY {macro['size'][1]}, ORIGIN {macro['origin'][0]} {macro['origin'][1]}, "
            f"planned {width} BY {height} at 0 0")

    def inside(rect):
        return (rect is not None and rect[0] >= -TOLERANCE and rect[1] >= -TOLERANCE
                and rect[2] <= width + TOLERANCE and rect[3] <= height + TOLERANCE)

    # SIGNAL PINS
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    counts = {}
    misplaced = []
    for name, pin in sorted(signals.items()):
        edge = planned_edge(name)
        shapes = pin["shapes"]
        problem = None
        if edge is None:
            problem = "belongs to no planned edge"
        elif not shapes:
            problem = "has no shape"
        elif not all(inside(rect) for _, rect in shapes):
            problem = "has a shape outside the die or one that is not a rectangle"
        else:
            touched = set().union(*(edges_touched(rect, width, height) for _, rect in shapes))
            layers = {layer for layer, _ in shapes}
            if touched != {edge}:
                problem = f"touches {' and '.join(sorted(touched)) or 'no edge'}, planned {edge}"
            elif layers != {EDGE_LAYERS[edge]}:
                problem = f"is on {' '.join(sorted(layers))}, planned {EDGE_LAYERS[edge]} on the {edge} edge"
        if problem:
            misplaced.append(f"{name} {problem}")
        else:
            counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{counts.get(edge, 0)} {edge}" for edge in ("west", "east", "north", "south"))
    verdict(not misplaced and signals, "pins", f"{len(signals)} signal pins: {summary}")
    for line in misplaced:
        verdict(0, "pins", line)

    if arguments.netlist:
        ports = netlist_ports(arguments.netlist, arguments.top)
        if ports is None:
            verdict(0, "ports", f"no module {arguments.top} in {arguments.netlist}")
        else:
            missing = sorted(ports - set(signals))
            extra = sorted(set(signals) - ports)
            verdict(not missing and not extra, "ports",
                    f"{len(ports)} ports in the netlist; missing from the LEF: {' '.join(missing[:8]) or 'none'}; "
                    f"not in the netlist: {' '.join(extra[:8]) or 'none'}")

    # OBSTRUCTIONS
    die_area = width * height
    layers = {}
    for layer, rect in macro["obstructions"]:
        layers.setdefault(layer, []).append(rect)
    for layer in OBSTRUCTED:
        rects = [rect for rect in layers.get(layer, []) if rect is not None]
        area = covered_area(rects) if rects else 0.0
        verdict(area >= die_area * (1 - 1e-6) and all(inside(rect) for rect in rects), "obstruction",
                f"{layer} covers {100 * area / die_area:.2f}% of the die")
    others = sorted(set(layers) - set(OBSTRUCTED))
    verdict(not others, "obstruction", f"obstructions on other layers: {' '.join(others) or 'none'}")

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            verdict(0, "supply", f"no {name} pin with USE {use}")
            continue
        straps = [rect for layer, rect in pin["shapes"] if layer == STRAP_LAYER and rect is not None
                  and abs((rect[2] - rect[0]) - STRAP_WIDTH) <= TOLERANCE
                  and rect[1] <= TOLERANCE and rect[3] >= height - TOLERANCE]
        outside = [rect for _, rect in pin["shapes"] if not inside(rect)]
        verdict(straps and not outside, "supply",
                f"{name} has {len(straps)} {STRAP_LAYER} straps {STRAP_WIDTH} um wide over the whole height, "
                f"{len(outside)} shapes outside the die")

    finish()


if __name__ == "__main__":
    main()
