import argparse
import os
import re
import sys

CLOCKS = ("clk", "pclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "presetn")
MARGIN = 256


def module_ports(netlist, top):
    """The ports of module top in a netlist, as (direction, width, name)."""
    with open(netlist) as source:
        text = source.read()
    found = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if found is None:
        raise SystemExit(f"FAIL {netlist} holds no module {top}")
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 found.group(1), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports += [(direction, width, name.strip()) for name in names.split(",")]
    return ports


def modules(netlists):
    """Every module of the netlists, with its instances and the nets on each pin bit."""
    found = {}
    for netlist in netlists:
        with open(netlist) as source:
            text = source.read()
        for name, body in re.findall(r"^module (\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            instances = []
            for master, instance, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S | re.M):
                connections = {}
                for pin, nets in re.findall(r"\.(\w+)\((\{[^}]*\}|[^()]*)\)", pins):
                    bits = [net.strip() for net in nets.strip("{}").split(",")]
                    connections[pin] = list(reversed(bits))
                instances.append((master, instance.strip(), connections))
            found[name] = instances
    return found


PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


LOADS = {}
WALKED = {}


def loads_of(modules, module):
    if module not in LOADS:
        loads = {}
        for master, _, connections in modules[module]:
            for pin, bits in connections.items():
                for bit, net in enumerate(bits):
                    loads.setdefault(net, []).append((master, pin, bit, connections))
        LOADS[module] = loads
    return LOADS[module]


def walk(modules, top, chain, partition):
    """Flops and inversions from scan_in[chain] to scan_out[chain] of module top, through partitions."""
    if (top, chain) not in WALKED:
        WALKED[(top, chain)] = walk_once(modules, top, chain, partition)
    return WALKED[(top, chain)]


def walk_once(modules, top, chain, partition):
    loads = loads_of(modules, top)
    end = f"scan_out[{chain}]"

    def links(net, depth=0):
        """The scan inputs and the scan output that net reaches through buffers and inverters."""
        found = [(None, 0)] if net == end else []
        for load in loads.get(net, []):
            master, pin, _, connections = load
            if (master == partition and pin == "scan_in") or (master.startswith("SDF") and pin == "SI"):
                found.append((load, 0))
            elif master.startswith(PASS_THROUGH) and pin == "A" and depth < 32:
                flip = 1 if master.startswith(("INV", "CKINV")) else 0
                found += [(link, flips ^ flip) for link, flips in links(connections["Y"][0], depth + 1)]
        return found

    net = f"scan_in[{chain}]"
    flops = 0
    inverted = 0
    while True:
        found = links(net)
        if len(found) != 1:
            raise SystemExit(f"FAIL chain {chain} of {top} forks or breaks at net {net} after {flops} flops")
        load, flips = found[0]
        inverted ^= flips
        if load is None:
            return flops, inverted
        master, _, bit, connections = load
        if master == partition:
            inner, flips = walk(modules, partition, bit, partition)
            flops += inner
            inverted ^= flips
            net = connections["scan_out"][bit]
        else:
            flops += 1
            inverted ^= 1
            net = connections["QN"][0]
        if flops > 100000:
            raise SystemExit(f"FAIL chain {chain} of {top} does not end")


def main():
    parser = argparse.ArgumentParser(description="Writes a bench that flushes a pattern through every scan chain.")
    parser.add_argument("--netlist", required=True, help="the netlist that holds the level's own module")
    parser.add_argument("--partition-netlist", help="the netlist of the partition that the top places")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default="rud_partition")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    netlists = [path for path in (args.netlist, args.partition_netlist) if path]
    for path in netlists:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL {path} is missing")
    ports = module_ports(args.netlist, args.top)
    widths = {name: width for _, width, name in ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        raise SystemExit(f"FAIL {args.top} has no matching scan_in and scan_out buses")
    count = widths["scan_in"]

    # CHAINS
    # Each chain is walked in the netlist itself, so that the bench expects the flops and inversions
    # that the layout holds.
    found = modules(netlists)
    walked = [walk(found, args.top, chain, args.partition) for chain in range(count)]
    lengths = ", ".join(str(flops) for flops, _ in walked)
    inversions = ", ".join(str(inverted) for _, inverted in walked)
    cycles = max(flops for flops, _ in walked) + MARGIN

    # BENCH
    lines = [f"// Generated by checks/scan_shift.py from {args.netlist}: flushes every scan chain of {args.top}.",
             "`timescale 1ns/1ps",
             "module scan_shift_tb;",
             f"  localparam int CHAINS = {count};",
             f"  localparam int CYCLES = {cycles};",
             f"  localparam int LENGTHS [CHAINS] = '{{{lengths}}};",
             f"  localparam bit INVERTS [CHAINS] = '{{{inversions}}};",
             ""]
    connections = []
    for direction, width, name in ports:
        packed = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {packed}{name};")
        elif name in CLOCKS:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in HELD_HIGH:
            lines.append(f"  logic {name} = 1'b1;")
        else:
            lines.append(f"  logic {packed}{name} = '0;")
        connections.append(f".{name}({name})")
    lines += ["",
              f"  {args.top} dut ({', '.join(connections)});",
              "",
              "  // SHIFT CLOCKS",
              "  always #5 begin"]
    lines += [f"    {name} = ~{name};" for name in CLOCKS if name in widths]
    lines += ["  end",
              "",
              "  // FLUSH",
              "  // Each chain gets its own pseudo-random sequence. Every scan flop stores SI and drives QN, so",
              "  // a chain returns the sequence inverted when its flops and inverters are odd in number.",
              "  bit sent [CHAINS][CYCLES];",
              "  int checked [CHAINS];",
              "  int wrong [CHAINS];",
              "  logic [31:0] state [CHAINS];",
              "",
              "  initial begin",
              "    int failed;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      state[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);",
              "    end",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge clk);",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (cycle >= LENGTHS[chain]) begin",
              "          checked[chain]++;",
              "          if (scan_out[chain] !== (sent[chain][cycle - LENGTHS[chain]] ^ INVERTS[chain])) begin",
              "            wrong[chain]++;",
              "          end",
              "        end",
              "        state[chain] = {state[chain][30:0],",
              "                        state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};",
              "        sent[chain][cycle] = state[chain][0];",
              "        scan_in[chain] = state[chain][0];",
              "      end",
              "    end",
              "    failed = 0;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      $display(\"%s chain %0d: %0d flops, %0d bits checked, %0d wrong\",",
              "               wrong[chain] || !checked[chain] ? \"FAIL\" : \"PASS\", chain, LENGTHS[chain], checked[chain],",
              "               wrong[chain]);",
              "      if (wrong[chain] || !checked[chain]) begin",
              "        failed++;",
              "      end",
              "    end",
              f"    $display(\"scan shift of {args.top}: %s, %0d of %0d chains flushed\",",
              "             failed ? \"FAIL\" : \"PASS\", CHAINS - failed, CHAINS);",
              "    if (failed) begin",
              "      $fatal(1, \"%0d chains failed\", failed);",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(args.output, "w") as bench:
        bench.write("\n".join(lines) + "\n")


main()
