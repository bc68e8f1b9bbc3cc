import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="Design file of an ECO, with its sources in the patched tree.")
parser.add_argument("design", help="design file inside the patched tree")
parser.add_argument("--tree", required=True, help="patched tree, from the project's root")
parser.add_argument("--cases", required=True, help="vector folder of the patched bench")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

tree = Path(arguments.tree)
design = json.loads(Path(arguments.design).read_text())


def in_tree(path):
    moved = tree / path
    if not moved.exists():
        raise SystemExit(f"{moved} is missing from the patched tree")
    return str(moved)


# SOURCES AND MODEL
design["files"] = [in_tree(path) for path in design["files"]]
design["inc"] = [in_tree(path) for path in design["inc"]]
design["model"] = in_tree(design["model"])

# BENCH
# The bench reads the vectors that the patched model made, from the folder that +cases names.
bench = design["bench"]
bench["files"] = [in_tree(path) for path in bench["files"]]
bench["inc"] = [in_tree(path) for path in bench["inc"]]
bench["data"] = [arguments.cases]
bench["plusargs"] = [f"{plusargs} +cases={arguments.cases}" for plusargs in bench["plusargs"]]

Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
