#!/usr/bin/env python3
"""Fit the flow's wire estimates to the extraction that sign-off makes of a routed layout.

Reads the routed DEF of a layout (per-layer wire length and via count of every signal net), the SPEF
that sign-off extracts from it at its typical corner (total capacitance and the sum of resistances of
every net) and, optionally, a SPEF of the placement estimate of the same nets (estimate_parasitics
-placement with the platform's values), from which each net's Steiner length is taken.

It fits by least squares, over every net with wires:
  capacitance(net) = sum over layers of c_layer * length_layer + c_via * vias
  resistance(net)  = sum over layers of r_layer * length_layer + r_via * vias
and then the single per-micrometre values that the placement estimate uses, as the ratio of the sums
of extracted capacitance (resistance) to the sums of Steiner length over the nets in a size band.

With --tcl it writes the flow's layer parasitics file (LAYER_PARASITICS_FILE), whose capacitances are
the fitted typical values times --c-scale (sign-off's slow corner scales capacitance by 1.12).
The per-band ratios are printed so that the choice of band can be read from the output.
"""
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# The platform's values (pF/um, kOhm/um as set_layer_rc takes them), to compare against.
PLATFORM_C = {"Metal1": 1e-10, "Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4,
              "Metal5": 8.57431e-05}
PLATFORM_SIGNAL_C = 1.73072e-4
PLATFORM_SIGNAL_R = 2.07259e-3
PLATFORM_CLOCK_C = 1.44812e-4


