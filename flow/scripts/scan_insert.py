import argparse
import re
import sys

import odb

import kit

PLAIN_INVERTING = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")
PLAIN_TRUE = re.compile(r"^DFFHQx4_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def replace(block, database, inst, scan_master):
    """Puts a scan flop in the place of inst, under the same name and on the same nets."""
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst.destroy(inst)
    scan = odb.dbInst.create(block, scan_master, name)
    scan.setOrient(orient)
    scan.setLocation(*location)
    scan.setPlacementStatus(status)
    for pin in ("CLK", "D", "VDD", "VSS"):
        if nets.get(pin) is not None:
            scan.findITerm(pin).connect(nets[pin])
    return scan, nets


def main():
    parser = argparse.ArgumentParser(
        description="Replaces every flip-flop by the kit's muxed scan flip-flop of the same drive.")
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database, block = kit.load(args.input_def)
    enable_port = block.findBTerm(args.scan_enable)
    if enable_port is None or enable_port.getNet() is None:
        sys.exit(f"port {args.scan_enable} is missing or unconnected")
    enable = enable_port.getNet()

    swapped = 0
    inverted = 0
    for inst in list(block.getInsts()):
        master = inst.getMaster().getName()
        if master.startswith("SDFH") or master.startswith("ICG"):
            continue
        inverting = PLAIN_INVERTING.match(master)
        true_output = PLAIN_TRUE.match(master)
        if not inverting and not true_output:
            if SEQUENTIAL.match(master):
                sys.exit(f"{inst.getName()} is a {master}, which has no scan twin here")
            continue

        if inverting:
            drive, flavour = inverting.groups()
        else:
            drive, flavour = "4", true_output.group(1)
        scan_master = database.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavour}")
        if scan_master is None:
            sys.exit(f"no scan twin for {master}")
        name = inst.getName()
        scan, nets = replace(block, database, inst, scan_master)
        scan.findITerm("SE").connect(enable)

        if inverting:
            if nets.get("QN") is not None:
                scan.findITerm("QN").connect(nets["QN"])
        elif nets.get("Q") is not None:
            # SDFH has only QN, so an inverter restores Q on the original net.
            inverter_master = database.findMaster(f"INVx2_ASAP7_75t_{flavour}")
            inverted_net = odb.dbNet.create(block, f"{name}_scan_qn")
            scan.findITerm("QN").connect(inverted_net)
            inverter = odb.dbInst.create(block, inverter_master, f"{name}_scan_inverter")
            inverter.findITerm("A").connect(inverted_net)
            inverter.findITerm("Y").connect(nets["Q"])
            for pin in ("VDD", "VSS"):
                inverter.findITerm(pin).connect(nets[pin])
            inverted += 1
        swapped += 1

    if swapped == 0:
        sys.exit("no flip-flop was found to replace")
    kit.save(block, args.output_def)
    with open(args.report, "w") as report:
        report.write(f"scan_flops {swapped}\n")
        report.write(f"output_inverters {inverted}\n")


main()
