import argparse
import sys

import odb

import kit

PASS_THROUGH = {"BUF": "A", "INV": "A", "ICG": "CLK", "CKINV": "A"}


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


DRIVERS = {}


def driver(net):
    """The output pin or input port that drives net, or None."""
    if net.getId() not in DRIVERS:
        found = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if found is None:
            found = next((port for port in net.getBTerms() if port.getIoType() == "INPUT"), None)
        DRIVERS[net.getId()] = found
    return DRIVERS[net.getId()]


def trace_back(net, through):
    """Follows net back through the cells that through names, to an input port or another cell's pin."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        master = source.getInst().getMaster().getName()
        pin = next((pin for prefix, pin in through.items() if master.startswith(prefix)), None)
        if pin is None:
            return source
        net = source.getInst().findITerm(pin).getNet()
    return None


def clock_of(inst):
    source = trace_back(inst.findITerm("CLK").getNet(), PASS_THROUGH)
    if not isinstance(source, odb.dbBTerm):
        sys.exit(f"the clock of {inst.getName()} does not come from a port")
    return source.getName()


def is_first_stage(inst, domains):
    """A synchronizer's first stage: data straight from a port or from a flop of another clock."""
    net = inst.findITerm("D").getNet()
    if net is None:
        return False
    source = trace_back(net, {"BUF": "A"})
    if isinstance(source, odb.dbBTerm):
        return True
    if source is None or not is_scan_flop(source.getInst()):
        return False
    return domains.get(source.getInst().getName()) != domains[inst.getName()]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def output_net(block, inst):
    term = inst.findITerm("QN")
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_scan_out")
        term.connect(net)
    return net


def port_net(block, name):
    port = block.findBTerm(name)
    if port is None:
        sys.exit(f"port {name} is missing")
    net = port.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        port.connect(net)
    return port, net


def release_constant(net):
    """Removes tie cells that drove a scan output before the chain did, once nothing reads them."""
    if net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
        return
    for term in list(net.getITerms()):
        if term.getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst.destroy(term.getInst())
    odb.dbNet.destroy(net)


def order_stripe(flops):
    """Up the west half of a stripe and down the east half, so the chain starts and ends at the pin edge."""
    by_x = sorted(flops, key=lambda inst: (centre(inst)[0], centre(inst)[1]))
    half = len(by_x) // 2
    up = sorted(by_x[:half], key=lambda inst: centre(inst)[1])
    down = sorted(by_x[half:], key=lambda inst: -centre(inst)[1])
    return up + down


