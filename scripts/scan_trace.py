#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chains traced through a gate netlist
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


# ============================================================================
# Liberty pin directions
# ============================================================================
def kit_views():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    views = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    views += [os.path.join(kit, "sg13g2_sram", "lib", f"{sram}_typ_1p20V_25C.lib") for sram in SRAMS]
    return views


def read_directions(paths):
    directions = {}
    group = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{|\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        with open(path) as file:
            text = file.read()
        cell = None
        pin = None
        for match in group.finditer(text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = name
                directions[cell] = {}
                pin = None
            elif kind in ("pin", "bus"):
                if cell is not None and (kind == "bus" or pin is None or "[" not in name):
                    pin = name
            elif cell is not None and pin is not None and pin not in directions[cell]:
                directions[cell][pin] = direction
    return directions


# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected} at token {self.position}, found {token}")
        self.position += 1
        return token

    def name(self, token):
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name):
        if name not in self.widths or self.widths[name] is None:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            value = token.split("'")[1][1:].replace("_", "")
            return [f"const:{bit}" for bit in value]
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{name}[{index}]"]
        return self.bits(name)

    def parse(self):
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                while self.take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.name(self.take())
                    self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                self.assigns += list(zip(left, right))
            elif token == "endmodule":
                pass
            else:
                cell = token
                instance = self.name(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append((cell, instance, pins))


# ============================================================================
# Connectivity
# ============================================================================
class Graph:
    def __init__(self, netlist, directions):
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)

        self.drivers = defaultdict(list)
        self.origins = {}
        self.loads = defaultdict(list)
        self.cells = {}
        self.pins = {}
        unknown = set()
        for cell, instance, pins in netlist.instances:
            self.cells[instance] = cell
            self.pins[instance] = {}
            if cell not in directions:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise KeyError(f"{cell} has no pin {pin} in the Liberty views")
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.pins[instance][label] = net
                    if direction == "output":
                        self.drivers[net].append(f"{instance}/{label}")
                    else:
                        self.loads[net].append((instance, label))
        if unknown:
            raise KeyError(f"cells without a Liberty view: {' '.join(sorted(unknown))}")

        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.drivers[net].append(f"port {bit}")
                else:
                    self.loads[net].append(("port", bit))
        for left, right in netlist.assigns:
            if right.startswith("const:"):
                self.drivers[self.find(left)].append(f"constant {right[6:]}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def is_buffer(self, instance):
        return re.match(r"sg13g2_(buf|dlygate|inv)", self.cells[instance]) is not None

    def fanout(self, net):
        """Scan inputs and output ports behind a net and its buffers, with inversion"""
        reached = []
        stack = [(net, 0)]
        seen = self.visited = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if instance == "port":
                    reached.append(("port", pin, inverted))
                elif self.is_buffer(instance):
                    output = "Y" if "Y" in self.pins[instance] else "X"
                    if output in self.pins[instance]:
                        stack.append((self.pins[instance][output], inverted ^ (output == "Y")))
                elif pin == "SCD" and SCAN_FLOP.match(self.cells[instance]):
                    reached.append((instance, pin, inverted))
        return reached

    def root(self, net):
        """Port or cell output behind buffers, inverters and clock gates, and the inversions on the way"""
        inversions = 0
        for _ in range(200):
            if net is None:
                return None, inversions
            drivers = self.drivers[net]
            if len(drivers) != 1:
                return None, inversions
            driver = drivers[0]
            if driver.startswith("port "):
                return driver[5:], inversions
            instance = driver.rsplit("/", 1)[0]
            cell = self.cells[instance]
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.pins[instance].get("A")
            elif cell.startswith("sg13g2_inv"):
                net = self.pins[instance].get("A")
                inversions += 1
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                net = self.pins[instance].get("CLK")
            else:
                return driver, inversions
        return None, inversions

    def origin(self, net):
        """Root of a net with its polarity, such as core_clk or ~core_clk, or ? for none"""
        if net not in self.origins:
            name, inversions = self.root(net)
            if name is None:
                self.origins[net] = "?"
            else:
                self.origins[net] = ("~" if inversions % 2 else "") + name
        return self.origins[net]


# ============================================================================
# Chains
# ============================================================================
def trace_chain(graph, chain, shorts, owner):
    """Scan flops from scan_in[chain] to scan_out[chain], and the first fault met"""
    flops = []
    net = graph.find(f"scan_in[{chain}]")
    inverted = 0
    while True:
        reached = graph.fanout(net)
        ends = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
        nexts = [item for item in reached if item[0] != "port"]
        for branch in graph.visited:
            if branch in shorts:
                return flops, f"net {shorts[branch]} after {len(flops)} flops has several drivers"
        if len(nexts) > 1:
            return flops, f"fork after {len(flops)} flops into {', '.join(item[0] for item in nexts[:3])}"
        if nexts and ends:
            return flops, f"{ends[0][1]} taps the chain after {len(flops)} flops"
        if ends:
            if ends[0][1] != f"scan_out[{chain}]":
                return flops, f"ends on {ends[0][1]}"
            if inverted ^ ends[0][2]:
                return flops, "inverts the data"
            return flops, None
        if not nexts:
            return flops, f"open after {len(flops)} flops"
        instance = nexts[0][0]
        inverted ^= nexts[0][2]
        if instance in owner:
            return flops, f"{instance} is already on chain {owner[instance]}"
        owner[instance] = chain
        flops.append(instance)
        net = graph.pins[instance].get("Q")
        if net is None:
            return flops, f"{instance}/Q is open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", default=kit_views())
    parser.add_argument("--clocks", nargs="+", default=["core_clk"] * 7 + ["fabric_clk"],
                        help="clock port of each chain, rising edge")
    parser.add_argument("--arguments", required=True, help="plusargs file of traced lengths")
    parser.add_argument("--order", help="file of every chain's flops, scan_in first")
    options = parser.parse_args()

    directions = read_directions(options.liberty)
    netlist = Netlist(options.netlist)
    graph = Graph(netlist, directions)
    errors = 0

    # Nets with more than one driver, such as a port left on a tie net, named
    # after their ports
    shorts = {}
    for net, drivers in sorted(graph.drivers.items()):
        if len(drivers) < 2:
            continue
        ports = sorted((bit for name in netlist.ports for bit in netlist.bits(name) if graph.find(bit) == net),
                       key=lambda bit: (not bit.startswith("scan_out"), bit))
        shorts[net] = ports[0] if ports else net
        print(f"ERROR net {shorts[net]} ({len(ports)} ports: {' '.join(ports[:8])}) has {len(drivers)} drivers: "
              f"{', '.join(drivers[:4])}")
        errors += 1

    scan_flops = [name for name, cell in graph.cells.items() if SCAN_FLOP.match(cell)]
    owner = {}
    lengths = []
    order = []
    print(f"{'chain':<6} {'flops':>7} {'clock':<12} {'scan_en':>8}  {'status'}")
    planned = options.clocks
    notes = []
    for chain in range(len(planned)):
        flops, problem = trace_chain(graph, chain, shorts, owner)
        order += [f"{chain} {index} {flop}" for index, flop in enumerate(flops)]
        edges = [graph.origin(graph.pins[flop].get("CLK")) for flop in flops]
        clocks = sorted(set(edges))
        enables = sum(graph.origin(graph.pins[flop].get("SCE")) == "scan_en" for flop in flops)
        if problem is None and "?" in clocks:
            position = edges.index("?")
            name, _ = graph.root(graph.pins[flops[position]].get("CLK"))
            problem = (f"{edges.count('?')} clock pins reach no single port, first {flops[position]} "
                       f"at {position}, from {name or 'several or no drivers'}")
        if problem is None and len(clocks) != 1:
            problem = f"mixes clocks {' '.join(clocks)}"
        if problem is None and clocks and clocks[0].startswith("~"):
            problem = f"shifts on the falling edge of {clocks[0][1:]}"
        if problem is None and clocks and clocks[0] != planned[chain]:
            problem = f"on {clocks[0]}, planned on {planned[chain]}"
        if problem is None and enables != len(flops):
            problem = f"{len(flops) - enables} flops without scan_en"
        for clock in clocks:
            if clock != planned[chain]:
                position = edges.index(clock)
                notes.append(f"EDGE chain {chain}, {edges.count(clock)} flops on {clock}, "
                             f"first {flops[position]} at {position}")
        if problem:
            errors += 1
        lengths.append((len(flops), problem is not None))
        print(f"{chain:<6} {len(flops):>7} {','.join(clocks):<12} {enables:>8}  {problem or 'ok'}")

    for note in notes:
        print(note)

    # Every scan flop on exactly one chain
    loose = [flop for flop in scan_flops if flop not in owner]
    print(f"SCAN flops {len(scan_flops)}, on chains {len(owner)}, on none {len(loose)}")
    if loose:
        errors += 1
        print(f"ERROR {len(loose)} scan flops on no chain, first {' '.join(loose[:5])}")

    if options.order:
        with open(options.order, "w") as file:
            file.write("\n".join(order) + "\n")
    with open(options.arguments, "w") as file:
        file.write(" ".join(f"+length{chain}={length} +fault{chain}={int(fault)}"
                            for chain, (length, fault) in enumerate(lengths)) + "\n")
    print(f"TRACE {'PASS' if errors == 0 else 'FAIL'} {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
