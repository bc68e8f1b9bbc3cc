import argparse
import re
import shutil
import sys
from pathlib import Path

# Findings of the reference that leave values open, so that the job needs golden_x: dont_care.
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}
REFUSED = {"z", "stop"}


def fail(message):
    print(f"equivalence job: {message}", file=sys.stderr)
    sys.exit(1)


def read_findings(path):
    kinds = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        kind, _, place = line.partition(" ")
        kinds.setdefault(kind, []).append(place)
    refused = sorted(REFUSED & kinds.keys())
    if refused:
        details = "; ".join(f"{kind}: {', '.join(kinds[kind][:3])}" for kind in refused)
        fail(f"the reference holds what this job does not handle ({details})")
    return kinds


def remove_outputs(text, top, ports):
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if modules != [top]:
        fail(f"the netlist must hold the flat module {top} alone, not {modules}")
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        header, listed = re.subn(rf"(\(|,)\s*{re.escape(port)}\s*(?=,|$)",
                                 lambda match: "(" if match.group(1) == "(" else "", header)
        body, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};",
                                 rf"\1wire\2 {port};", body, flags=re.M)
        if listed != 1 or declared != 1:
            fail(f"output {port} is not a port of {top} in the netlist")
    header = re.sub(r"\(\s*,", "(", header)
    return header + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write an equivalence job of a netlist against the RTL reference.")
    parser.add_argument("--folder", required=True, help="working folder of the check; inputs go below it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once for each")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="PORT=LEVEL held during the reset")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--hold", action="append", default=[], help="PORT=LEVEL held throughout")
    parser.add_argument("--remove-port", action="append", default=[], help="output that the reference lacks")
    parser.add_argument("--hints", action="append", default=[], help="folder of synthesis stages")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--several-clocks", action="store_true",
                        help="the design has unrelated clocks; glitches and crossings are left unchecked")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    inputs = folder / "inputs"
    reference = inputs / "reference.v"
    for path in [reference, Path(f"{reference}.boxes"), Path(arguments.netlist), *map(Path, arguments.lib)]:
        if not path.is_file():
            fail(f"{path} is missing")
    for path in map(Path, arguments.hints):
        if not (path / "hints.lec").is_file():
            fail(f"{path} holds no synthesis stages")
    if not arguments.clock:
        fail("no clock is named")

    # NETLIST COPY
    # The reference lacks the removed outputs, so the copy keeps their drivers on plain wires.
    netlist = remove_outputs(Path(arguments.netlist).read_text(), arguments.top, arguments.remove_port)
    (inputs / "netlist.v").write_text(netlist)

    # HINTS
    hint_paths = []
    for number, hints in enumerate(arguments.hints):
        target = inputs / f"hints{number}"
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(hints, target)
        hint_paths.append(str(target.relative_to(folder)))

    # JOB
    kinds = read_findings(arguments.findings)
    open_values = sorted(OPEN_VALUES & kinds.keys())
    golden_x = "dont_care" if open_values else "free"
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    if arguments.reset:
        lines.append("reset: {" + ", ".join(item.replace("=", ": ") for item in arguments.reset) + "}")
        lines.append(f"reset_cycles: {arguments.reset_cycles}")
    if arguments.hold:
        lines.append("constants: {" + ", ".join(item.replace("=", ": ") for item in arguments.hold) + "}")
    if hint_paths:
        lines.append(f"hints: {quoted(hint_paths)}")
    # The checker refuses a design with several clocks unless its rule on control pins is off.
    if arguments.several_clocks:
        lines.append("control_rule: off")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"job: {folder / 'job.yaml'}, golden_x {golden_x}"
          + (f" for the reference's {', '.join(open_values)}" if open_values else ""))


if __name__ == "__main__":
    main()
