#!/usr/bin/env python3
# ============================================================================
# views_untied_port.py : netlist whose tied output is fed from logic instead
# ============================================================================

# The placement puts a port buffer after the tie cell of a constant output,
# and the views check counts the output as tied, so that its missing arcs
# are by design. This copy feeds one such buffer from a logic net instead:
# the output is then no longer constant, and the check must report it
# without arcs. Exit code 2 means that the netlist has no output behind a
# buffer from a tie cell, so the case does not apply to it.

import argparse
import re
import sys

TIE = re.compile(r"\bsg13g2_tie(?:lo|hi)\s+\S+\s*\(\s*\.L_(?:LO|HI)\(([^()]*)\)\s*\)")
BUFFER = re.compile(r"(\bsg13g2_buf_\d+\s+\S+\s*\(\s*\.X\(([^()]*)\),\s*\.A\()([^()]*)(\)\s*\))")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
options = parser.parse_args()

with open(options.netlist) as file:
    text = file.read()

ties = {net.strip() for net in TIE.findall(text)}
ports = {source.strip(): target for target, source in ASSIGN.findall(text)}
buffers = list(BUFFER.finditer(text))
logic = next((match.group(3).strip() for match in buffers
              if match.group(3).strip() not in ties and "clk" not in match.group(3)), None)
victim = next((match for match in buffers
               if match.group(3).strip() in ties and match.group(2).strip() in ports), None)
if victim is None or logic is None:
    print(f"N/A no output behind a port buffer from a tie cell in {options.netlist}")
    sys.exit(2)

with open(options.output, "w") as file:
    file.write(text[:victim.start(3)] + logic + text[victim.end(3):])
print(f"UNTIED {ports[victim.group(2).strip()]} now fed from {logic}")
