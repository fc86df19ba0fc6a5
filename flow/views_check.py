#!/usr/bin/env python3
# ============================================================================
# views_check.py : abstract and timing models against the netlist
# ============================================================================
import argparse
import re
import sys

# Kit corners of the standard cells: voltage and temperature
CORNERS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
ORDER = ["slow", "typical", "fast"]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
TIE = re.compile(r"\bsg13g2_tie(?:lo|hi)\s+\S+\s*\(\s*\.L_(?:LO|HI)\(([^()]*)\)\s*\)")
BUFFER = re.compile(r"\bsg13g2_buf_\d+\s+\S+\s*\(\s*\.X\(([^()]*)\),\s*\.A\(([^()]*)\)\s*\)")
CONNECTION = re.compile(r"\.\w+\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
ESCAPED = re.compile(r"\\\S+\s")
NAME = re.compile(r"[A-Za-z_]\w*(?:\[\d+\])?")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)

failures = 0


def report(passed, text):
    global failures
    print(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures += 1


def compact(names, limit=12):
    names = sorted(names)
    if not names:
        return "none"
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return " ".join(names[:limit]) + more


def bit_names(name, high, low):
    if high is None:
        return [name]
    step = 1 if low >= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# ============================================================================
# Netlist
# ============================================================================
def read_netlist(path, design):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(design) + r"\b", text, re.M)
    if not start:
        sys.exit(f"FAIL netlist: no module {design} in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    ports = {}
    for direction, high, low, name in DECLARATION.findall(body):
        high = int(high) if high else None
        low = int(low) if low else None
        for bit in bit_names(name, high, low):
            ports[bit] = direction

    # Inputs that reach no pin, and outputs driven by a tie cell. Escaped
    # names are dropped first, since a path inside one can end in a port's name.
    buses = {}
    for bit in ports:
        buses.setdefault(bit.split("[")[0], []).append(bit)
    used = set()
    expressions = CONNECTION.findall(body) + [source for _, source in ASSIGN.findall(body)]
    for expression in expressions:
        for name in NAME.findall(ESCAPED.sub(" ", expression + " ")):
            used.update(buses.get(name, [name]))
    # A port buffer that the placement puts after a tie cell passes the
    # constant on, so the nets after such buffers count as tied too.
    tie_nets = {net.strip() for net in TIE.findall(body)}
    buffers = [(out.strip(), source.strip()) for out, source in BUFFER.findall(body)]
    grown = True
    while grown:
        grown = False
        for out, source in buffers:
            if source in tie_nets and out not in tie_nets:
                tie_nets.add(out)
                grown = True
    tied = set()
    for target, source in ASSIGN.findall(body):
        if source in tie_nets:
            tied.add(target)
    tied |= {net for net in tie_nets if net in ports}
    unloaded = {bit for bit, direction in ports.items() if direction == "input" and bit not in used}
    return ports, unloaded, tied


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"FAIL def: no UNITS and DIEAREA in {path}")


# ============================================================================
# Abstract
# ============================================================================
def check_lef(path, design, die, ports):
    macro = None
    size = None
    pins = {}
    layers_used = set()
    pin = None
    layer = None
    in_macro = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": 0, "layers": set()}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            layers_used.add(layer)
        elif words[0] == "RECT" and pin:
            pins[pin]["shapes"] += 1
            pins[pin]["layers"].add(layer)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

    report(macro == design, f"lef: macro {macro}, expected {design}")
    if size is None:
        report(False, "lef: no SIZE")
    else:
        report(abs(size[0] - die[0]) < 0.001 and abs(size[1] - die[1]) < 0.001,
               f"lef: size {size[0]:.2f} x {size[1]:.2f} um, die {die[0]:.2f} x {die[1]:.2f} um")

    missing = [bit for bit in ports if bit not in pins or pins[bit]["shapes"] == 0]
    supplies = {name for name, value in pins.items() if value["use"] in ("POWER", "GROUND")}
    extra = [name for name in pins if name not in ports and name not in supplies]
    report(not missing and not extra,
           f"lef: {len(ports) - len(missing)} of {len(ports)} ports have a pin shape"
           + (f", missing {compact(missing)}" if missing else "")
           + (f", not in the netlist {compact(extra)}" if extra else ""))

    power = [name for name in supplies if pins[name]["use"] == "POWER"]
    ground = [name for name in supplies if pins[name]["use"] == "GROUND"]
    supply_layers = set().union(*(pins[name]["layers"] for name in supplies)) if supplies else set()
    report(len(power) == 1 and len(ground) == 1 and supply_layers == {"TopMetal1"},
           f"lef: supplies {compact(power)} and {compact(ground)} on {compact(supply_layers)}")
    report("TopMetal2" not in layers_used, "lef: TopMetal2 is left to the chip")
    return supplies


