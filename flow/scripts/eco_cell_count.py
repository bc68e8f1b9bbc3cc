"""Counts the cells that an ECO added, removed and moved, from the DEF of its start and of its result.

Fill is counted apart, since the ECO takes it out where new cells go and fills the rows again.
The check fails when added plus moved cells exceed the budget.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;|$)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """{name: (master, place)} from the COMPONENTS section of a DEF."""
    cells = {}
    inside = False
    pending = ""
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            match = COMPONENT.match(pending.replace("\n", " "))
            pending = ""
            if not match:
                sys.exit(f"{path}: unread component line")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            cells[name] = (master, place.groups()[1:] if place else None)
    if not inside or not cells:
        sys.exit(f"{path}: no COMPONENTS section")
    return cells


def is_fill(master):
    return master.startswith("FILLER")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the database that the ECO starts from")
    parser.add_argument("result", help="DEF of the ECO's result")
    parser.add_argument("--budget", type=int, required=True, help="most cells added plus moved")
    parser.add_argument("--report", help="file for the figures and the lists")
    arguments = parser.parse_args()

    start = components(arguments.start)
    result = components(arguments.result)
    added = sorted(name for name, (master, _) in result.items() if name not in start and not is_fill(master))
    removed = sorted(name for name, (master, _) in start.items() if name not in result and not is_fill(master))
    moved = sorted(name for name, (master, place) in result.items()
                   if name in start and not is_fill(master) and start[name][1] != place)
    resized = sorted(name for name, (master, _) in result.items()
                     if name in start and not is_fill(master) and start[name][0] != master)
    fill_out = sum(1 for name, (master, _) in start.items() if is_fill(master) and name not in result)
    fill_in = sum(1 for name, (master, _) in result.items() if is_fill(master) and name not in start)

    lines = [
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_moved {len(moved)}",
        f"cells_resized {len(resized)}",
        f"fill_removed {fill_out}",
        f"fill_added {fill_in}",
        f"budget {arguments.budget}",
    ]
    lines += [f"added {name} {result[name][0]}" for name in added]
    lines += [f"removed {name}" for name in removed]
    lines += [f"moved {name}" for name in moved]
    lines += [f"resized {name}" for name in resized]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    print("\n".join(lines[:7]))
    total = len(added) + len(moved)
    if total > arguments.budget:
        print(f"{total} cells added or moved, over the budget of {arguments.budget}")
        sys.exit(1)
    print(f"{total} cells added or moved, within the budget of {arguments.budget}")


if __name__ == "__main__":
    main()
