import argparse
import collections
import os
import sys

LIMIT_PCT = 35.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "FILL", "DECAP")
FLAVOURS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}


def components(def_file):
    """The master of every component in a DEF."""
    masters = []
    inside = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    raise SystemExit(f"FAIL {def_file} has no complete COMPONENTS section")


def flavour(master):
    for suffix, name in sorted(FLAVOURS.items(), key=lambda item: -len(item[0])):
        if master.endswith(f"_ASAP7_75t{suffix}"):
            return name
    return None


def count(masters, blocks):
    counts = collections.Counter()
    for master in masters:
        if master in blocks or master.startswith(("fakeram", *PHYSICAL_ONLY)):
            continue
        name = flavour(master)
        if name is None:
            raise SystemExit(f"FAIL {master} is of no known threshold voltage")
        counts[name] += 1
    return counts


def line(label, counts):
    total = sum(counts.values())
    shares = ", ".join(f"{name} {counts[name]} ({100.0 * counts[name] / total:.1f}%)" for name in FLAVOURS.values())
    return f"{label}: {total} cells, {shares}"


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells over both levels.")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", default="rud_partition")
    args = parser.parse_args()
    for path in (args.partition_def, args.top_def):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            sys.exit(1)

    top_masters = components(args.top_def)
    copies = top_masters.count(args.partition)
    if copies != 8:
        print(f"FAIL the top places {copies} copies of {args.partition}, eight expected")
        sys.exit(1)
    partition = count(components(args.partition_def), {args.partition})
    top = count(top_masters, {args.partition})
    both = collections.Counter({name: copies * partition[name] + top[name] for name in FLAVOURS.values()})

    print(f"INFO {line(f'partition {args.partition_def}', partition)}")
    print(f"INFO {line(f'top {args.top_def}', top)}")
    share = 100.0 * both["SLVT"] / sum(both.values())
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} {line(f'both levels, {copies} partition copies', both)}; "
          f"SLVT at most {LIMIT_PCT:.0f}%")
    sys.exit(0 if passed else 1)


main()
