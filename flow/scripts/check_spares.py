#!/usr/bin/env python3
"""Spare cells of one level's final layout against the level's spare plan."""

import argparse
import json
import pathlib
import re
import sys
from collections import Counter, defaultdict

KIT = "sky130_fd_sc_hd__"
# Flip-flops of every kind. Latches (dl*) and latch-based clock gates are not counted.
REGISTER = re.compile(r"sky130_fd_sc_hd__\w*df\w*")
# A spare register's active-low set and reset are held inactive on the high tie.
HIGH_PINS = ("RESET_B", "SET_B")
PLACED = ("PLACED", "FIXED")
ROTATED = ("E", "W", "FE", "FW")
SUPPLY_USES = ("POWER", "GROUND")
FINDING_KINDS = ("read", "count", "placement", "master", "input", "output", "distance")


class Unread(Exception):
    """An input that is missing or not understood."""


def plain(name):
    """A name without the escapes of either file, so that DEF and netlist names compare."""
    return re.sub(r"\\(.)", r"\1", name.strip())


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unread(f"cannot read the {what} {path}: {error.strerror}")


# Cell library

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.buses = {}

    def pin(self, name):
        """[direction, use] of a pin, a bus bit falling back to its bus."""
        return self.pins.get(name) or self.buses.get(name.split("[")[0])


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                macro = None
            elif words[0] == "SIZE":
                try:
                    macro.size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unread(f"{path}:{number}: SIZE of {macro.name} not understood")
            elif words[0] == "PIN" and len(words) == 2:
                pin = plain(words[1])
                macro.pins[pin] = [None, "SIGNAL"]
                if "[" in pin:
                    macro.buses.setdefault(pin.split("[")[0], macro.pins[pin])
            elif pin and words[0] == "END" and len(words) == 2 and plain(words[1]) == pin:
                pin = None
            elif pin and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                macro.pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
    return macros


# DEF

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.components = {}
        self.pins = {}
        self.nets = {}


def def_statements(lines, what, path):
    """Statements of a DEF section, each as its words, from '-' to ';'."""
    words = []
    for number, line in lines:
        for word in line.split():
            if not words and word != "-":
                raise Unread(f"{path}:{number}: {what} line not understood: {line.strip()[:80]}")
            if word == ";":
                yield number, words
                words = []
            else:
                words.append(word)
    if words:
        raise Unread(f"{path}: last {what} statement has no end")