def build(block, domains, plan):
    chains = {}
    for clock, numbers in plan.items():
        flops = sorted((inst for inst in block.getInsts() if domains.get(inst.getName()) == clock),
                       key=lambda inst: (centre(inst)[0], inst.getName()))
        if len(flops) < len(numbers):
            sys.exit(f"{len(flops)} flops on {clock} cannot fill {len(numbers)} chains")
        for index, number in enumerate(numbers):
            stripe = flops[index * len(flops) // len(numbers):(index + 1) * len(flops) // len(numbers)]
            chain = order_stripe(stripe)
            if is_first_stage(chain[-1], domains):
                last = next(i for i in range(len(chain) - 1, -1, -1) if not is_first_stage(chain[i], domains))
                chain.append(chain.pop(last))
            chains[number] = chain

    for number, chain in sorted(chains.items()):
        _, head = port_net(block, f"scan_in[{number}]")
        chain[0].findITerm("SI").connect(head)
        for previous, flop in zip(chain, chain[1:]):
            flop.findITerm("SI").connect(output_net(block, previous))
        tail_port = block.findBTerm(f"scan_out[{number}]")
        if tail_port is None:
            sys.exit(f"port scan_out[{number}] is missing")
        old = tail_port.getNet()
        tail_port.connect(output_net(block, chain[-1]))
        if old is not None:
            release_constant(old)
    return chains


def add(block, domains):
    """Puts each scan flop whose SI is open behind the nearest stitched flop of its clock."""
    stitched = [inst for inst in block.getInsts()
                if is_scan_flop(inst) and inst.findITerm("SI").getNet() is not None]
    touched = set()
    added = []
    for inst in list(block.getInsts()):
        if not is_scan_flop(inst) or inst.findITerm("SI").getNet() is not None:
            continue
        x, y = centre(inst)
        same_clock = [other for other in stitched if domains[other.getName()] == domains[inst.getName()]]
        if not same_clock:
            sys.exit(f"no chain on the clock of {inst.getName()}")
        nearest = min(same_clock, key=lambda other: abs(centre(other)[0] - x) + abs(centre(other)[1] - y))
        link = output_net(block, nearest)
        followers = [term for term in link.getITerms() if term.getMTerm().getName() == "SI"]
        ports = [port for port in link.getBTerms() if port.getName().startswith("scan_out")]
        inst.findITerm("SI").connect(link)
        own = output_net(block, inst)
        for term in followers:
            term.connect(own)
        for port in ports:
            port.connect(own)
        touched.update({link.getName(), own.getName()})
        stitched.append(inst)
        added.append((inst.getName(), nearest.getName()))
    return added, touched


def walk(block, number):
    """Follows chain number from its scan_in port to its scan_out port and returns its flops."""
    net = block.findBTerm(f"scan_in[{number}]").getNet()
    flops = []
    seen = set()
    while True:
        if any(port.getName() == f"scan_out[{number}]" for port in net.getBTerms()):
            return flops
        loads = [term for term in net.getITerms()
                 if term.getMTerm().getName() == "SI" and term.getInst().getName() not in seen]
        if len(loads) != 1:
            sys.exit(f"chain {number} forks or breaks after {len(flops)} flops, at net {net.getName()}")
        flop = loads[0].getInst()
        flops.append(flop)
        seen.add(flop.getName())
        net = flop.findITerm("QN").getNet()


def main():
    parser = argparse.ArgumentParser(
        description="Stitches scan chains by location, or adds new scan flops to the nearest existing chains.")
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    parser.add_argument("--chains", nargs="+", required=True,
                        help="CLOCK=N,N,.. : the clock port and the chain numbers that it shifts")
    parser.add_argument("--add", action="store_true", help="add open scan flops to existing chains")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = {}
    for item in args.chains:
        clock, numbers = item.split("=")
        plan[clock] = [int(number) for number in numbers.split(",")]

    _, block = kit.load(args.input_def)
    domains = {inst.getName(): clock_of(inst) for inst in block.getInsts() if is_scan_flop(inst)}
    unplanned = sorted(set(domains.values()) - set(plan))
    if unplanned:
        sys.exit(f"scan flops on clocks without chains: {unplanned}")

    with open(args.report, "w") as report:
        if args.add:
            added, touched = add(block, domains)
            for name, after in added:
                report.write(f"added {name} after {after}\n")
            report.write(f"touched_nets {' '.join(sorted(touched))}\n")
        else:
            if any(inst.findITerm("SI").getNet() is not None for inst in block.getInsts() if is_scan_flop(inst)):
                sys.exit("chains are already stitched; use --add for new flops")
            chains = build(block, domains, plan)
            for number, chain in sorted(chains.items()):
                report.write(f"chain {number} {domains[chain[0].getName()]} {len(chain)} "
                             f"{chain[0].getName()} {chain[-1].getName()}\n")
        stitched = 0
        for clock, numbers in sorted(plan.items()):
            for number in numbers:
                chain = walk(block, number)
                if any(domains[inst.getName()] != clock for inst in chain):
                    sys.exit(f"chain {number} leaves the clock {clock}")
                stitched += len(chain)
                report.write(f"walked chain {number}: {len(chain)} flops\n")
        if stitched != len(domains):
            sys.exit(f"{len(domains) - stitched} scan flops are on no chain")
    kit.save(block, args.output_def)


main()
