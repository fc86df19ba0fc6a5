#!/usr/bin/env python3
# ============================================================================
# scan_clock_inverted.py : netlist with one clock tree leaf inverted
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_trace

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
options = parser.parse_args()

graph = scan_trace.Graph(scan_trace.Netlist(options.netlist), scan_trace.read_directions(scan_trace.kit_views()))

# The leaf inverter with the fewest scan flops on core_clk, so that a short
# run of one chain moves to the falling edge
leaves = []
for name, cell in graph.cells.items():
    match = re.match(r"sg13g2_inv_(\d+)$", cell)
    if match is None or "Y" not in graph.pins[name]:
        continue
    flops = [instance for instance, pin in graph.loads[graph.pins[name]["Y"]]
             if pin == "CLK" and scan_trace.SCAN_FLOP.match(graph.cells.get(instance, ""))]
    if flops and graph.origin(graph.pins[name]["Y"]) == "core_clk":
        leaves.append((len(flops), name, match.group(1)))
with open(options.netlist) as file:
    text = file.read()

# A buffer of the same drive in its place, as a wrong cell in the tree would
# leave it. A netlist without a tree gets an inverter in front of the middle
# flop of chain 0 instead.
if leaves:
    flops, victim, size = min(leaves)
    header = re.compile(r"^(\s*)sg13g2_inv_" + size + r"(\s+" + re.escape(victim) + r"\s*\()", re.M).search(text)
    if header is None:
        sys.exit(f"instance {victim} not found in {options.netlist}")
    end = text.index(";", header.end())
    block, count = re.subn(r"\.Y\(", ".X(", text[header.end():end], count=1)
    if count != 1:
        sys.exit(f"{victim} has no Y connection")
    text = text[:header.start()] + header.group(1) + "sg13g2_buf_" + size + header.group(2) + block + text[end:]
    change = f"clock inverter {victim} made a buffer"
else:
    chain, problem = scan_trace.trace_chain(graph, 0, {}, {})
    if problem or len(chain) < 3:
        sys.exit(f"chain 0 cannot take an inverter: {problem or 'too short'}")
    victim = chain[len(chain) // 2]
    flops = 1
    header = re.compile(r"^\s*sg13g2_sdf\w+\s+" + re.escape(victim) + r"\s*\(", re.M).search(text)
    if header is None:
        sys.exit(f"instance {victim} not found in {options.netlist}")
    end = text.index(";", header.end())
    clock = re.search(r"\.CLK\((.*?)\)(?=\s*[,)])", text[header.end():end])
    if clock is None:
        sys.exit(f"{victim} has no CLK connection")
    block = text[header.end():end].replace(clock.group(0), ".CLK(scan_case_clock)", 1)
    tail = text.rindex("endmodule")
    text = (text[:header.start()] + "\n  wire scan_case_clock;\n" + text[header.start():header.end()] + block +
            text[end:tail] + f"  sg13g2_inv_1 scan_case_inverter (.A({clock.group(1)}), .Y(scan_case_clock));\n" +
            text[tail:])
    change = f"inverter added in front of {victim}/CLK, at flop {len(chain) // 2} of chain 0"

with open(options.output, "w") as file:
    file.write(text)
print(f"CASE {change}, {flops} scan flops move to the falling edge of core_clk")
