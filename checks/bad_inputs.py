import argparse
import os
import re
import sys

HEAVY_FACTOR = 20.0


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} is missing")
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


def flipped_sram(layout):
    """SRAM 1 turned to face the die edge, which breaks its orientation and pin-side keep-out."""
    placement = r"(g_sram\\\[1\\\]\.u_sram\.u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \)) N ;"
    text, count = re.subn(placement, r"\1 FN ;", layout)
    if count != 1:
        sys.exit("FAIL SRAM 1 is not placed R0 in the partition's layout")
    return text


def all_slvt(layout):
    """Every cell of the partition swapped for its SLVT twin."""
    head, components = layout.split("\nCOMPONENTS", 1)
    components, tail = components.split("\nEND COMPONENTS", 1)
    components = re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", components)
    components = re.sub(r"TAPCELL_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_R", components)
    return f"{head}\nCOMPONENTS{components}\nEND COMPONENTS{tail}"


def heavy_parasitics(source, target):
    """The partition's parasitics with every resistance and capacitance twenty times larger."""
    section = None
    with open(source) as spef, open(target, "w") as heavy:
        for line in spef:
            fields = line.split()
            if line.startswith("*D_NET") and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * HEAVY_FACTOR:g}\n"
            elif line.startswith(("*CAP", "*RES")):
                section = line[:4]
            elif line.startswith("*"):
                section = None
            elif section and len(fields) in (3, 4) and fields[0].isdigit():
                fields[-1] = f"{float(fields[-1]) * HEAVY_FACTOR:g}"
                line = " ".join(fields) + "\n"
            heavy.write(line)


def broken_chain(netlist):
    """The scan enable of one flop in the middle of the netlist tied low, so that its chain captures
    functional data there in shift mode while its wiring stays whole."""
    flops = list(re.finditer(r"^\s*SDF\w+\s+\S+\s*\(.*?\);", netlist, re.S | re.M))
    if not flops:
        sys.exit("FAIL the partition's netlist has no scan flop")
    flop = flops[len(flops) // 2]
    cut = re.sub(r"\.SE\([^()]+\)", ".SE(1'b0)", flop.group(0))
    return netlist[:flop.start()] + cut + netlist[flop.end():]


def floating_reset(netlist):
    """The top's core reset port left unconnected inside the netlist."""
    text, count = re.subn(r"\(rst_n\)", "(1'bz)", netlist)
    if count == 0:
        sys.exit("FAIL the top's netlist reads no rst_n")
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes the bad inputs that the project's own checks must fail.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--top-synth", required=True)
    args = parser.parse_args()

    layout = read(args.partition_def)
    write(os.path.join(args.folder, "flipped_sram.def"), flipped_sram(layout))
    write(os.path.join(args.folder, "all_slvt.def"), all_slvt(layout))
    read(args.partition_spef)
    heavy_parasitics(args.partition_spef, os.path.join(args.folder, "heavy.spef"))
    write(os.path.join(args.folder, "broken_chain.v"), broken_chain(read(args.partition_netlist)))
    write(os.path.join(args.folder, "floating_reset.v"), floating_reset(read(args.top_synth)))
    print(f"bad inputs in {args.folder}: flipped_sram.def, all_slvt.def, heavy.spef, broken_chain.v, "
          "floating_reset.v")


main()
