#!/usr/bin/env python3
"""Writes the design description of the ECO's patched copy, with every path under the copy's folder,
since sign-off reads paths from the project's root."""
import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as stream:
    design = json.load(stream)

design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["model"] = f"{folder}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{folder}/{path}" for path in bench["files"]]
bench["data"] = [f"{folder}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={folder}/tests/cases/" for entry in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
