#!/usr/bin/env python3
"""Design description of the patched copy, with its paths counted from the project's root.

The sign-off command reads a design's files from the project's root and runs the bench there, so
the copy's sources get the copy's folder in front, and the bench is told where the copy's cases
lie. The constraints are not patched, and the layout and the sign-off read them from the project.
"""

import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)


def moved(paths):
    return [f"{copy}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = f"{copy}/{design['spec']}"
design["model"] = f"{copy}/{design['model']}"
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench.setdefault("defines", {})["CASE_ROOT"] = f'"{copy}/tests/cases"'
json.dump(design, sys.stdout, indent=2)
print()
