#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import re
import subprocess
import sys
import tempfile

# PORTS
# One input of each clock domain and outputs of both output domains, with the clock of each.
INPUTS = [("tdc_lane0[0]", "clk_tdc"), ("seq_frame_start", "clk_core"), ("cfg_wdata[0]", "clk_cfg")]
OUTPUTS = [("dsp_valid", "clk_core"), ("dsp_data[0]", "clk_core"), ("cfg_rdata[0]", "clk_cfg")]

KIT_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

failures = 0


def verdict(passed, item, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {item:<16} {detail}")
    if not passed:
        failures += 1


def finish():
    print(f"LIBERTY CHECK FAILED ({failures})" if failures else "LIBERTY CHECK PASSED")
    sys.exit(1 if failures else 0)


def parse_arguments():
    environment = os.environ.get
    parser = argparse.ArgumentParser(description="Check a timing view against OpenSTA on the routed layout.")
    parser.add_argument("--lib", default=environment("LIBERTY_CHECK_LIB"), help="timing view to check")
    parser.add_argument("--corner", default=environment("LIBERTY_CHECK_CORNER", "slow"))
    layout = parser.add_mutually_exclusive_group()
    layout.add_argument("--odb", default=environment("LIBERTY_CHECK_ODB"), help="routed database")
    layout.add_argument("--netlist", default=environment("LIBERTY_CHECK_NETLIST"), help="final netlist")
    parser.add_argument("--spef", default=environment("LIBERTY_CHECK_SPEF"), help="parasitics at the corner")
    parser.add_argument("--sdc", default=environment("LIBERTY_CHECK_SDC", "constraints/func.sdc"))
    parser.add_argument("--tolerance-ns", type=float, default=0.005)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--threads", default=environment("NUM_CORES", "3"))
    parser.add_argument("--log", help="openroad log, kept")
    return parser.parse_args()


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, position):
    """A group's body from just after its '{': ({'attributes', 'groups'}, position after its '}')."""
    group = {"attributes": {}, "groups": []}
    while position < len(items):
        item = items[position]
        if item == "}":
            return group, position + 1
        name = item
        position += 1
        if items[position] == ":":
            value = items[position + 1].strip('"')
            group["attributes"][name] = value
            position += 2
            while items[position] != ";" and items[position] not in "{}":
                position += 1
            if items[position] == ";":
                position += 1
        elif items[position] == "(":
            arguments = []
            position += 1
            while items[position] != ")":
                if items[position] != ",":
                    arguments.append(items[position].strip('"'))
                position += 1
            position += 1
            if position < len(items) and items[position] == "{":
                child, position = parse_group(items, position + 1)
                child.update(kind=name, arguments=arguments)
                group["groups"].append(child)
            else:
                group["attributes"][name] = arguments
                if position < len(items) and items[position] == ";":
                    position += 1
        else:
            position += 1
    return group, position


def read_liberty(path):
    with open(path) as handle:
        items = tokens(handle.read())
    start = items.index("{") + 1
    library, _ = parse_group(items, start)
    library["kind"] = "library"
    library["arguments"] = [items[2].strip('"')]
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def unit_scale(text, base):
    """Factor from a Liberty unit such as '1ns', '1ps' or '1,pf' to base (ns or pf)."""
    text = text if isinstance(text, str) else "".join(text)
    match = re.match(r"\s*([0-9.]*)\s*,?\s*([a-zA-Z]+)", text)
    number = float(match.group(1) or 1)
    prefixes = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    return number * prefixes[match.group(2).lower()[0]] / prefixes[base[0]]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["arguments"][0], {"attributes": {}})
        attributes = dict(template["attributes"])
        attributes.update(group["attributes"])
        self.variables = [attributes.get(f"variable_{k}") for k in (1, 2)]
        self.indices = [[float(value) for value in attributes[f"index_{k}"][0].split(",")]
                        if f"index_{k}" in attributes else [0.0] for k in (1, 2)]
        self.values = [[float(value) for value in row.split(",")] for row in attributes["values"]]

    def at(self, quantities):
        """Bilinear interpolation, linear beyond the table's edges"""
        points = [quantities.get(variable, 0.0) for variable in self.variables]

        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        row_low, row_high, row_share = bracket(self.indices[0], points[0])
        column_low, column_high, column_share = bracket(self.indices[1], points[1])
        values = self.values if len(self.values) > 1 or len(self.indices[0]) == 1 else [[v] for v in self.values[0]]

        def value(row, column):
            line = values[row] if row < len(values) else values[-1]
            return line[column] if column < len(line) else line[-1]

        low = value(row_low, column_low) + column_share * (value(row_low, column_high) - value(row_low, column_low))
        high = value(row_high, column_low) + column_share * (value(row_high, column_high) - value(row_high, column_low))
        return low + row_share * (high - low)


