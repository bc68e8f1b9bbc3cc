"""Writes the design file of a patched copy of the tree, with its paths seen from the project's root."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="patched copy of the tree, below the project's root")
    parser.add_argument("cases", help="vector files of the patched bench cases")
    parser.add_argument("output")
    arguments = parser.parse_args()

    tree = Path(arguments.tree)
    design = json.loads((tree / "design.json").read_text())

    def moved(path):
        return str(tree / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [arguments.cases]
    bench["plusargs"] = [f"{plusargs} +cases={arguments.cases}" for plusargs in bench["plusargs"]]
    Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
