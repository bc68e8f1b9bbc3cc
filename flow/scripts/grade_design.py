"""Writes a speed grade's design description: the 900 MHz grade's, with the grade's core clock and
functional constraints, so that the two cannot drift apart in anything else."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the 900 MHz grade's design description")
    parser.add_argument("--clock", default="clk", help="the clock whose period the grade sets")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        raise SystemExit(f"{arguments.design} has {len(clocks)} clocks on port {arguments.clock}, not one")
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    if not Path(arguments.sdc).is_file():
        raise SystemExit(f"{arguments.sdc} is missing")
    design["flow"]["sdc"] = [arguments.sdc]
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
