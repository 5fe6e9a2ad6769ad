#!/usr/bin/env python3
"""Clock gate of every scan flop, as a testbench include, and netlist copies with the gates' test
enable moved to another port."""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from scan_cycles import shift_cycles  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.DOTALL)

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain list: chain, order, instance, clock, edge")
parser.add_argument("netlist", help="stitched netlist, flat")
parser.add_argument("--include", help="write the testbench include here")
parser.add_argument("--test-enable", metavar="PORT",
                    help="write a copy of the netlist whose gates take PORT as test enable")
parser.add_argument("--out", help="path of that copy")
args = parser.parse_args()
if args.test_enable and not args.out:
    parser.error("--test-enable needs --out")

text = Path(args.netlist).read_text()


def plain(name):
    return name[1:] if name.startswith("\\") else name


def port_net(port):
    """Net that a port reaches the core on, behind its input pad if it has one."""
    for cell, pins in instances.values():
        if cell.startswith("sg13g2_IOPadIn") and pins.get("pad") == port:
            return pins["p2c"]
    return port


# Netlist
instances = {}
drivers = {}
for match in INSTANCE.finditer(text):
    cell, name, body = match.groups()
    if cell == "module":
        continue
    pins = {pin: net for pin, net in PIN.findall(body)}
    instances[plain(name)] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = (plain(name), pin)

# Test enable copy
if args.test_enable:
    net = port_net(args.test_enable)

    def rewire(match):
        return re.sub(r"\.SCE\([^()]*\)", f".SCE({net})", match.group(0))

    copy, count = re.subn(rf"^\s*{GATE_CELL}\s+\S+\s*\(.*?\);", rewire, text,
                          flags=re.MULTILINE | re.DOTALL)
    Path(args.out).write_text(copy)
    print(f"{count} clock gates take {args.test_enable} ({net}) as test enable in {args.out}")
    sys.exit(0)

# Clock tracing
test_mode = port_net("test_mode")
core_clk = port_net("core_clk")


def trace(net):
    """Follow a net back through buffers, inverters and test clock muxes. Gives the clock gate
    that drives it (or None), the net where the trace ended and the inversions on the way."""
    inversions = 0
    for _ in range(1000):
        if net not in drivers:
            return None, net, inversions
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if cell == GATE_CELL:
            return name, net, inversions
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inversions += 1
        elif MUX.match(cell):
            gate, select, select_inversions = trace(pins["S"])
            if gate is not None or select != test_mode:
                return None, net, inversions
            net = pins["A0"] if select_inversions % 2 else pins["A1"]
        else:
            return None, net, inversions
    sys.exit(f"clock net {net} does not end")


def clock_path(net):
    """Clock gates from a clock pin back to core_clk, the nearest first, with the inversions
    on the way and the net where the trace ended."""
    path = []
    inversions = 0
    while True:
        gate, net, step = trace(net)
        inversions += step
        if gate is None:
            return path, inversions, net
        path.append(gate)
        net = instances[gate][1]["CLK"]


# Chain list
members = defaultdict(list)
with open(args.chains, newline="") as handle:
    for row in csv.DictReader(handle):
        members[int(row["chain"])].append((int(row["order"]), row["instance"], row["edge"]))

chains = sorted(members)
cycles = {}
flops = []
for chain in chains:
    rows = sorted(members[chain])
    if [order for order, _, _ in rows] != list(range(len(rows))):
        sys.exit(f"chain {chain}: orders are not 0 to {len(rows) - 1}")
    edges = [edge for _, _, edge in rows]
    cycles[chain] = shift_cycles(edges)

    # A flop is seen at the scan output only if it is the last one of its shift slot. A
    # falling-edge flop right behind a rising one overwrites it in the capture cycle.
    slots = [shift_cycles(edges[:index + 1]) for index in range(len(edges))]
    for index, (_order, instance, edge) in enumerate(rows):
        if edge == "lockup":
            continue
        later = [next_edge for next_edge, slot in zip(edges[index + 1:], slots[index + 1:])
                 if slot == slots[index]]
        flops.append({"name": instance, "chain": chain, "slot": slots[index], "edge": edge,
                      "seen": "rise" not in later and "fall" not in later})

