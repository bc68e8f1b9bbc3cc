"""Prints the RTL files and include folders that a design file lists, for make's dependencies."""

import json
import sys

with open(sys.argv[1]) as design_file:
    design = json.load(design_file)
print(" ".join(design["files"] + design.get("inc", [])))
