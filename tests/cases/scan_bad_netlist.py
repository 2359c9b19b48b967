#!/usr/bin/env python3
import argparse
import re


def parse_arguments():
    parser = argparse.ArgumentParser(description="Break a stitched netlist for the scan shift check.")
    parser.add_argument("netlist", help="stitched netlist that passes")
    parser.add_argument("chains", help="chains.txt of that netlist's passing run")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["swap", "enable"], default="swap",
                        help="swap: two flops on chains 2 and 5 exchange their scan inputs; "
                             "enable: one flop on chain 3 has its scan enable tied low")
    return parser.parse_args()


def flop(chains, chain, position):
    names = [fields[3] for fields in chains if fields[0] == str(chain) and "sdf" in fields[2]]
    return names[position]


def pin_span(text, instance, pin):
    name = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", instance) else "\\" + instance + " "
    start = re.search(r"^ \S+ " + re.escape(name) + r" *\(", text, re.MULTILINE).end()
    end = text.index(");", start)
    match = re.compile(r"\." + pin + r"\((.*?)\)[,)]", re.DOTALL).search(text, start, end + 2)
    return match.start(1), match.end(1)


def main():
    arguments = parse_arguments()
    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.chains) as handle:
        chains = [line.split() for line in handle]

    if arguments.fault == "swap":
        first = pin_span(text, flop(chains, 2, 100), "SCD")
        second = pin_span(text, flop(chains, 5, 300), "SCD")
        (a_start, a_end), (b_start, b_end) = sorted([first, second])
        text = (text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:])
    else:
        start, end = pin_span(text, flop(chains, 3, 500), "SCE")
        text = text[:start] + "1'b0" + text[end:]

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