# Gates of the flops
# A gate may be clocked by another (the C2 audit's hold gate), so each gate keeps its parent.
gates = {}
for gate in sorted(name for name, (cell, _) in instances.items() if cell == GATE_CELL):
    path, inversions, root = clock_path(instances[gate][1]["CLK"])
    if root != core_clk:
        sys.exit(f"the clock of {gate} ends at {root}, not at core_clk, in test mode")
    gates[gate] = {"parent": path[0] if path else None, "falling": inversions % 2}
gate_index = {name: index for index, name in enumerate(gates)}

counts = Counter()
for flop in flops:
    if flop["name"] not in instances:
        sys.exit(f"{flop['name']} is not in {args.netlist}")
    cell, pins = instances[flop["name"]]
    if not {"D", "CLK", "Q"} <= pins.keys():
        sys.exit(f"{flop['name']} ({cell}) has no D, CLK or Q")
    path, inversions, root = clock_path(pins["CLK"])
    if root != core_clk:
        sys.exit(f"the clock of {flop['name']} ends at {root}, not at core_clk, in test mode")
    if ("fall" if inversions % 2 else "rise") != flop["edge"]:
        sys.exit(f"{flop['name']} is on the {flop['edge']} edge in the chain list but has "
                 f"{inversions} inversions from core_clk")
    flop["gate"] = path[0] if path else None
    counts["gated" if path else "ungated"] += 1
    counts["behind two gates"] += len(path) > 1

# Pattern bits of the reset flags
# Every flag is a scan flop that opens its unit's gates when it holds 1. Alternate bits in name
# order, so that whatever polarity synthesis stored them in, half the banks have their flag up
# and half follow their enables.
flags = sorted(flop["name"] for flop in flops if ".in_reset$" in flop["name"])
forced = {name: index % 2 for index, name in enumerate(flags)}

print(f"{len(flops)} flops in {len(chains)} chains: {counts['gated']} behind {len(gates)} clock "
      f"gates ({counts['behind two gates']} behind two), {counts['ungated']} ungated, "
      f"{sum(not flop['seen'] for flop in flops)} hidden behind a falling-edge flop; "
      f"{len(flags)} reset flags set")

if not args.include:
    sys.exit(0)


# Testbench include
def reference(name, pin):
    return f"dut.\\{name} .{pin}"


def table(kind, name, values):
    return f"localparam {kind} {name} [{len(values)}] = '{{\n  " + ",\n  ".join(values) + "\n};\n"


lines = [f"// Made by checks/scan_capture.py from {args.netlist} and {args.chains}\n",
         f"localparam int CHAINS = {len(chains)};\n",
         f"localparam int FLOPS = {len(flops)};\n",
         f"localparam int GATES = {len(gates)};\n\n",
         table("int", "CHAIN_CYCLES", [str(cycles[chain]) for chain in chains]),
         table("string", "FLOP_NAME", [f'"{flop["name"]}"' for flop in flops]),
         table("int", "FLOP_CHAIN", [str(flop["chain"]) for flop in flops]),
         table("int", "FLOP_SLOT", [str(flop["slot"]) for flop in flops]),
         table("bit", "FLOP_FALLING", ["1" if flop["edge"] == "fall" else "0" for flop in flops]),
         table("bit", "FLOP_SEEN", ["1" if flop["seen"] else "0" for flop in flops]),
         table("int", "FLOP_GATE", [str(gate_index[flop["gate"]]) if flop["gate"] else "-1"
                                    for flop in flops]),
         table("int", "FLOP_FORCED", [str(forced.get(flop["name"], -1)) for flop in flops]),
         table("string", "GATE_NAME", [f'"{name}"' for name in gates]),
         table("int", "GATE_PARENT", [str(gate_index[gate["parent"]]) if gate["parent"] else "-1"
                                      for gate in gates.values()]),
         table("bit", "GATE_FALLING", [str(gate["falling"]) for gate in gates.values()]),
         "\nwire [FLOPS-1:0] flop_data;\nwire [FLOPS-1:0] flop_state;\nwire [GATES-1:0] gate_enable;\n\n"]
for index, flop in enumerate(flops):
    lines.append(f"assign flop_data[{index}] = {reference(flop['name'], 'D')};\n")
    lines.append(f"assign flop_state[{index}] = {reference(flop['name'], 'Q')};\n")
for name, index in gate_index.items():
    lines.append(f"assign gate_enable[{index}] = {reference(name, 'GATE')};\n")
Path(args.include).parent.mkdir(parents=True, exist_ok=True)
Path(args.include).write_text("".join(lines))
