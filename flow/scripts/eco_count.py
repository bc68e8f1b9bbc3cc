import argparse
import sys

import kit

# Fill and taps hold no logic; fill that gives way to new cells is counted apart.
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        found[inst.getName()] = (master, inst.getLocation(), inst.getOrient())
    return found


def main():
    parser = argparse.ArgumentParser(description="Cells that an ECO adds, removes, resizes and moves.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--budget", type=int, required=True, help="most cells added and moved")
    arguments = parser.parse_args()

    _, base_block = kit.load(arguments.base)
    base = cells(base_block)
    _, eco_block = kit.load(arguments.eco)
    eco = cells(eco_block)

    def physical(entry):
        return entry[0].startswith(PHYSICAL)

    added = sorted(name for name in eco.keys() - base.keys() if not physical(eco[name]))
    removed = sorted(name for name in base.keys() - eco.keys() if not physical(base[name]))
    fill_added = sum(1 for name in eco.keys() - base.keys() if physical(eco[name]))
    fill_removed = sum(1 for name in base.keys() - eco.keys() if physical(base[name]))
    kept = base.keys() & eco.keys()
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1:] != eco[name][1:])

    lines = [f"cells_added {len(added)}", f"cells_removed {len(removed)}", f"cells_resized {len(resized)}",
             f"cells_moved {len(moved)}", f"fill_added {fill_added}", f"fill_removed {fill_removed}",
             f"added_and_moved {len(added) + len(moved)}", f"budget {arguments.budget}"]
    masters = {}
    for name in added:
        masters[eco[name][0]] = masters.get(eco[name][0], 0) + 1
    lines += [f"added {master} {count}" for master, count in sorted(masters.items())]
    lines += [f"moved {name}" for name in moved] + [f"removed {name}" for name in removed]
    lines += [f"resized {name}" for name in resized]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))

    if len(added) + len(moved) > arguments.budget:
        sys.exit(f"{len(added)} cells added and {len(moved)} moved, over the budget of {arguments.budget}")


if __name__ == "__main__":
    main()
