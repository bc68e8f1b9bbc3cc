import glob
import json
import sys

with open(sys.argv[1]) as design_file:
    design = json.load(design_file)
headers = []
for folder in design.get("inc", []):
    headers += sorted(glob.glob(f"{folder}/*.svh") + glob.glob(f"{folder}/*.vh"))
print(" ".join(design["files"] + headers))