def find_pin(cell, name):
    """The pin group of a port bit, or its bus group"""
    base = re.sub(r"\[\d+\]$", "", name)
    for pin in children(cell, "pin"):
        if name in pin["arguments"]:
            return pin
    for bus in children(cell, "bus"):
        if base in bus["arguments"]:
            for pin in children(bus, "pin"):
                if name in pin["arguments"]:
                    return pin if children(pin, "timing") else bus
            return bus
    return None


def arc(pin, related, timing_type):
    for timing in children(pin, "timing"):
        if timing["attributes"].get("related_pin") == related and timing["attributes"].get("timing_type") == timing_type:
            return timing
    return None


def main():
    arguments = parse_arguments()
    missing = [name for name in ("lib", "spef") if not getattr(arguments, name)]
    if not (arguments.odb or arguments.netlist):
        missing.append("odb or netlist")
    if missing:
        verdict(0, "inputs", f"not given: {', '.join(missing)}")
        finish()
    for path in (arguments.lib, arguments.spef, arguments.sdc, arguments.odb or arguments.netlist):
        if not os.path.isfile(path):
            verdict(0, "inputs", f"no file {path}")
            finish()

    # VIEW
    try:
        library = read_liberty(arguments.lib)
    except (OSError, ValueError, IndexError, KeyError) as error:
        verdict(0, "read", f"{arguments.lib} could not be parsed: {error}")
        finish()
    cells = children(library, "cell")
    if len(cells) != 1:
        verdict(0, "read", f"{arguments.lib} holds {len(cells)} cells, not one")
        finish()
    cell = cells[0]
    templates = {group["arguments"][0]: group for group in library["groups"] if group["kind"].endswith("_template")}
    time_scale = unit_scale(library["attributes"].get("time_unit", "1ns"), "ns")
    load_scale = unit_scale(library["attributes"].get("capacitive_load_unit", ["1", "pf"]), "pf")

    # CORNER
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                       f"sg13g2_stdcell_{KIT_CORNERS.get(arguments.corner, arguments.corner)}.lib")
    if not os.path.isfile(kit):
        verdict(0, "corner", f"no kit library {kit}")
        finish()
    with open(kit) as handle:
        head = handle.read(20000)
    for name in ("nom_voltage", "nom_temperature"):
        expected = re.search(name + r"\s*:\s*([-0-9.]+)", head)
        found = library["attributes"].get(name)
        same = expected and found is not None and abs(float(found) - float(expected.group(1))) < 1e-6
        verdict(same, "corner", f"{name} {found}, {os.path.basename(kit)} has "
                f"{expected.group(1) if expected else 'none'}")

    # LAYOUT
    with tempfile.TemporaryDirectory() as folder:
        figures_path = os.path.join(folder, "figures.csv")
        environment = {name: value for name, value in os.environ.items() if not name.startswith("LIBERTY_CHECK_")}
        environment.update(LIBERTY_CHECK_SPEF=os.path.abspath(arguments.spef),
                           LIBERTY_CHECK_SDC=os.path.abspath(arguments.sdc),
                           LIBERTY_CHECK_CORNER=arguments.corner,
                           LIBERTY_CHECK_INPUTS=" ".join(f"{{{port}}} {clock}" for port, clock in INPUTS),
                           LIBERTY_CHECK_OUTPUTS=" ".join(f"{{{port}}} {clock}" for port, clock in OUTPUTS),
                           LIBERTY_CHECK_FIGURES=figures_path)
        if arguments.odb:
            environment["LIBERTY_CHECK_ODB"] = os.path.abspath(arguments.odb)
        else:
            environment["LIBERTY_CHECK_NETLIST"] = os.path.abspath(arguments.netlist)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_liberty.tcl")
        log = arguments.log or os.path.join(folder, "openroad.log")
        with open(log, "w") as handle:
            try:
                status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", arguments.threads,
                                         script], env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=3600).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        if status != 0 or not os.path.isfile(figures_path):
            with open(log) as handle:
                tail = handle.read().splitlines()[-5:]
            verdict(0, "openroad", f"status {status}: {' | '.join(tail)}")
            finish()
        with open(figures_path) as handle:
            figures = list(csv.DictReader(handle))

    # COMPARISON
    kinds = {"setup": ("setup_rising", "{}_constraint", "related_pin_transition", "constrained_pin_transition"),
             "clock_to_output": ("rising_edge", "cell_{}", "input_net_transition", "total_output_net_capacitance")}
    for figure in figures:
        if figure["kind"].startswith("insertion"):
            pin = find_pin(cell, figure["port"])
            timing_type = {"insertion_min": "min_clock_tree_path", "insertion_max": "max_clock_tree_path"}[figure["kind"]]
            timing = arc(pin, None, timing_type) if pin else None
            tables = [group for group in timing["groups"] if group["kind"] == f"cell_{figure['edge']}"] if timing else []
            if not tables:
                verdict(0, "insertion", f"{figure['port']}: no {timing_type} arc in the view")
                continue
            view = Table(tables[0], templates).at({}) * time_scale
            layout = float(figure["ns"])
            allowed = max(arguments.tolerance_ns, abs(layout) * arguments.tolerance_pct / 100)
            verdict(abs(view - layout) <= allowed, "insertion",
                    f"{figure['port']} {figure['edge']} {timing_type}: view {view:.3f} ns, layout {layout:.3f} ns, "
                    f"difference {view - layout:+.3f} ns, allowed {allowed:.3f}")
            continue
        timing_type, table_kind, clock_variable, other_variable = kinds[figure["kind"]]
        label = f"{figure['port']} {figure['edge']}"
        pin = find_pin(cell, figure["port"])
        timing = arc(pin, figure["clock"], timing_type) if pin else None
        tables = [group for group in timing["groups"] if group["kind"] == table_kind.format(figure["edge"])] \
            if timing else []
        if not tables:
            verdict(0, figure["kind"], f"{label}: no {timing_type} arc from {figure['clock']} in the view")
            continue
        quantities = {clock_variable: float(figure["clock_slew_ns"]) / time_scale}
        if figure["kind"] == "setup":
            quantities[other_variable] = float(figure["port_slew_ns"]) / time_scale
        else:
            # A timing tool adds the output's own capacitance, its wire inside the block, to the load outside.
            own = float(pin["attributes"].get("capacitance", 0.0)) * load_scale
            quantities[other_variable] = (float(figure["load_pf"]) + own) / load_scale
        view = Table(tables[0], templates).at(quantities) * time_scale
        layout = float(figure["ns"])
        allowed = max(arguments.tolerance_ns, abs(layout) * arguments.tolerance_pct / 100)
        verdict(abs(view - layout) <= allowed, figure["kind"],
                f"{label} against {figure['clock']}: view {view:.3f} ns, layout {layout:.3f} ns, "
                f"difference {view - layout:+.3f} ns, allowed {allowed:.3f}")
    finish()


if __name__ == "__main__":
    main()