# ============================================================================
# Liberty
# ============================================================================
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            if not stack:
                sys.exit(f"FAIL liberty: unbalanced braces in {path}")
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            close = tokens.index(")", index)
            args = [unquote(value) for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                index = close + 1
        else:
            sys.exit(f"FAIL liberty: cannot read '{token} {following}' in {path}")
    if len(stack) != 1:
        sys.exit(f"FAIL liberty: unbalanced braces in {path}")
    return root


def numbers(group, name):
    return [float(value) for text in group.attributes.get(name, []) for value in text.split(",") if value.strip()]


# An output's own net is counted only in the pin's capacitance, which the top
# adds to its load, so a delay is read at that capacitance and 1 fF more.
def delay_at(table, load):
    values = numbers(table, "values")
    index = numbers(table, "index_1")
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        return None
    step = 0
    while step < len(index) - 2 and load > index[step + 1]:
        step += 1
    low, high = index[step], index[step + 1]
    return values[step] + (values[step + 1] - values[step]) * (load - low) / (high - low)


def read_model(path, design):
    root = parse_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        sys.exit(f"FAIL liberty: {len(libraries)} libraries in {path}")
    library = libraries[0]
    cells = [cell for cell in library.find("cell") if cell.args[:1] == [design]]
    if len(cells) != 1:
        sys.exit(f"FAIL liberty: no cell {design} in {path}")
    cell = cells[0]

    bus_bits = {}
    for kind in library.find("type"):
        high = int(kind.attributes["bit_from"])
        low = int(kind.attributes["bit_to"])
        bus_bits[kind.args[0]] = (high, low)

    # Timing groups by owning pin bit, and every related pin named
    owned = {}
    related = set()
    delays = {}
    pins = set()

    def expand(name):
        if name in bus_bits:
            return bit_names(name, *bus_bits[name])
        return [name]

    def visit_pin(bits, group):
        load = float(group.attributes.get("capacitance", "0")) + 0.001
        for timing in group.find("timing"):
            for bit in bits:
                owned.setdefault(bit, []).append(timing)
            for name in timing.attributes.get("related_pin", "").split():
                related.update(expand(name))
            kind = timing.attributes.get("timing_type", "combinational")
            values = [delay_at(table, load) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall")]
            if None in values:
                sys.exit(f"FAIL liberty: a table of {bits[0]} in {path} has more than one axis")
            if values:
                for bit in bits:
                    key = (bit, timing.attributes.get("related_pin", ""), kind)
                    delays[key] = max(values)

    for group in cell.groups:
        if group.kind == "pin":
            pins.add(group.args[0])
            visit_pin([group.args[0]], group)
        elif group.kind == "bus":
            kind = group.attributes.get("bus_type", group.args[0])
            bits = bit_names(group.args[0], *bus_bits[kind])
            visit_pin(bits, group)
            for member in group.find("pin"):
                pins.add(member.args[0])
                visit_pin([member.args[0]], member)
            if not group.find("pin"):
                pins.update(bits)

    voltage = float(library.attributes.get("nom_voltage", "nan"))
    temperature = float(library.attributes.get("nom_temperature", "nan"))
    return {"pins": pins, "owned": owned, "related": related, "delays": delays,
            "voltage": voltage, "temperature": temperature}


def check_model(corner, model, ports, supplies, unloaded, tied):
    voltage, temperature = CORNERS[corner]
    report(abs(model["voltage"] - voltage) < 1e-6 and abs(model["temperature"] - temperature) < 1e-6,
           f"liberty {corner}: {model['voltage']} V, {model['temperature']} C, "
           f"expected {voltage} V, {temperature} C")

    # OpenSTA writes the supplies as plain inputs, which must carry no arc
    missing = [bit for bit in ports if bit not in model["pins"]]
    extra = [pin for pin in model["pins"] if pin not in ports and pin not in supplies]
    timed = [pin for pin in supplies if pin in model["owned"] or pin in model["related"]]
    extra += timed
    report(not missing and not extra,
           f"liberty {corner}: {len(ports) - len(missing)} of {len(ports)} ports"
           + (f", missing {compact(missing)}" if missing else "")
           + (f", unexpected {compact(extra)}" if extra else ""))

    with_arcs = {bit for bit in ports if bit in model["owned"] or bit in model["related"]}
    exempt = unloaded | tied
    without = [bit for bit in ports if bit not in with_arcs and bit not in exempt]
    needless = [bit for bit in exempt if bit in with_arcs]
    report(not without,
           f"liberty {corner}: {len(with_arcs)} ports with arcs, {len(exempt)} without by design"
           + (f", no arcs on {compact(without)}" if without else ""))
    if needless:
        print(f"NOTE liberty {corner}: arcs on ports expected without: {compact(needless)}")


# Clock to output and the clock tree's insertion must fall from slow to fast
def check_order(models):
    keys = None
    for corner in ORDER:
        clocked = {key for key in models[corner]["delays"]
                   if key[2] in ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")}
        keys = clocked if keys is None else keys & clocked
    for corner in ORDER:
        extra = len([key for key in models[corner]["delays"]
                     if key[2] in ("rising_edge", "falling_edge") and key not in keys])
        if extra:
            report(False, f"order: the {corner} model has {extra} clocked output arcs that another model lacks")

    outputs = [key for key in keys if key[2] in ("rising_edge", "falling_edge")]
    trees = [key for key in keys if key not in outputs]
    for label, group in (("clock to output", outputs), ("clock tree insertion", trees)):
        wrong = []
        ratios = []
        for key in group:
            slow, typical, fast = (models[corner]["delays"][key] for corner in ORDER)
            if not slow > typical > fast > 0:
                wrong.append(f"{key[0]} ({slow:.3f} {typical:.3f} {fast:.3f})")
            elif fast > 0:
                ratios.append(slow / fast)
        worst = max((models["slow"]["delays"][key] for key in group), default=0.0)
        worst_fast = max((models["fast"]["delays"][key] for key in group), default=0.0)
        report(group and not wrong,
               f"order: {label} slow > typical > fast on {len(group) - len(wrong)} of {len(group)} arcs"
               + (f", slow over fast {min(ratios):.2f} to {max(ratios):.2f}" if ratios else "")
               + f", latest {worst:.3f} ns slow and {worst_fast:.3f} ns fast"
               + (f", out of order {compact(wrong, 6)}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description="hand-off views against the netlist")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    args = parser.parse_args()

    files = dict(item.split("=", 1) for item in args.liberty)
    if sorted(files) != sorted(ORDER):
        sys.exit(f"FAIL liberty: need one file for each of {' '.join(ORDER)}")

    ports, unloaded, tied = read_netlist(args.netlist, args.design)
    print(f"NOTE netlist: {len(ports)} ports; without load {compact(unloaded)}; tied {compact(tied)}")
    supplies = check_lef(args.lef, args.design, read_die(args.def_file), ports)

    models = {}
    for corner in ORDER:
        models[corner] = read_model(files[corner], args.design)
        check_model(corner, models[corner], ports, supplies, unloaded, tied)
    check_order(models)

    print(f"CHECK views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
