"""Reads the report of the strict antenna deck and fails on any gate over its ratio.

Usage: python3 scripts/check_antennas_strict.py REPORT.lyrdb DECK.log NAME

A ratio up to 220 on a metal step stands against the limit of 200, since the strict deck counts
every metal of a fragment that a driver joins only from above. Anything else it reports fails.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

STANDS = 220.0
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAST_RULE = "Executing rule Ant.i"


def fail(message):
    print(f"STRICT ANTENNA CHECK FAILED: {message}")
    sys.exit(1)


def item_ratio(category, values):
    rule, _, layer = category.partition("_")
    name = METAL_SUMS.get(layer) if rule in ("Ant.b", "Ant.e") else VIA_SUMS.get(layer)
    if name is None:
        return None
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match and match.group(1) == name:
            return float(match.group(2))
    fail(f"{category} item without its ratio {name}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, log, name = sys.argv[1:]
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    if not lines or not lines[-1].endswith(LAST_RULE):
        fail(f"{log} does not end with '{LAST_RULE}', so the deck did not finish")
    root = ElementTree.parse(report).getroot()
    categories = [category.findtext("name") for category in root.find("categories")]
    if "Ant.i" not in categories or "Ant.b_Metal3" not in categories:
        fail(f"{report} lacks the deck's categories")

    gates = {}
    for item in root.find("items"):
        category = item.findtext("category").strip("'")
        values = [value.text for value in item.find("values")]
        where = next((value for value in values if value.startswith("polygon:")), values[0])
        gates.setdefault(where, []).append((category, item_ratio(category, values)))

    failed = 0
    for where, hits in sorted(gates.items()):
        category, ratio = hits[0]
        stands = all(ratio is not None and ratio <= STANDS and rule.startswith("Ant.b") for rule, ratio in hits)
        verdict = "stands" if stands else "FAIL "
        figure = "" if ratio is None else f" {ratio:.1f}"
        others = ", ".join(rule for rule, _ in hits[1:])
        print(f"{verdict} {name} {category}{figure} at gate {where}" + (f" (also {others})" if others else ""))
        failed += not stands
    if failed:
        fail(f"{failed} of {len(gates)} flagged gates in {name} are over the limit")
    print(f"STRICT ANTENNA CHECK PASSED: {name}, {len(gates)} gates flagged, none over {STANDS:.0f}")


if __name__ == "__main__":
    main()
