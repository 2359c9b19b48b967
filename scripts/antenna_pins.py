"""Names the macro input that each gate listed by the strict antenna check belongs to.

Usage: $PYTHON_EXE scripts/antenna_pins.py GDS PINS REPORT

PINS is written by scripts/antenna_pin_list.tcl. The GDS is traced inside each macro that holds a
listed gate, from the gate's poly through the metals, to the macro input whose pin shape it reaches.
"""
import re
import sys

import klayout.db as db

LAYERS = [("activ", 1), ("poly", 5), ("cont", 6), ("m1", 8), ("v1", 19), ("m2", 10), ("v2", 29), ("m3", 30),
          ("v3", 49), ("m4", 50), ("v4", 66), ("m5", 67)]
CHAIN = ["poly", "cont", "m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5"]
LINE = re.compile(r"^(FAIL |stands) (\S+) (\S+) (\S+) at gate polygon: \(([-0-9.]+),([-0-9.]+);")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, pins_file, report = sys.argv[1:]
    pins = {}
    for line in open(pins_file):
        inst, pin, net, x, y, *box = line.split()
        pins.setdefault(inst, {"box": tuple(map(float, box)), "pins": []})["pins"].append(
            (pin, net, float(x), float(y)))
    gates = []
    for line in open(report):
        match = LINE.match(line)
        if match:
            verdict, _, rule, ratio, x, y = match.groups()
            gates.append((verdict.strip(), rule, ratio, float(x) + 0.05, float(y) + 0.05))

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    traced = {}
    for inst, entry in pins.items():
        left, bottom, right, upper = entry["box"]
        inside = [gate for gate in gates if left <= gate[3] <= right and bottom <= gate[4] <= upper]
        if not inside:
            continue
        region = db.Box(round((left - 1) * 1000), round((bottom - 1) * 1000), round((right + 1) * 1000),
                        round((upper + 1) * 1000))
        flat = db.Layout()
        flat.dbu = layout.dbu
        cell = flat.create_cell("macro")
        for name, number in LAYERS:
            shapes = db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(number, 0), region, True))
            cell.shapes(flat.layer(number, 0)).insert(shapes & db.Region(region))
        netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(flat, cell, []))
        regions = {name: netlist.make_layer(flat.layer(number, 0), name) for name, number in LAYERS}
        for lower, upper_layer in zip(CHAIN, CHAIN[1:]):
            netlist.connect(regions[lower])
            netlist.connect(regions[lower], regions[upper_layer])
        netlist.connect(regions["m5"])
        netlist.extract_netlist()
        pin_nets = []
        for pin, net, x, y in entry["pins"]:
            probe = netlist.probe_net(regions["m2"], db.DPoint(x, y))
            if probe is not None:
                pin_nets.append((probe, pin, net))
        for gate in inside:
            probe = netlist.probe_net(regions["poly"], db.DPoint(gate[3], gate[4]))
            names = [f"{inst}/{pin} (net {net})" for found, pin, net in pin_nets
                     if probe is not None and found.cluster_id == probe.cluster_id]
            traced[gate] = ", ".join(names) or "no input pin of " + inst
    for gate in gates:
        print(f"{gate[0]:6} {gate[1]} {gate[2]} at ({gate[3] - 0.05:.2f}, {gate[4] - 0.05:.2f}): "
              f"{traced.get(gate, 'outside every macro')}")


if __name__ == "__main__":
    main()
