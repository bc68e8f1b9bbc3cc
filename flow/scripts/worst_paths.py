"""Lists the worst setup and hold path of each mode from a sign-off run's timing reports, with what
a record needs to say what limits each: slack, the clock latencies at launch and capture, the data
path's delay and its cells by kind and threshold voltage.

Reads RUN/timing/MODE/CORNER/{setup,hold}.rpt, the path of least slack in each, setup at SS and hold
at FF.
A missing report or a path that does not parse fails."""
import argparse
import collections
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
PORT = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((in|out)\)\s*$")
PIN = re.compile(r"^\s*[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")


class ParseError(Exception):
    pass


def worst_path(text):
    """The path of least slack among the report's paths, which come by path group."""
    paths = ["Startpoint: " + path for path in text.split("Startpoint: ")[1:]]
    if not paths:
        raise ParseError("no path")
    slacks = []
    for path in paths:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not slack:
            raise ParseError("a path without a slack line")
        slacks.append(float(slack.group(1)))
    return paths[slacks.index(min(slacks))]


def parse(text):
    path = worst_path(text)
    start = re.search(r"^Startpoint: (\S+)", path, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", path, re.M).group(1)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
    if not slack:
        raise ParseError("no slack line")
    arrival_part, required_part = path.split("data arrival time", 1)
    # Launch: the clock pin of the startpoint, or the input delay of a port.
    launch = None
    data_cells = []
    in_data = False
    for line in arrival_part.splitlines():
        match = PIN.match(line) or CELL.match(line)
        external = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay", line)
        if external:
            launch = float(external.group(2))
            in_data = True
            continue
        if not match:
            continue
        delay, time, name, kind = match.groups()
        if not in_data and name.startswith(start) and name.endswith(("/CLK", "/clk")):
            launch = float(time)
            in_data = True
            continue
        if not in_data and name == start and kind == "in":
            launch = float(time) - float(delay)
            in_data = True
        if in_data and kind not in ("in", "out") and not name.startswith(end):
            data_cells.append((kind, float(delay)))
    arrival = float(re.findall(r"^\s*(-?[\d.]+)\s+data arrival time", path, re.M)[0])
    capture = None
    period = 0.0
    for line in required_part.splitlines():
        edge = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if edge:
            period = float(edge.group(2))
        match = PIN.match(line)
        if match and match.group(3).startswith(end) and match.group(3).endswith(("/CLK", "/clk")):
            capture = float(match.group(2)) - period
    output_delay = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay", required_part, re.M)
    crpr = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", required_part, re.M)
    if launch is None:
        raise ParseError(f"no launch point for {start}")
    kinds = collections.Counter()
    vts = collections.Counter()
    for kind, delay in data_cells:
        base, _, vt = kind.rpartition("_")
        kinds[re.sub(r"x\d.*$", "", base.split("_")[0])] += delay
        vts[vt] += delay
    return {
        "start": start, "end": end, "slack": float(slack.group(1)), "launch": launch,
        "capture": capture, "output_delay": float(output_delay.group(1)) if output_delay else None,
        "data": arrival - launch, "crpr": float(crpr.group(1)) if crpr else 0.0, "cells": len(data_cells), "kinds": kinds, "vts": vts,
    }


def describe(item):
    ps = lambda value: f"{value * 1000:.1f}"
    capture = f"{ps(item['capture'])} ps" if item["capture"] is not None else \
        f"an output budget of {ps(item['output_delay'])} ps" if item["output_delay"] is not None else "a port"
    total = sum(item["kinds"].values()) or 1
    top = ", ".join(f"{kind} {100 * delay / total:.0f}%" for kind, delay in item["kinds"].most_common(3))
    vts = ", ".join(f"{vt} {100 * delay / total:.0f}%" for vt, delay in item["vts"].most_common())
    return (f"{ps(item['slack'])} ps, {item['start']} to {item['end']}; launched at {ps(item['launch'])} ps, "
            f"captured at {capture}, {ps(item['crpr'])} ps given back as common path; {ps(item['data'])} ps of data path in {item['cells']} cells "
            f"({top}; {vts})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()
    failed = False
    for mode in arguments.modes:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = Path(arguments.run) / "timing" / mode / corner / f"{check}.rpt"
            try:
                item = parse(report.read_text())
            except (OSError, ParseError, AttributeError, IndexError) as error:
                print(f"FAIL {mode} {check} {corner}: {report}: {error}")
                failed = True
                continue
            print(f"{mode} {check} {corner}: {describe(item)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
