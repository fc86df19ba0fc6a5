#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst setup and hold path of each mode and corner
# ============================================================================

import argparse
import os
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((MET|VIOLATED)\)")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):")


def paths(text):
    blocks = re.split(r"(?m)^(?=Startpoint:)", text)
    for block in blocks:
        if not block.startswith("Startpoint:"):
            continue
        slack = None
        for line in block.splitlines():
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None:
            raise ValueError("a path without a slack line")
        yield slack, block


def instance(block, key):
    match = re.search(rf"^{key}:\s+(\S+)", block, re.M)
    if not match:
        raise ValueError(f"a path without {key}")
    return match.group(1)


# Header, data path from the launching pin, the capture pin and the slack.
# The clock tree lines are left out, since their sum is in the pins' times.
def excerpt(block):
    lines = block.rstrip().splitlines()
    start = instance(block, "Startpoint")
    end = instance(block, "Endpoint")
    kept = [line for line in lines if HEADER.match(line) or line.startswith("          (")]
    arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    table = next(i for i, line in enumerate(lines) if line.startswith("-----"))
    launch = next((i for i in range(table, arrival) if f" {start}/" in lines[i]), None)
    if launch is None:
        launch = next((i for i in range(table, arrival) if "input external delay" in lines[i]), None)
    if launch is None:
        raise ValueError(f"no launching pin of {start}")
    kept += ["", *lines[launch:arrival + 1]]
    capture = [line for line in lines[arrival + 1:] if f" {end}/" in line or "library " in line
               or "uncertainty" in line or "data required time" in line]
    kept += capture[:4]
    kept += [line for line in lines if SLACK.match(line)]
    return "\n".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off timing folder: MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", required=True, help="run named in the excerpt's title")
    arguments = parser.parse_args()

    modes = sorted(entry for entry in os.listdir(arguments.timing)
                   if os.path.isdir(os.path.join(arguments.timing, entry)))
    if not modes:
        sys.exit(f"FAIL no modes under {arguments.timing}")
    sections = []
    summary = []
    for mode in modes:
        corners = sorted(os.listdir(os.path.join(arguments.timing, mode)))
        for corner in corners:
            for check in ("setup", "hold"):
                path = os.path.join(arguments.timing, mode, corner, f"{check}.rpt")
                if not os.path.exists(path):
                    sys.exit(f"FAIL no report {path}")
                with open(path) as file:
                    found = list(paths(file.read()))
                if not found:
                    sys.exit(f"FAIL no path in {path}")
                slack, block = min(found, key=lambda item: item[0])
                summary.append(f"{mode:6s} {corner:18s} {check:6s} {slack:9.3f}")
                title = f"{mode} {corner} {check}: worst slack {slack:.3f} ns"
                sections.append(f"{title}\n{'=' * len(title)}\n{excerpt(block)}\n")

    with open(arguments.output, "w") as file:
        file.write(f"Worst paths of {arguments.source}, made by scripts/worst_paths.py\n\n")
        file.write("mode   corner             check      slack\n")
        file.write("\n".join(summary) + "\n\n")
        file.write("\n".join(sections))
    print("\n".join(summary))


if __name__ == "__main__":
    main()
