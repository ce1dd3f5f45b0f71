#!/usr/bin/env python3
"""Design description of the UHD derivative's copy, with its paths counted from the project's root"""

import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)


# The sign-off reads a design's files and runs its bench from the project's root.
def moved(paths):
    return [f"{copy}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = f"{copy}/{design['spec']}"
design["model"] = f"{copy}/{design['model']}"
design["flow"]["sdc"] = moved(design["flow"]["sdc"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench.setdefault("defines", {})["CASE_ROOT"] = f'"{copy}/tests/cases"'
# the long frames of the empty run take most of the bench time (13.7 s)
bench["seconds"] = 14

# 941 ps, as release 1.0, and the 256x256 line SRAMs
for clock in design["clocks"]:
    clock["period_ns"] = 0.941
    clock["target_ns"] = 0.941
design["macros"] = ["fakeram7_256x256", "fakeram7_256x32"]
json.dump(design, sys.stdout, indent=2)
print()
