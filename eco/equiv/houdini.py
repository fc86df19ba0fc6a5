#!/usr/bin/env python3
# ============================================================================
# houdini.py : registers of revision B that keep their reset value
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

RESET_TYPES = ("$adff", "$adffe", "$aldff", "$aldffe")
ONE_STEP = "1"


def fail(message):
    print(f"EQUIV CONSTANTS FAIL {message}")
    sys.exit(1)


def top_module(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = [module for module in design["modules"].values() if module.get("cells")]
    if not modules:
        fail(f"no module with cells in {path}")
    return design, max(modules, key=lambda item: len(item["cells"]))


def bit_name(name, net, index, names):
    """Signal text for one bit, as the connect command reads it"""
    if len(net["bits"]) == 1:
        return name
    if net.get("upto"):
        return None
    text = f"{name}[{net.get('offset', 0) + index}]"
    if text in names:
        return None
    return text


# ============================================================================
# Candidates
# ============================================================================
def reset_values(registers):
    """Reset value of every public bit that an asynchronously reset flop drives"""
    values = {}
    for cell in registers["cells"].values():
        if cell["type"] not in RESET_TYPES:
            continue
        bits = cell["connections"]["Q"]
        if "ARST_VALUE" in cell["parameters"]:
            value = cell["parameters"]["ARST_VALUE"]
            value = value.rjust(len(bits), "0")
            levels = [value[len(value) - 1 - index] for index in range(len(bits))]
        else:
            # Slang writes an asynchronous reset as a load of a constant
            levels = cell["connections"]["AD"]
        for bit, level in zip(bits, levels):
            if level in ("0", "1"):
                values[bit] = level
    named = {}
    for name, net in registers["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if bit in values:
                named[(name, index)] = values[bit]
    return named


def state_bits(view):
    """Q bit of every flop, with its D bit"""
    flops = {}
    for name, cell in view["cells"].items():
        if cell["type"] != "$dff":
            if "dff" in cell["type"] or "latch" in cell["type"] or cell["type"].startswith("$mem"):
                fail(f"unexpected storage cell {cell['type']} {name} in the formal view")
            continue
        for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            flops[q_bit] = d_bit
    return flops


def find_candidates(registers, view, gold_names, scope, extra, only, inverted):
    """One candidate per flop bit: its D bit, reset value and public names"""
    named_reset = reset_values(registers)
    flops = state_bits(view)
    drivers = {}
    for cell_name, cell in view["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell, port, index)
    public = {name: net for name, net in view["netnames"].items() if not net.get("hide_name")}

    # async2sync puts a mux between the flop and its public wires:
    # reset ? value : flop
    candidates = {}
    skipped = 0
    for (name, index), value in sorted(named_reset.items()):
        if name not in public and name + "_signal" in public:
            name = name + "_signal"
        net = public.get(name)
        if net is None or index >= len(net["bits"]):
            skipped += 1
            continue
        bit = net["bits"][index]
        driver = drivers.get(bit)
        if driver is None or driver[0]["type"] != "$mux":
            skipped += 1
            continue
        cell, _, offset = driver
        inputs = (cell["connections"]["A"][offset], cell["connections"]["B"][offset])
        flop = [item for item in inputs if item in flops]
        if len(flop) != 1 or value not in inputs:
            skipped += 1
            continue
        entry = candidates.setdefault(flop[0], {"d": flops[flop[0]], "value": value, "visible": bit})
        if entry["value"] != value or entry["visible"] != bit:
            fail(f"two reset values or outputs for the flop of {name}[{index}]")

    # Public names of each visible bit, and the text that ties it
    aliases = {}
    for name, net in public.items():
        for index, bit in enumerate(net["bits"]):
            aliases.setdefault(bit, []).append((name, index))
    for entry in candidates.values():
        entry["names"] = sorted(aliases.get(entry["visible"], []), key=lambda item: (len(item[0]), item))
        entry["signal"] = None
        for name, index in entry["names"]:
            entry["signal"] = bit_name(name, public[name], index, public)
            if entry["signal"]:
                break
        # A flop counts as revision B's own if any of its names is, since the
        # same bit may also drive a matched port (tx_tuser from tx_error)
        entry["own"] = any(name not in gold_names for name, _ in entry["names"])

    chosen = {}
    for flop, entry in candidates.items():
        if entry["signal"] is None:
            skipped += 1
            continue
        wire_names = {name for name, _ in entry["names"]}
        if only and not wire_names & (only | extra | inverted):
            continue
        if scope == "all" or entry["own"] or wire_names & (extra | inverted):
            chosen[flop] = entry

        # A wrong reset value on purpose, for the base case's own test
        if wire_names & inverted:
            entry["value"] = "1" if entry["value"] == "0" else "0"
    missing = (extra | only | inverted) - {name for entry in chosen.values() for name, _ in entry["names"]}
    if missing:
        fail(f"no reset flop behind {' '.join(sorted(missing))}")
    for flop, entry in chosen.items():
        entry["literals"] = [(flop, entry["d"], entry["value"])]
        entry["text"] = f"{entry['signal']} {entry['value']}"
    return chosen, candidates, skipped


# ============================================================================
# Guarded candidates
# ============================================================================
# A flop without reset is free at power-up, so it is no constant. If it only
# ever loads one constant, it may still hold that value whenever a reset flop
# of the same shape beside it (its valid bit) has left its reset value. Such
# a pair is proved like a constant and supports the constants that read it.
def loaded_constant(flop, d_bit, drivers):
    """The one constant that a flop without reset can load, or None"""
    leaves = set()
    pending = [(d_bit, 0)]
    while pending:
        bit, depth = pending.pop()
        if bit == flop:
            continue
        if bit in ("0", "1"):
            leaves.add(bit)
            continue
        driver = drivers.get(bit)
        if driver is None or depth > 40 or driver[0]["type"] not in ("$mux", "$pmux"):
            return None
        cell, _, offset = driver
        width = len(cell["connections"]["Y"])
        pending.append((cell["connections"]["A"][offset], depth + 1))
        data = cell["connections"]["B"]
        pending.extend((data[start + offset], depth + 1) for start in range(0, len(data), width))
    return leaves.pop() if len(leaves) == 1 else None


def guarded_candidates(view, pool, gold_names, scope):
    flops = state_bits(view)
    drivers = {}
    for cell in view["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell, port, index)
    public = {name: net for name, net in view["netnames"].items() if not net.get("hide_name")}

    def place(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    # Reset flops by instance, wire width and bit index
    guards = {}
    for flop, entry in pool.items():
        if entry["signal"] is None:
            continue
        for name, index in entry["names"]:
            guards.setdefault((place(name), len(public[name]["bits"]), index), {})[flop] = entry

    chosen = {}
    for name, net in sorted(public.items()):
        if name in gold_names and scope == "own":
            continue
        for index, flop in enumerate(net["bits"]):
            if flop not in flops or flop in pool:
                continue
            value = loaded_constant(flop, flops[flop], drivers)
            signal = bit_name(name, net, index, public)
            if value is None or signal is None:
                continue
            for guard, entry in guards.get((place(name), len(net["bits"]), index), {}).items():
                key = ("guarded", flop, guard)
                if key in chosen:
                    continue
                chosen[key] = {"literals": [(flop, flops[flop], value), (guard, entry["d"], entry["value"])],
                               "signal": signal, "names": [(name, index)],
                               "text": f"{signal} {value} unless {entry['signal']} {entry['value']}"}
    return chosen


# ============================================================================
# One-step model
# ============================================================================
# Every flop is removed, so its Q bit is a free variable and its D bit the
# next state. Undefined constants become free inputs too, because synthesis
# may give them any value.
def step_model(design, view, order, candidates, path):
    next_bit = 1 + max(bit for net in view["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def fresh(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    for name in [name for name, cell in view["cells"].items() if cell["type"] == "$dff"]:
        del view["cells"][name]

    # Cone of the next states, one edge deep
    drivers = {}
    for name, cell in view["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    drivers[bit] = name
    cone = set()
    pending = [literal[1] for key in order for literal in candidates[key]["literals"]]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen or bit not in drivers:
            continue
        seen.add(bit)
        name = drivers[bit]
        if name in cone:
            continue
        cone.add(name)
        cell = view["cells"][name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                pending.extend(bit for bit in bits if isinstance(bit, int))
    view["cells"] = {name: cell for name, cell in view["cells"].items() if name in cone}
    used = {bit for cell in view["cells"].values() for bits in cell["connections"].values() for bit in bits}
    used |= {bit for port in view["ports"].values() for bit in port["bits"]}
    used |= {literal[0] for key in order for literal in candidates[key]["literals"]}
    view["netnames"] = {name: net for name, net in view["netnames"].items()
                        if any(bit in used for bit in net["bits"])}

    undefined = []
    for cell in view["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input" and "x" in bits:
                for index, bit in enumerate(bits):
                    if bit == "x":
                        bits[index] = fresh(1)[0]
                        undefined.append(bits[index])

    # A plain candidate's second literal is a constant that is always off
    # its value, so that the AND passes the first
    width = len(order)
    literals = [candidates[key]["literals"] + [("1", "1", "0")] for key in order]
    for entry in literals:
        for index, literal in enumerate(entry):
            if literal[1] == "x":
                entry[index] = (literal[0], fresh(1)[0], literal[2])
                undefined.append(entry[index][1])

    def binary(number):
        return format(number, "032b")

    def add_cell(name, kind, inputs, output):
        connections = dict(inputs)
        connections["Y"] = output
        parameters = {"Y_WIDTH": binary(len(output))}
        directions = {"Y": "output"}
        for port, bits in inputs.items():
            parameters[f"{port}_WIDTH"] = binary(len(bits))
            parameters[f"{port}_SIGNED"] = binary(0)
            directions[port] = "input"
        view["cells"][name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                               "port_directions": directions, "connections": connections}

    def add_port(name, direction, bits):
        view["ports"][name] = {"direction": direction, "bits": bits}
        view["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    mask = fresh(width)
    target = fresh(width)
    held = fresh(width)
    held_masked = fresh(width)
    held_violated = fresh(1)
    moved = fresh(width)
    moved_masked = fresh(width)
    bad = fresh(1)
    for kind, position, vector in (("held", 0, held), ("next", 1, moved)):
        first = fresh(width)
        second = fresh(width)
        add_cell(f"houdini_{kind}_first", "$xor",
                 {"A": [entry[0][position] for entry in literals], "B": [entry[0][2] for entry in literals]}, first)
        add_cell(f"houdini_{kind}_second", "$xor",
                 {"A": [entry[1][position] for entry in literals], "B": [entry[1][2] for entry in literals]}, second)
        add_cell(f"houdini_{kind}_both", "$and", {"A": first, "B": second}, vector)
    add_cell("houdini_held_and", "$and", {"A": held, "B": mask}, held_masked)
    add_cell("houdini_held_or", "$reduce_or", {"A": held_masked}, held_violated)
    add_cell("houdini_next_and", "$and", {"A": moved, "B": target}, moved_masked)
    add_cell("houdini_next_or", "$reduce_or", {"A": moved_masked}, bad)
    add_port("houdini_mask", "input", mask)
    add_port("houdini_target", "input", target)
    add_port("houdini_moved", "output", moved)
    add_port("houdini_held_violated", "output", held_violated)
    add_port("houdini_bad", "output", bad)
    if undefined:
        add_port("houdini_undefined", "input", undefined)

    with open(path, "w") as handle:
        json.dump(design, handle)
    return len(undefined), len(cone)


# ============================================================================
# Filtering to a fixpoint
# ============================================================================
# A round assumes every kept candidate at its value and asks, group by group,
# whether one of the group leaves it one edge later. Any counterexample drops
# every kept candidate that moves in it, since it meets the assumption. A
# round in which every group is proved ends the search.
def bits_text(order, chosen):
    mask = "".join("1" if flop in chosen else "0" for flop in reversed(order))
    return f"{len(order)}'b{mask}"


def solve_round(args, model, top, kept, order, mode, round_number):
    members = [flop for flop in order if flop in kept]

    # Neighbours in name order go to different groups, so that the bits of
    # one register are refuted in parallel
    count = min(args.groups, len(members))
    groups = [members[number::count] for number in range(count)]
    stem = os.path.join(args.work, f"{mode}_{round_number:03d}")
    scripts = [[f"read_json {model}", f"hierarchy -top {top}"] for _ in range(args.jobs)]
    for number, group in enumerate(groups):
        options = [f"-set houdini_mask {bits_text(order, kept)}", f"-set houdini_target {bits_text(order, group)}",
                   f"-timeout {args.timeout}", "-prove houdini_bad 0", "-show houdini_moved",
                   f"-dump_json {stem}_{number:03d}.cex.json"]
        if mode == "base":
            options += [f"-set {pin} 0" for pin in args.reset_pin]
        else:
            options.append("-set houdini_held_violated 0")
        scripts[number % args.jobs].append(f"tee -q -o {stem}_{number:03d}.log sat {' '.join(options)} "
                                           f"w:houdini_bad w:houdini_held_violated %u %ci*")
        for suffix in (".log", ".cex.json"):
            if os.path.exists(f"{stem}_{number:03d}{suffix}"):
                os.remove(f"{stem}_{number:03d}{suffix}")

    # Each job is one yosys process with a single-threaded solver
    processes = []
    for job, lines in enumerate(scripts):
        with open(f"{stem}_job{job}.ys", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log = open(f"{stem}_job{job}.log", "w")
        processes.append((subprocess.Popen(["yosys", "-q", "-s", f"{stem}_job{job}.ys"], stdout=log,
                                           stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp")), log))
    limit = len(groups) * (args.timeout + 60) + 300
    for job, (process, log) in enumerate(processes):
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"yosys did not finish {stem}_job{job}.ys")
        log.close()
        if status != 0:
            fail(f"yosys exit {status} in {stem}_job{job}.log")

    proved = 0
    unknown = set()
    dropped = set()
    for number, group in enumerate(groups):
        with open(f"{stem}_{number:03d}.log") as handle:
            text = handle.read()
        success = len(re.findall(r"^SAT proof finished - no model found: SUCCESS!$", text, re.M))
        failure = len(re.findall(r"^SAT proof finished - model found: FAIL!$", text, re.M))
        timeout = len(re.findall(r"^Interrupted SAT solver: TIMEOUT!$", text, re.M))
        if success + failure + timeout != 1:
            fail(f"result not parsed in {stem}_{number:03d}.log")
        if timeout:
            # A time-out decides nothing, so the whole group goes
            unknown |= set(group)
            continue
        if success:
            proved += 1
            continue
        with open(f"{stem}_{number:03d}.cex.json") as handle:
            wave = json.load(handle)
        signals = [item for item in wave["signal"] if item.get("name") == "houdini_moved"]
        if len(signals) != 1:
            fail(f"counterexample not parsed in {stem}_{number:03d}.cex.json")

        # WaveJSON keeps a single bit in the wave itself, a vector in data
        if len(order) == 1:
            moved = signals[0].get("wave", "")[:1]
        else:
            moved = (signals[0].get("data") or [""])[0][::-1]
        if not re.fullmatch(r"[01]{%d}" % len(order), moved):
            fail(f"counterexample not parsed in {stem}_{number:03d}.cex.json")
        found = {flop for flop, level in zip(order, moved) if level == "1" and flop in kept}
        if not found & set(group):
            fail(f"counterexample in {stem}_{number:03d}.cex.json moves no candidate of its group")
        dropped |= found
    return len(groups), proved, dropped, unknown


def fixpoint(args, model, top, kept, order, mode, log, candidates):
    round_number = 0
    while kept:
        round_number += 1
        if round_number > args.max_rounds:
            log.append(f"{mode} round {round_number}: limit reached, {len(kept)} candidates dropped")
            return set(), round_number
        groups, proved, dropped, unknown = solve_round(args, model, top, kept, order, mode, round_number)
        if proved == groups:
            log.append(f"{mode} round {round_number}: {groups} of {groups} groups proved, {len(kept)} candidates hold")
            print(f"HOUDINI {log[-1]}", flush=True)
            return kept, round_number
        kept = kept - dropped - unknown
        log.append(f"{mode} round {round_number}: {proved} of {groups} groups proved, {len(dropped)} dropped by "
                   f"counterexamples, {len(unknown - dropped)} undecided, {len(kept)} left")
        print(f"HOUDINI {log[-1]}", flush=True)
        for key in sorted(dropped | unknown, key=lambda item: candidates[item]["text"]):
            reason = "moved" if key in dropped else "undecided"
            log.append(f"  {reason} {candidates[key]['text']}")
    return kept, round_number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="revision B's flops before async2sync (JSON)")
    parser.add_argument("--view", required=True, help="revision B's formal view (JSON)")
    parser.add_argument("--gold-wires", required=True, help="select -list of revision A's wires")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True, help="proved constants, one signal and value a line")
    parser.add_argument("--scope", choices=("own", "all"), default="own",
                        help="own: flops with a name that revision A does not have")
    parser.add_argument("--extra", action="append", default=[], help="wire whose flops are candidates too")
    parser.add_argument("--require", action="append", default=[], help="wire whose flops must be proved")
    parser.add_argument("--only", action="append", default=[], help="wire to keep among the candidates")
    parser.add_argument("--invert", action="append", default=[], help="wire tried at its inverted reset value")
    parser.add_argument("--reset-pin", action="append", default=[], help="input held at 0 for the base case")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one SAT call")
    parser.add_argument("--groups", type=int, default=64, help="SAT calls in one round")
    parser.add_argument("--jobs", type=int, default=2, help="yosys processes at once")
    parser.add_argument("--max-rounds", type=int, default=200)
    parser.add_argument("--guarded", type=int, default=1, help="0 leaves out the guarded candidates")
    args = parser.parse_args()

    if not args.reset_pin:
        fail("no reset pin for the base case")
    gold_names = set()
    with open(args.gold_wires) as handle:
        for line in handle:
            if "/" in line:
                gold_names.add(line.strip().split("/", 1)[1])
    if not gold_names:
        fail(f"no wires of revision A in {args.gold_wires}")
    _, registers = top_module(args.registers)
    design, view = top_module(args.view)
    top = [name for name, module in design["modules"].items() if module is view][0]
    for pin in args.reset_pin:
        if pin not in view["ports"] or view["ports"][pin]["direction"] != "input":
            fail(f"no input {pin} on {top}")

    plain, pool, skipped = find_candidates(registers, view, gold_names, args.scope, set(args.extra),
                                           set(args.only), set(args.invert))
    guarded = {} if args.only or not args.guarded else guarded_candidates(view, pool, gold_names, args.scope)
    candidates = dict(plain)
    candidates.update(guarded)
    order = sorted(candidates, key=lambda key: candidates[key]["text"])
    if not candidates:
        with open(args.output, "w") as handle:
            handle.write(f"# 0 of 0 candidate bits, {args.scope} scope\n")
        print("HOUDINI 0 of 0 candidate bits proved constant, no register without a match")
        return

    with open(os.path.join(args.work, "candidates.txt"), "w") as handle:
        for key in order:
            handle.write(f"{candidates[key]['text']}\n")
    model = os.path.join(args.work, "step.json")
    undefined, cone = step_model(design, view, order, candidates, model)
    print(f"HOUDINI {len(plain)} candidate bits and {len(guarded)} guarded ones ({args.scope} scope), "
          f"{skipped} reset bits without a usable flop, {cone} cells in the cone of their next states, "
          f"{undefined} undefined constants made free", flush=True)

    # Base case: one edge with the reset pins low, from any state
    log = []
    kept, base_rounds = fixpoint(args, model, top, set(order), order, "base", log, candidates)
    base_dropped = set(order) - kept

    # Step: all kept candidates at their values, each one edge later
    proved, step_rounds = fixpoint(args, model, top, kept, order, "step", log, candidates)
    step_dropped = kept - proved

    constants = [key for key in order if key in proved and key in plain]
    with open(args.output, "w") as handle:
        handle.write(f"# {len(constants)} of {len(plain)} candidate bits, {args.scope} scope\n")
        handle.write(f"# base case {ONE_STEP} edge with {' '.join(args.reset_pin)} low, {base_rounds} rounds\n")
        handle.write(f"# induction depth {ONE_STEP}, {step_rounds} rounds, "
                     f"{len(proved) - len(constants)} of {len(guarded)} guarded candidates with them\n")
        for key in constants:
            handle.write(f"{candidates[key]['text']}\n")
    with open(os.path.join(args.work, "guarded.txt"), "w") as handle:
        for key in order:
            if key in proved and key in guarded:
                handle.write(f"{candidates[key]['text']}\n")
    with open(os.path.join(args.work, "dropped.txt"), "w") as handle:
        for key in order:
            if key in base_dropped:
                handle.write(f"base {candidates[key]['text']}\n")
            elif key in step_dropped:
                handle.write(f"step {candidates[key]['text']}\n")
    with open(os.path.join(args.work, "rounds.txt"), "w") as handle:
        handle.write("\n".join(log) + "\n")

    print(f"HOUDINI {len(constants)} of {len(plain)} candidate bits proved constant, "
          f"{len(proved) - len(constants)} of {len(guarded)} guarded ones, {len(base_dropped)} dropped by the "
          f"base case, {len(step_dropped)} by the step, induction depth {ONE_STEP}")
    unproved = []
    for wire in args.require:
        for key in order:
            names = {name for name, _ in candidates[key]["names"]}
            if key in plain and wire in names and key not in proved:
                unproved.append(candidates[key]["signal"])
    if unproved:
        fail(f"required constants not proved: {' '.join(unproved[:8])}")


if __name__ == "__main__":
    main()