def fail(message):
    print(f"wire_rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Per net: {layer: length in um, 'vias': count}. DEF units are read from the header."""
    nets = {}
    units = None
    in_nets = False
    current = None
    layer = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = {"vias": 0, "clock": False}
                nets[text.split()[1].replace("\\", "")] = current
                layer = None
            if current is not None and "+ USE CLOCK" in text:
                current["clock"] = True
            if text.startswith("- "):
                continue
            if current is None:
                continue
            m = re.match(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)", text)
            if not m:
                continue
            layer = m.group(1)
            rest = m.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            after = re.sub(r"\([^)]*\)", "", rest).replace(";", "").split()
            if "RECT" in rest:
                continue
            if len(points) == 2:
                x0, y0 = float(points[0][0]), float(points[0][1])
                x1 = x0 if points[1][0] == "*" else float(points[1][0])
                y1 = y0 if points[1][1] == "*" else float(points[1][1])
                current[layer] = current.get(layer, 0.0) + abs(x1 - x0) + abs(y1 - y0)
            if after and after[0] not in ("RECT",) and len(points) == 1:
                current["vias"] += 1
            elif len(points) == 2 and after:
                current["vias"] += 1
    if units is None or not in_nets:
        fail(f"{path}: no UNITS or NETS section")
    for net in nets.values():
        for key in list(net):
            if key not in ("vias", "clock"):
                net[key] /= units
    return nets


def read_spef(path):
    """Per net: (total capacitance in fF, sum of resistances in ohm), with the header's C_UNIT."""
    names = {}
    result = {}
    c_unit = None
    mode = None
    net = None
    cap = 0.0
    res = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                mode = "map"
                continue
            if mode == "map":
                m = re.match(r"(\*\d+)\s+(\S+)", line)
                if m:
                    names[m.group(1)] = m.group(2).replace("\\", "")
                    continue
                if line.strip():
                    mode = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                cap = float(fields[2])
                res = 0.0
                mode = "net"
                continue
            if mode == "net":
                if line.startswith("*RES"):
                    mode = "res"
                elif line.startswith("*END"):
                    result[net] = (cap * c_unit, res)
                    mode = None
                continue
            if mode == "res":
                if line.startswith("*END"):
                    result[net] = (cap * c_unit, res)
                    mode = None
                elif line.strip():
                    res += float(line.split()[3])
    if c_unit is None or not result:
        fail(f"{path}: no C_UNIT or no D_NET")
    return result


def solve(rows, targets):
    """Least squares by the normal equations, with Gaussian elimination."""
    n = len(rows[0])
    a = [[0.0] * n for _ in range(n)]
    b = [0.0] * n
    for row, t in zip(rows, targets):
        for i in range(n):
            if row[i] == 0.0:
                continue
            b[i] += row[i] * t
            for j in range(n):
                a[i][j] += row[i] * row[j]
    for i in range(n):
        pivot = max(range(i, n), key=lambda k: abs(a[k][i]))
        if abs(a[pivot][i]) < 1e-12:
            fail(f"the fit is singular at column {i}")
        a[i], a[pivot] = a[pivot], a[i]
        b[i], b[pivot] = b[pivot], b[i]
        for k in range(i + 1, n):
            f = a[k][i] / a[i][i]
            for j in range(i, n):
                a[k][j] -= f * a[i][j]
            b[k] -= f * b[i]
    x = [0.0] * n
    for i in reversed(range(n)):
        x[i] = (b[i] - sum(a[i][j] * x[j] for j in range(i + 1, n))) / a[i][i]
    return x


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("spef", help="sign-off's typical-corner SPEF of the same layout")
    parser.add_argument("--placement-spef", help="estimate_parasitics -placement SPEF of the same layout")
    parser.add_argument("--c-scale", type=float, default=1.12, help="capacitance scale of the corner aimed at")
    parser.add_argument("--band", type=float, nargs=2, default=(150.0, 1e9),
                        help="band of Steiner length (um) over which the placement value is taken")
    parser.add_argument("--tcl", help="write the layer parasitics file here")
    parser.add_argument("--source", default="", help="what the inputs were, for the file's header")
    args = parser.parse_args()

    routed = read_def(args.def_file)
    extracted = read_spef(args.spef)
    rows, caps, ress = [], [], []
    for name, lengths in routed.items():
        if name not in extracted:
            continue
        row = [lengths.get(layer, 0.0) for layer in LAYERS] + [float(lengths["vias"])]
        if sum(row[:-1]) <= 0.0:
            continue
        rows.append(row)
        caps.append(extracted[name][0])
        ress.append(extracted[name][1])
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets matched between the DEF and the SPEF")
    c_fit = solve(rows, caps)
    r_fit = solve(rows, ress)
    print(f"nets fitted: {len(rows)}")
    print(f"{'layer':8} {'length um':>12} {'C fF/um':>9} {'platform':>9} {'R ohm/um':>9}")
    for i, layer in enumerate(LAYERS):
        length = sum(row[i] for row in rows)
        print(f"{layer:8} {length:12.0f} {c_fit[i]:9.4f} {PLATFORM_C[layer] * 1e3:9.4f} {r_fit[i]:9.4f}")
    print(f"{'via':8} {sum(row[-1] for row in rows):12.0f} {c_fit[-1]:9.4f} {'':9} {r_fit[-1]:9.4f}")
    fitted = [sum(c * v for c, v in zip(c_fit, row)) for row in rows]
    print(f"capacitance sum: extracted {sum(caps) / 1e3:.1f} pF, fitted {sum(fitted) / 1e3:.1f} pF")
    for lo, hi in ((5, 20), (20, 50), (50, 100), (100, 200), (200, 1e9)):
        band = [(f, c) for f, c in zip(fitted, caps) if lo <= c < hi]
        if band:
            print(f"  band {lo}-{hi:.0f} fF: {len(band)} nets, extracted/fitted sum {sum(c for _, c in band) / sum(f for f, _ in band):.3f}")
    for i, layer in enumerate(LAYERS):
        if c_fit[i] <= 0.0 and layer != "Metal1":
            fail(f"non-positive capacitance fitted on {layer}")

    signal_c = signal_r = None
    if args.placement_spef:
        estimate = read_spef(args.placement_spef)
        pairs = []
        clocks = []
        for name, (cap, res) in extracted.items():
            if name in estimate and name in routed and estimate[name][0] > 0.0:
                steiner = estimate[name][0] / (PLATFORM_SIGNAL_C * 1e3)
                pairs.append((cap, res, steiner))
                if routed[name]["clock"]:
                    clocks.append((cap, res, estimate[name][0] / (PLATFORM_CLOCK_C * 1e3)))
        # The bands below count every net, clock nets too, as the signal value was first fitted. Clock
        # nets are estimated with the clock value, from which their own Steiner length is taken.
        if clocks:
            length = sum(p[2] for p in clocks)
            print(f"clock nets: {len(clocks)}, extracted per Steiner um C {sum(p[0] for p in clocks) / length:.4f} fF"
                  f" R {sum(p[1] for p in clocks) / length:.4f} ohm (platform clock 0.1448 fF, 2.4860 ohm)")
        print(f"placement estimate: {len(pairs)} nets")
        for lo, hi in ((0, 50), (50, 150), (150, 400), (400, 1000), (1000, 1e9)):
            band = [p for p in pairs if lo <= p[2] < hi]
            if band:
                c_um = sum(p[0] for p in band) / sum(p[2] for p in band)
                r_um = sum(p[1] for p in band) / sum(p[2] for p in band)
                print(f"  Steiner {lo}-{hi:.0f} um: {len(band)} nets, extracted per Steiner um C {c_um:.4f} fF R {r_um:.4f} ohm"
                      f" (platform {PLATFORM_SIGNAL_C * 1e3:.4f} fF, {PLATFORM_SIGNAL_R * 1e3:.4f} ohm)")
        band = [p for p in pairs if args.band[0] <= p[2] < args.band[1]]
        if not band:
            fail("no nets in the band for the placement value")
        signal_c = sum(p[0] for p in band) / sum(p[2] for p in band)
        signal_r = sum(p[1] for p in band) / sum(p[2] for p in band)

    if args.tcl:
        if signal_c is None:
            fail("--tcl needs --placement-spef")
        scale = args.c_scale
        with open(args.tcl, "w") as out:
            out.write("# Generated by scripts/wire_rc_fit.py; do not edit. Regenerate with that script.\n")
            out.write(f"# Inputs: {args.source}\n")
            out.write("# Layer values: least-squares fit of sign-off's typical extraction of every routed net to its\n")
            out.write(f"# per-layer length and via count, capacitance times {scale} (sign-off's slow corner).\n")
            out.write(f"# Signal value for placement: extracted capacitance and resistance per um of Steiner length,\n")
            out.write(f"# summed over the nets of {args.band[0]:g} to {args.band[1]:g} um, capacitance times {scale}.\n")
            out.write("# Clock wires, Metal1 and the vias keep the platform's values.\n")
            out.write("set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10\n")
            for i, layer in enumerate(LAYERS[1:], start=1):
                out.write(f"set_layer_rc -layer {layer} -resistance {r_fit[i] * 1e-3:.5E}"
                          f" -capacitance {c_fit[i] * scale * 1e-3:.5E}\n")
            out.write(f"set_wire_rc -signal -resistance {signal_r * 1e-3:.5E} -capacitance {signal_c * scale * 1e-3:.5E}\n")
            out.write("set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04\n")
            for via, value in (("Via1", "2.0E-3"), ("Via2", "2.0E-3"), ("Via3", "2.0E-3"), ("Via4", "2.0E-3"),
                               ("TopVia1", "0.4E-3"), ("TopVia2", "0.22E-3")):
                out.write(f"set_layer_rc -via {via} -resistance {value}\n")
        print(f"wrote {args.tcl}")


if __name__ == "__main__":
    main()
