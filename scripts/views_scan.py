#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import LATCH, Netlist, flop_count, trace  # noqa: E402

CLOCK_INPUTS = {"sg13g2_dllrq_1": "GATE_N"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the scan chain view of a routed netlist.")
    parser.add_argument("--netlist", required=True, help="Verilog netlist with the chains stitched")
    parser.add_argument("--top", default="narwhal_hst")
    parser.add_argument("--summary", required=True, help="CSV with one row a chain")
    parser.add_argument("--order", required=True, help="CSV with every stage of every chain in shift order")
    parser.add_argument("--test-clock", default="25 MHz tester clock on clk_core clk_cfg clk_tdc")
    return parser.parse_args()


def netlist_json(verilog, top, folder):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    libraries += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_*_typ_1p20V_25C.lib")))
    path = os.path.join(folder, "netlist.json")
    script = "; ".join([f"read_liberty -lib {library}" for library in libraries] +
                       [f"read_verilog {verilog}", f"hierarchy -top {top}", f"write_json {path}"])
    subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", script], check=True)
    return path


class ClockTracer:
    """Follows a clock pin back through buffers, inverters and clock gates to the clock port."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}
        for name, cell in netlist.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, pin)
        self.port_of = {}
        for port, entry in netlist.ports.items():
            if entry["direction"] == "input":
                for bit in entry["bits"]:
                    self.port_of[bit] = port

    def port(self, cell_name, pin):
        bit = self.netlist.cells[cell_name]["connections"][pin][0]
        for _ in range(200):
            if bit in self.port_of:
                return self.port_of[bit]
            if bit not in self.drivers:
                return None
            driver, _ = self.drivers[bit]
            connections = self.netlist.cells[driver]["connections"]
            if "CLK" in connections:
                bit = connections["CLK"][0]
            elif "A" in connections:
                bit = connections["A"][0]
            else:
                return None
        return None


def main():
    arguments = parse_arguments()
    with tempfile.TemporaryDirectory() as folder:
        try:
            netlist = Netlist(netlist_json(os.path.abspath(arguments.netlist), arguments.top, folder), arguments.top)
        except subprocess.CalledProcessError:
            print(f"scan view: FAIL, Yosys could not read {arguments.netlist}")
            return 1
    tracer = ClockTracer(netlist)
    chains = [trace(netlist, index) for index in range(len(netlist.ports["scan_in"]["bits"]))]
    failures = 0

    summary_rows = []
    order_rows = []
    for chain in chains:
        index = chain["index"]
        if chain["problem"] or chain["end"] != index:
            problem = chain["problem"] or f"scan_in[{index}] ends at scan_out[{chain['end']}]"
            print(f"chain {index}: FAIL, {problem}")
            failures += 1
            continue
        domains = []
        latches = []
        flop_position = 0
        for position, name in enumerate(chain["stages"]):
            kind = netlist.cells[name]["type"]
            clock = tracer.port(name, CLOCK_INPUTS.get(kind, "CLK"))
            if clock is None:
                print(f"chain {index}: FAIL, no clock port found for {name}")
                failures += 1
                clock = "unknown"
            if LATCH.match(kind):
                latches.append(name)
                role = "lockup latch"
                flop = ""
            else:
                role = "flop"
                flop = flop_position
                flop_position += 1
                if not domains or domains[-1] != clock:
                    domains.append(clock)
            order_rows.append([index, position, flop, role, clock, kind, name])
        summary_rows.append([index, f"scan_in[{index}]", f"scan_out[{index}]", arguments.test_clock,
                             " > ".join(domains), flop_count(netlist, chain), len(latches), " ".join(latches),
                             "yes" if chain["inverted"] else "no"])
        print(f"chain {index}: {flop_count(netlist, chain)} flops, {len(latches)} lockup latches, {' > '.join(domains)}")

    with open(arguments.summary, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "test_clock", "clock_ports_in_shift_order", "flops",
                         "lockup_latches", "lockup_latch_names", "inverted"])
        writer.writerows(summary_rows)
    with open(arguments.order, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "flop", "stage", "clock_port", "cell", "instance"])
        writer.writerows(order_rows)

    if len(summary_rows) != len(chains) or not chains:
        failures += 1
    print(f"scan view: {'FAIL' if failures else 'PASS'}, {len(summary_rows)} of {len(chains)} chains written")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