def component(number, words, path):
    if len(words) < 3:
        raise Unread(f"{path}:{number}: component statement not understood")
    name, master = plain(words[1]), words[2]
    status, origin, orient = "UNPLACED", None, None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            status = words[index + 1]
            if status != "UNPLACED":
                place = words[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    raise Unread(f"{path}:{number}: location of {name} not understood")
                try:
                    origin = (int(place[1]), int(place[2]))
                except ValueError:
                    raise Unread(f"{path}:{number}: location of {name} not understood")
                orient = place[4]
    return name, (master, status, origin, orient)


def pin_statement(number, words, path):
    name = plain(words[1]) if len(words) > 1 else None
    if name is None:
        raise Unread(f"{path}:{number}: pin statement not understood")
    direction = None
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION" and words[index - 1] == "+":
            direction = words[index + 1]
    return name, direction


def read_nets(lines, path):
    """Connections of every net. The routing after the first '+' is passed over."""
    nets = {}
    name = None
    routing = False
    group = None
    for number, line in lines:
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
            continue
        for word in line.split():
            if name is None:
                if word == "-":
                    name = ""
                    continue
                raise Unread(f"{path}:{number}: net line not understood: {line.strip()[:80]}")
            if name == "":
                name = plain(word)
                nets[name] = []
                continue
            if group is not None:
                if word == ")":
                    if len(group) < 2:
                        raise Unread(f"{path}:{number}: connection of net {name} not understood")
                    nets[name].append((plain(group[0]), plain(group[1])))
                    group = None
                elif word != "+" and word != "SYNTHESIZED":
                    group.append(word)
            elif word == "(":
                group = []
            elif word == ";":
                name = None
            elif word == "+":
                if not line.rstrip().endswith(";"):
                    routing = True
                name = None
                break
            else:
                raise Unread(f"{path}:{number}: net {name} has '{word}' among its connections")
    if name is not None or group is not None:
        raise Unread(f"{path}: last net statement has no end")
    return nets


def read_def(path):
    layout = Layout()
    sections = defaultdict(list)
    counts = {}
    section = None
    for number, line in enumerate(read_text(path, "DEF").splitlines(), 1):
        words = line.split()
        if section:
            if words[:2] == ["END", section]:
                section = None
            else:
                sections[section].append((number, line))
            continue
        try:
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                layout.design = plain(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                layout.units = int(words[3])
            elif words[:1] and words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                section = words[0]
                counts[section] = int(words[1])
        except ValueError:
            raise Unread(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if section:
        raise Unread(f"{path}: section {section} has no end")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in counts:
            raise Unread(f"{path}: no {name} section")
    if layout.design is None or layout.units is None:
        raise Unread(f"{path}: no DESIGN or UNITS line")

    for number, words in def_statements(sections["COMPONENTS"], "component", path):
        name, value = component(number, words, path)
        layout.components[name] = value
    for number, words in def_statements(sections["PINS"], "pin", path):
        name, direction = pin_statement(number, words, path)
        layout.pins[name] = direction
    layout.nets = read_nets(sections["NETS"], path)
    for name, found in (("COMPONENTS", layout.components), ("PINS", layout.pins), ("NETS", layout.nets)):
        if len(found) != counts[name]:
            raise Unread(f"{path}: {len(found)} entries read in {name}, which declares {counts[name]}")
    return layout


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S")


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def read_netlist(path, top):
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    modules = {}
    module = None

    def context():
        return " ".join(tokens[max(position - 6, 0):position])

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unread(f"{path}: netlist ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unread(f"{path}: '{expected}' expected, '{token}' found after {context()}")
        position += 1
        return token

    def name():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise Unread(f"{path}: '{token}' is no name, at {context()}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def index():
        value = take()
        if not value.isdigit():
            raise Unread(f"{path}: '{value}' is no bit index")
        return int(value)

    def expression():
        """Bits of a connection, most significant first, with None for a constant bit."""
        token = peek()
        if token is None:
            raise Unread(f"{path}: netlist ends inside a connection")
        if token == "{":
            take()
            bits = []
            while peek() != "}":
                bits += expression()
                if peek() == ",":
                    take()
            take("}")
            return bits
        if "'" in token:
            take()
            width = token.split("'")[0]
            return [None] * (int(width) if width else 1)
        token = name()
        if peek() == "[":
            take()
            high = index()
            low = high
            if peek() == ":":
                take()
                low = index()
            take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        if token in module.widths:
            high, low = module.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Netlist(name())
            modules[module.name] = module
            while take() != ";":
                pass
        elif module is None:
            raise Unread(f"{path}: '{token}' outside a module")
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take()
                high = index()
                take(":")
                width = (high, index())
                take("]")
            while True:
                declared = name()
                if width:
                    module.widths[declared] = width
                if token != "wire":
                    module.ports[declared] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Unread(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.aliases += zip(left, right)
        else:
            if peek() == "#":
                raise Unread(f"{path}: parameters of {token} not understood")
            master = token[1:] if token.startswith("\\") else token
            instance = name()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = name()
                take("(")
                pins[pin] = [] if peek() == ")" else expression()
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            if instance in module.instances:
                raise Unread(f"{path}: instance {instance} stands twice")
            module.instances[instance] = (master, pins)
    if module is not None:
        raise Unread(f"{path}: module {module.name} has no endmodule")
    if top not in modules:
        raise Unread(f"{path}: no module {top}")
    return modules[top]


# Connectivity, the same for both views

class View:
    """Instances with their masters and the pins on every net."""

    def __init__(self, name):
        self.name = name
        self.masters = {}
        self.pin_nets = defaultdict(dict)
        self.net_pins = defaultdict(list)
        self.input_ports = set()
        self.port_nets = set()

    def connect(self, instance, pin, net):
        self.pin_nets[instance][pin] = net
        self.net_pins[net].append((instance, pin))


def def_view(layout):
    view = View("DEF")
    for name, (master, _, _, _) in layout.components.items():
        view.masters[name] = master
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                view.port_nets.add(net)
                if layout.pins.get(pin) == "INPUT":
                    view.input_ports.add(net)
            elif instance != "*":
                view.connect(instance, pin, net)
    return view


def netlist_view(netlist):
    view = View("netlist")
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if left is not None and right is not None and root(left) != root(right):
            parent[root(left)] = root(right)
    for name, direction in netlist.ports.items():
        bits = [name]
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        for bit in bits:
            view.port_nets.add(root(bit))
            if direction == "input":
                view.input_ports.add(root(bit))
    for name, (master, pins) in netlist.instances.items():
        view.masters[name] = master
        for pin, bits in pins.items():
            for offset, bit in enumerate(bits):
                if bit is None:
                    continue
                view.connect(name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]", root(bit))
    return view


# Checks

class Check:
    def __init__(self, plan, macros):
        self.plan = plan
        self.macros = macros
        self.findings = []

    def fail(self, kind, message):
        self.findings.append((kind, message))

    def drives(self, view, instance, pin):
        """True, False, or None where the master or pin is not in the library."""
        macro = self.macros.get(view.masters.get(instance))
        found = macro.pin(pin) if macro else None
        if found is None or found[0] is None:
            return None
        return found[0] in ("OUTPUT", "INOUT")

    def other_pins(self, view, net, instance, pin):
        return [(name, other) for name, other in view.net_pins.get(net, []) if (name, other) != (instance, pin)]


def read_plan(path):
    try:
        plan = json.loads(read_text(path, "plan"))
    except json.JSONDecodeError as error:
        raise Unread(f"the plan {path} is not JSON: {error}")
    problems = []
    if not isinstance(plan, dict):
        raise Unread(f"the plan {path} is no JSON object")
    if not isinstance(plan.get("prefix"), str) or not re.fullmatch(r"[A-Za-z_]\w*", plan.get("prefix", "")):
        problems.append("prefix is missing or no plain name")
    kinds = plan.get("kinds")
    if not isinstance(plan.get("tie_cell"), str):
        problems.append("tie_cell is missing")
    if not isinstance(kinds, dict) or not kinds:
        problems.append("kinds is missing or empty")
        kinds = {}
    for kind, cells in kinds.items():
        if not isinstance(cells, dict) or not cells:
            problems.append(f"kind {kind} is no table of cells")
            continue
        if plan.get("tie_cell") in cells:
            problems.append(f"the tie cell {plan['tie_cell']} stands among the cells of kind {kind}")
        for master, count in cells.items():
            if not master.startswith(KIT):
                problems.append(f"kind {kind}: cell {master} is not of the {KIT} library")
            if not isinstance(count, int) or isinstance(count, bool) or count < 1:
                problems.append(f"kind {kind}: cell {master} has count {count!r}, not a whole number of at least 1")
    groups = plan.get("groups")
    if not isinstance(groups, dict) or not groups:
        problems.append("groups is missing or no table of group names and kinds")
        groups = {}
    for group, kind in groups.items():
        if kind not in kinds:
            problems.append(f"group {group} is of kind {kind!r}, which kinds lacks")
    masters = list(dict.fromkeys(master for cells in kinds.values() if isinstance(cells, dict) for master in cells))
    reach = plan.get("reach_um")
    if not isinstance(reach, dict) or set(reach) != set(masters):
        shown = sorted(set(masters) ^ set(reach or {})) if isinstance(reach, dict) else reach
        problems.append(f"reach_um must give exactly one reach for each planned type ({shown!r} differ)")
    else:
        for master, distance in reach.items():
            if not isinstance(distance, (int, float)) or isinstance(distance, bool) or distance <= 0:
                problems.append(f"reach_um of {master} is {distance!r}, not a positive number")
    if problems:
        raise Unread(f"the plan {path}: " + "; ".join(problems))

    # cells of each group, and the reach of each type
    plan["cells_of"] = {group: dict(kinds[kind]) for group, kind in groups.items()}
    plan["spare_cells"] = masters
    plan["limit_of"] = dict(reach)
    plan["planned"] = {master: sum(cells.get(master, 0) for cells in plan["cells_of"].values())
                       for master in masters}
    return plan


def spare_names(plan):
    """Planned instance name: (group, master), tie cells included."""
    names = {}
    for group in plan["groups"]:
        for master, count in plan["cells_of"][group].items():
            for number in range(count):
                names[f"{plan['prefix']}_{group}_{master[len(KIT):]}_{number}"] = (group, master)
        names[f"{plan['prefix']}_{group}_tie"] = (group, plan["tie_cell"])
    return names


def center(layout, macros, name):
    master, status, origin, orient = layout.components[name]
    size = macros[master].size
    if orient in ROTATED:
        size = size[::-1]
    return (origin[0] / layout.units + size[0] / 2, origin[1] / layout.units + size[1] / 2)


def check_connections(check, view, names, used):
    plan = check.plan
    tie = plan["tie_cell"]
    for group in plan["groups"]:
        tie_name = f"{plan['prefix']}_{group}_tie"
        nets = {"LO": f"{plan['prefix']}_{group}_lo", "HI": f"{plan['prefix']}_{group}_hi"}
        if tie_name in view.masters:
            for pin, net in nets.items():
                found = view.pin_nets.get(tie_name, {}).get(pin)
                if found != net:
                    check.fail("input", f"{view.name}: {tie_name} {pin} is on {found}, not {net}")
        for pin, net in nets.items():
            drivers = [(name, other) for name, other in view.net_pins.get(net, [])
                       if check.drives(view, name, other) is not False]
            if drivers != [(tie_name, pin)] or net in view.input_ports:
                shown = ", ".join(f"{instance}/{other}" for instance, other in drivers[:3]) or "nothing"
                port = " and an input port" if net in view.input_ports else ""
                check.fail("input", f"{view.name}: {net} is driven by {shown}{port}, not by {tie_name}/{pin} alone")

    for name, (group, master) in names.items():
        if master == tie or name not in view.masters:
            continue
        if name in used:
            check_used(check, view, name, master, used[name])
            continue
        macro = check.macros[master]
        low, high = f"{plan['prefix']}_{group}_lo", f"{plan['prefix']}_{group}_hi"
        connected = view.pin_nets.get(name, {})
        for pin, (direction, use) in sorted(macro.pins.items()):
            if use in SUPPLY_USES:
                continue
            net = connected.get(pin)
            if direction == "OUTPUT":
                loads = check.other_pins(view, net, name, pin) if net else []
                if loads or (net and net in view.port_nets):
                    shown = ", ".join(f"{instance}/{other}" for instance, other in loads[:3])
                    check.fail("output", f"{view.name}: {name} {pin} drives {net} ({shown or 'a port'})")
            elif direction != "INPUT":
                check.fail("input", f"{view.name}: {name} {pin} is {direction}, which the check does not handle")
            elif net is None:
                check.fail("input", f"{view.name}: {name} {pin} is floating")
            elif use == "CLOCK":
                drivers = [(instance, other) for instance, other in view.net_pins.get(net, [])
                           if check.drives(view, instance, other) and view.masters.get(instance) != tie]
                if not drivers and net not in view.input_ports:
                    check.fail("input", f"{view.name}: {name} {pin} is on {net}, which has no driver but a tie cell")
            else:
                wanted = high if pin in HIGH_PINS else low
                if net != wanted:
                    check.fail("input", f"{view.name}: {name} {pin} is on {net}, not {wanted}")
        for pin in sorted(connected):
            if macro.pin(pin) is None:
                check.fail("input", f"{view.name}: {name} has a pin {pin} that {master} does not have")


# A used spare has exactly the change's nets on its pins, and its output drives a load.
def check_used(check, view, name, master, change):
    if change["master"] != master:
        check.fail("master", f"{view.name}: the change puts a {change['master']} on {name}, a {master}")
    connected = {pin: net for pin, net in view.pin_nets.get(name, {}).items()
                 if check.macros[master].pin(pin) and check.macros[master].pin(pin)[1] not in SUPPLY_USES}
    wanted = {pin: plain(net) for pin, net in change["pins"].items()}
    for pin in sorted(set(connected) | set(wanted)):
        if connected.get(pin) != wanted.get(pin):
            check.fail("input", f"{view.name}: used spare {name} {pin} is on {connected.get(pin)}, "
                                f"the change puts it on {wanted.get(pin)}")
    for pin, (direction, use) in check.macros[master].pins.items():
        if direction == "OUTPUT":
            net = connected.get(pin)
            if not net or not (check.other_pins(view, net, name, pin) or net in view.port_nets):
                check.fail("output", f"{view.name}: used spare {name} {pin} drives nothing")


def read_used(path):
    """The change's used spares: name to master and pin nets."""
    try:
        data = json.loads(read_text(path, "list of used spares"))
        spares = data["spares"]
        if not isinstance(spares, dict) or not spares:
            raise Unread(f"{path} lists no used spares")
        for name, change in spares.items():
            if not isinstance(change.get("master"), str) or not isinstance(change.get("pins"), dict):
                raise Unread(f"{path}: {name} has no master or pins")
        return {plain(name): change for name, change in spares.items()}
    except (ValueError, KeyError, AttributeError) as error:
        raise Unread(f"{path} not understood: {error}")


def check_instances(check, layout, netlist, names):
    """Counts, masters and placement, and the placed spares by master."""
    plan = check.plan
    prefix = plan["prefix"] + "_"
    for view_name, masters in (("DEF", {name: value[0] for name, value in layout.components.items()}),
                               ("netlist", {name: value[0] for name, value in netlist.instances.items()})):
        extra = sorted(name for name in masters if name.startswith(prefix) and name not in names)
        if extra:
            check.fail("count", f"{view_name}: instances with the prefix {plan['prefix']} beyond the plan: "
                                f"{len(extra)}, such as {', '.join(extra[:3])}")
        for name, (group, master) in names.items():
            if name not in masters:
                check.fail("count", f"{view_name}: {name} is missing")
            elif masters[name] != master:
                check.fail("master", f"{view_name}: {name} is a {masters[name]}, not a {master}")

    placed = defaultdict(list)
    for name, (group, master) in names.items():
        if name not in layout.components:
            continue
        found, status, _, _ = layout.components[name]
        if status not in PLACED:
            check.fail("placement", f"DEF: {name} is {status}")
        elif found == master:
            placed[master].append((name, group, center(layout, check.macros, name)))
    return placed


def check_distances(check, layout, names, placed, judged=True):
    """Farthest register from the nearest spare of each master."""
    registers = []
    for name, (master, status, _, _) in layout.components.items():
        if name in names or name.startswith(check.plan["prefix"] + "_") or not REGISTER.fullmatch(master):
            continue
        if status not in PLACED:
            check.fail("placement", f"DEF: register {name} is {status}, so its distance is unknown")
        elif master not in check.macros or check.macros[master].size is None:
            check.fail("read", f"register master {master} has no size in the LEF")
        else:
            registers.append((name, center(layout, check.macros, name)))
    if not registers:
        check.fail("read", "DEF: no placed registers")
        return registers, {}

    farthest = {}
    for master in check.plan["spare_cells"]:
        spares = placed.get(master, [])
        if not spares:
            check.fail("distance", f"no placed spare {master}, so no distance")
            continue
        worst = None
        for register, (x, y) in registers:
            distance, group = min((abs(x - spot[0]) + abs(y - spot[1]), group) for _, group, spot in spares)
            if worst is None or distance > worst[0]:
                worst = (distance, register, group)
        farthest[master] = worst
        if judged and worst[0] > check.plan["limit_of"][master]:
            check.fail("distance", f"register {worst[1]} is {worst[0]:.1f} um from the nearest {master}, "
                                   f"in group {worst[2]}, above {check.plan['limit_of'][master]} um")
    return registers, farthest


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def run(args, lines):
    plan = read_plan(args.plan)
    kinds = Counter(plan["groups"].values())
    lines.append(f"Plan {args.plan}: prefix {plan['prefix']}, {len(plan['groups'])} groups ("
                 + ", ".join(f"{count} of kind {kind} with {sum(plan['kinds'][kind].values())} spares"
                             for kind, count in kinds.items())
                 + f"), each with a {plan['tie_cell']}; a reach for each of {len(plan['spare_cells'])} types")
    macros = read_lef(args.lef)
    check = Check(plan, macros)
    for master in plan["spare_cells"] + [plan["tie_cell"]]:
        if master not in macros or macros[master].size is None:
            raise Unread(f"the plan's {master} is not in the LEF {' '.join(args.lef)}")

    layout = read_def(args.def_file)
    netlist = read_netlist(args.netlist, layout.design)
    lines.append(f"DEF {args.def_file}: design {layout.design}, {len(layout.components)} components, "
                 f"{len(layout.nets)} nets")
    lines.append(f"Netlist {args.netlist}: {len(netlist.instances)} instances")
    names = spare_names(plan)
    used = read_used(args.used) if args.used else {}
    unknown = sorted(name for name in used if name not in names)
    if unknown:
        raise Unread(f"the change uses spares that the plan does not have: {', '.join(unknown[:3])}")
    placed = check_instances(check, layout, netlist, names)
    for view in (def_view(layout), netlist_view(netlist)):
        check_connections(check, view, names, used)
    # After a change only the spares it left count toward the reach, which is then a figure.
    remaining = {master: [spare for spare in spares if spare[0] not in used] for master, spares in placed.items()}
    registers, farthest = check_distances(check, layout, names, remaining, judged=not used)

    # counts by master
    in_def = Counter(master for name, (group, master) in names.items()
                     if layout.components.get(name, (None,))[0] == master)
    in_netlist = Counter(master for name, (group, master) in names.items()
                         if netlist.instances.get(name, (None,))[0] == master)
    rows = []
    planned = dict(plan["planned"], **{plan["tie_cell"]: len(plan["groups"])})
    for master, count in planned.items():
        rows.append((master[len(KIT):] if master.startswith(KIT) else master, count,
                     in_def[master], in_netlist[master], len(placed[master])))
    lines += ["", "Spare cells by type, the tie cell last"]
    lines += table(("Type", "Planned", "In DEF", "In netlist", "Placed"), rows)

    # group positions
    members = defaultdict(list)
    for spares in placed.values():
        for _, group, spot in spares:
            members[group].append(spot)
    rows = []
    for group in plan["groups"]:
        spots = members[group]
        if spots:
            rows.append((group, len(spots), f"{sum(x for x, _ in spots) / len(spots):.1f}",
                         f"{sum(y for _, y in spots) / len(spots):.1f}"))
        else:
            rows.append((group, 0, "-", "-"))
    lines += ["", "Groups: placed cells and the mean of their centers (um)"]
    lines += table(("Group", "Cells", "X", "Y"), rows)

    # distances
    lines += ["", f"Distance from each of the {len(registers)} registers (masters {REGISTER.pattern}, latches not "
                  f"counted) to the nearest spare of each type, Manhattan between cell centers"]
    if used:
        lines[-1] += f"; the {len(used)} spares that the change uses left out, and the plan's limits not judged"
    rows = []
    for master in plan["spare_cells"]:
        worst = farthest.get(master)
        limit = plan["limit_of"][master]
        if not worst:
            rows.append((master[len(KIT):], "-", limit, "-", "-", "no spare"))
            continue
        verdict = "not judged" if used else ("over" if worst[0] > limit else "within")
        rows.append((master[len(KIT):], f"{worst[0]:.1f}", limit, worst[1], worst[2], verdict))
    lines += table(("Type", "Farthest (um)", "Reach (um)", "Register", "Nearest group", "Verdict"), rows)

    if used:
        by_master = Counter(change["master"] for change in used.values())
        rows = [(master[len(KIT):], by_master[master], len(placed[master]) - by_master[master])
                for master in plan["spare_cells"]]
        lines += ["", f"Spares that the change uses ({len(used)}) and those left, by type"]
        lines += table(("Type", "Used", "Left"), rows)
    spares = sum(len(placed[master]) for master in plan["spare_cells"])
    if farthest:
        master, worst = max(farthest.items(), key=lambda item: item[1][0] / plan["limit_of"][item[0]])
        reach = (f"farthest register {worst[0]:.1f} um from a spare {master[len(KIT):]} "
                 f"(reach {plan['limit_of'][master]:g} um)")
    else:
        reach = "no distance"
    lines += ["", f"spare summary: {spares} of {len(names) - len(plan['groups'])} spares placed in "
                  f"{len(plan['groups'])} groups, {f'{len(used)} used by the change, ' if used else ''}{reach}"]
    # The exit summary reads this line: a reach left unjudged must not read as met.
    if used:
        lines.append(f"spare reach: not judged, the {len(used)} spares that the change uses are left out")
    elif len(farthest) == len(plan["spare_cells"]):
        over = [master for master, worst in farthest.items() if worst[0] > plan["limit_of"][master]]
        lines.append(f"spare reach: judged, {len(plan['spare_cells']) - len(over)} of {len(plan['spare_cells'])} "
                     f"types within their reach")
    else:
        lines.append("spare reach: not measured for every type")
    return check.findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--plan", required=True, help="the level's spares.json")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, and the macros' LEF for a top level")
    parser.add_argument("--output", required=True, help="report")
    parser.add_argument("--used", help="the change's used spares (JSON of each spare's master and pin nets)")
    args = parser.parse_args()

    lines = [f"Spare cells of {args.def_file}", ""]
    try:
        findings = run(args, lines)
    except Unread as error:
        findings = [("read", str(error))]
        lines += ["", "spare summary: not measured, an input was not read"]
    if findings:
        lines += ["", "Findings:"] + [f"  {kind}: {message}" for kind, message in findings]
        kinds = Counter(kind for kind, _ in findings)
        lines.append("spare check: FAIL (" + ", ".join(f"{kinds[kind]} {kind}" for kind in FINDING_KINDS
                                                       if kinds[kind]) + ")")
    else:
        lines.append("spare check: PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.output).write_text(text)
    except OSError as error:
        sys.exit(f"spare check: FAIL (cannot write {args.output}: {error.strerror})")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
