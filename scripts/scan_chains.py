#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[lh]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Trace scan chains in a netlist and write the shift testbench.")
    parser.add_argument("--netlist", required=True, help="Yosys JSON of the netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for chains.txt and scan_shift_tb.sv")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--high", nargs="+", default=[], help="inputs held at 1 during shift")
    parser.add_argument("--spread", type=int, default=1, help="largest difference in flops between two chains")
    return parser.parse_args()


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        self.loads[bit].append((name, pin))
        self.scan_out = {bit: index for index, bit in enumerate(self.ports["scan_out"]["bits"])}

    def output(self, name, pin):
        return self.cells[name]["connections"][pin][0]

    def successors(self, bit):
        """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
        stages = []
        outputs = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_out:
                outputs.append((self.scan_out[net], inverted))
            for name, pin in self.loads[net]:
                kind = self.cells[name]["type"]
                if (SCAN_FLOP.match(kind) and pin == "SCD") or (LATCH.match(kind) and pin == "D"):
                    stages.append((name, inverted))
                elif BUFFER.match(kind) and pin == "A":
                    pending.append((self.output(name, "X"), inverted))
                elif INVERTER.match(kind) and pin == "A":
                    pending.append((self.output(name, "Y"), inverted ^ 1))
        return stages, outputs


def trace(netlist, index):
    chain = {"index": index, "stages": [], "inverted": 0, "end": None, "problem": None}
    bit = netlist.ports["scan_in"]["bits"][index]
    visited = set()
    while True:
        stages, outputs = netlist.successors(bit)
        if len(stages) + len(outputs) != 1:
            names = [name for name, _ in stages] + [f"scan_out[{port}]" for port, _ in outputs]
            where = chain["stages"][-1] if chain["stages"] else f"scan_in[{index}]"
            chain["problem"] = f"after {where} the chain reaches {len(names)} stages: {' '.join(names[:4])}"
            return chain
        if outputs:
            chain["end"], inverted = outputs[0]
            chain["inverted"] ^= inverted
            return chain
        name, inverted = stages[0]
        if name in visited:
            chain["problem"] = f"the chain loops back to {name}"
            return chain
        visited.add(name)
        chain["inverted"] ^= inverted
        chain["stages"].append(name)
        bit = netlist.output(name, "Q")


def flop_count(netlist, chain):
    return sum(1 for name in chain["stages"] if SCAN_FLOP.match(netlist.cells[name]["type"]))


def write_testbench(path, netlist, top, chains, lengths, clocks, high):
    longest = max(lengths)
    fill = longest + 8
    cycles = fill + longest + 32
    connections = []
    for name, port in sorted(netlist.ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif port["direction"] != "input":
            connections.append(f"    .{name} ()")
        elif name in clocks:
            connections.append(f"    .{name} (test_clock)")
        elif name in high:
            connections.append(f"    .{name} ('1)")
        else:
            connections.append(f"    .{name} ('0)")
    traced = ", ".join("0" if chain["end"] is None else "1" for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    text = f"""module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam bit TRACED [CHAINS] = '{{{traced}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};
  localparam int FILL = {fill};
  localparam int CYCLES = {cycles};

  logic test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int errors [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];
  int failed_chains = 0;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  // 25 MHz test clock
  always #20 test_clock = ~test_clock;

  // Each chain takes 1100 from a phase of its own, then a single one at a position of its own, so that a
  // chain read at the wrong port or with the wrong length mismatches.
  function automatic bit pattern(int chain, int cycle);
    if (cycle < FILL)
      return ((cycle + chain) / 2) % 2 == 0;
    return cycle == FILL + 3 + 5 * chain;
  endfunction

  // The bit taken at rising edge c leaves a chain of n flops after edge c + n - 1. Lockup latches are
  // transparent in the low phase and add no cycle.
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      errors[k] = 0;
      compared[k] = 0;
      first_error[k] = -1;
      scan_in[k] = pattern(k, 0);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (TRACED[k] && cycle >= LENGTH[k] - 1) begin
          compared[k]++;
          if (scan_out[k] !== (pattern(k, cycle - LENGTH[k] + 1) ^ INVERTED[k])) begin
            if (errors[k] == 0)
              first_error[k] = cycle;
            errors[k]++;
          end
        end
        scan_in[k] = pattern(k, cycle + 1);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (!TRACED[k]) begin
        $display("chain %0d: FAIL, no path from scan_in to a scan output", k);
        failed_chains++;
      end else if (errors[k] != 0) begin
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first after edge %0d", k, LENGTH[k],
                 errors[k], compared[k], first_error[k]);
        failed_chains++;
      end else begin
        $display("chain %0d: PASS, %0d flops, %0d bits compared", k, LENGTH[k], compared[k]);
      end
    end
    if (failed_chains != 0)
      $fatal(1, "scan shift: FAIL, %0d chains", failed_chains);
    $display("scan shift: PASS");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    arguments = parse_arguments()
    netlist = Netlist(arguments.netlist, arguments.top)
    chain_total = len(netlist.ports["scan_in"]["bits"])
    chains = [trace(netlist, index) for index in range(chain_total)]
    failures = 0

    # STRUCTURE
    owner = {}
    for chain in chains:
        for name in chain["stages"]:
            if name in owner:
                chain["problem"] = chain["problem"] or f"{name} is on chain {owner[name]} as well"
            owner[name] = chain["index"]
        if chain["problem"] is None and chain["end"] != chain["index"]:
            chain["problem"] = f"scan_in[{chain['index']}] ends at scan_out[{chain['end']}]"
    lengths = [flop_count(netlist, chain) for chain in chains]
    for chain, length in zip(chains, lengths):
        latches = len(chain["stages"]) - length
        summary = f"{length} flops, {latches} lockup latches, {'inverted' if chain['inverted'] else 'not inverted'}"
        if chain["problem"] is None:
            print(f"chain {chain['index']}: traced, {summary}")
        else:
            print(f"chain {chain['index']}: FAIL, {chain['problem']} ({summary} so far)")
            failures += 1

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"])]
    missing = [name for name in scan_flops if name not in owner]
    if missing:
        print(f"structure: FAIL, {len(missing)} scan flops on no chain, for example {' '.join(missing[:3])}")
        failures += 1
    if max(lengths) - min(lengths) > arguments.spread:
        print(f"structure: FAIL, chains from {min(lengths)} to {max(lengths)} flops")
        failures += 1
    print(f"structure: {len(owner)} stages, {sum(lengths)} of {len(scan_flops)} scan flops on {chain_total} chains")

    with open(f"{arguments.out}/chains.txt", "w") as handle:
        for chain in chains:
            for position, name in enumerate(chain["stages"]):
                handle.write(f"{chain['index']} {position} {netlist.cells[name]['type']} {name}\n")
    write_testbench(f"{arguments.out}/scan_shift_tb.sv", netlist, arguments.top, chains, lengths,
                    arguments.clocks, arguments.high)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
