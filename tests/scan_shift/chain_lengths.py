"""Trace the top's scan chains through both levels' netlists.

Prints one simulator define a chain: the number of rising-edge registers
between scan_in[j] and scan_out[j], which is the shift delay in cycles, and
whether the path inverts. Falling-edge registers are counted apart, because
one that follows the input pin adds no cycle.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf)\w*")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)\w*")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(d|ed)f\w*")
FALLING_FLOP = re.compile(r"sky130_fd_sc_hd__(dfrtn|dfxbn|dfbbn|sdfbbn)\w*")


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)

    def bits(self, signal):
        if signal in self.widths:
            high, low = self.widths[signal]
            step = -1 if high >= low else 1
            return [f"{signal}[{index}]" for index in range(high, low + step, step)]
        return [signal]


def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [normal(token) for token in TOKEN.findall(text)]
    modules = {}
    position = 0

    def expression(position):
        """Signal bits of one connection, MSB first."""
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = expression(position)
                bits.extend(part)
            return bits, position + 1
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            position += 3
            return [f"{name}[{index}]"], position
        return [name], position

    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = expression(position + 1)
            position += 1
            right, position = expression(position)
            for target, source in zip(left, right):
                module.aliases[source].append(target)
            position += 1
        else:
            master = token
            instance = tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = expression(position)
                    position += 1
                else:
                    position += 1
            position += 2
            module.cells[instance] = (master, pins)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    module.loads[bit].append((instance, pin, offset, len(bits)))
    return modules


def endpoints(module, net, inverted, seen):
    """Scan endpoints reached from a net through buffers and inverters."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    for alias in module.aliases.get(net, []):
        found += endpoints(module, alias, inverted, seen)
    if net.startswith("scan_out") and module.ports.get(net.split("[")[0]) == "output":
        found.append(("port", net, None, inverted))
    for instance, pin, offset, width in module.loads.get(net, []):
        master, pins = module.cells[instance]
        if pin in OUTPUTS:
            continue
        if SCAN_FLOP.fullmatch(master) and pin == "SCD" and pins.get("Q"):
            found.append(("flop", instance, pins["Q"][0], inverted))
        elif FALLING_FLOP.fullmatch(master) and pin == "D":
            found.append(("falling", instance, pins["Q"][0], inverted))
        elif PASS_THROUGH.fullmatch(master) and pin == "A" and pins.get("X"):
            found += endpoints(module, pins["X"][0], inverted, seen)
        elif INVERTING.fullmatch(master) and pin == "A" and pins.get("Y"):
            found += endpoints(module, pins["Y"][0], not inverted, seen)
        elif master in MODULES and pin.startswith("scan_in"):
            bit = width - 1 - offset
            found.append(("block", instance, f"{pin}[{bit}]" if width > 1 else pin, inverted))
    return found


def trace(module, start, inverted=False, path="track_core"):
    """Follow a chain from a net to an output port: rising, falling, inversion, port."""
    rising = falling = 0
    net = start
    for _ in range(1000000):
        found = endpoints(module, net, inverted, set())
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            sys.exit(f"chain_lengths: {module.name} net {net} reaches {names}, not one scan endpoint")
        kind, name, output, inverted = found[0]
        if kind == "port":
            return rising, falling, inverted, name
        if path == "track_core" and rising + falling == 0 and kind != "falling":
            sys.exit(f"chain_lengths: {start} feeds {name} first, not a falling-edge register")
        if name in VISITED[path]:
            sys.exit(f"chain_lengths: {path}/{name} is reached twice")
        if kind == "flop":
            rising += 1
            VISITED[path].add(name)
            net = output
        elif kind == "falling":
            falling += 1
            VISITED[path].add(name)
            net = output
        else:
            master, pins = module.cells[name]
            inner = MODULES[master]
            inner_rising, inner_falling, inverted, port = trace(inner, output, inverted, f"{path}/{name}")
            rising += inner_rising
            falling += inner_falling
            net = flatten(pins, port)
    sys.exit(f"chain_lengths: {module.name} chain from {start} does not end")


def flatten(pins, port):
    name, _, index = port.partition("[")
    bits = pins[name]
    if not index:
        return bits[0]
    return bits[len(bits) - 1 - int(index.rstrip("]"))]


MODULES = {}
VISITED = defaultdict(set)


def scan_registers(module):
    return {name for name, (master, _) in module.cells.items()
            if SCAN_FLOP.fullmatch(master) or FALLING_FLOP.fullmatch(master)}


def check_coverage(module, path):
    """Every scan register of every level lies on a chain."""
    missing = sorted(scan_registers(module) - VISITED[path])
    if missing:
        sys.exit(f"chain_lengths: {len(missing)} scan registers of {path} on no chain, such as {missing[0]}")
    count = len(VISITED[path])
    for name, (master, _) in module.cells.items():
        if master in MODULES:
            count += check_coverage(MODULES[master], f"{path}/{name}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()
    MODULES.update(parse(arguments.block))
    top = parse(arguments.top)["track_core"]
    chain_lines = []
    for chain in range(arguments.chains):
        rising, falling, inverted, port = trace(top, f"scan_in[{chain}]")
        if port != f"scan_out[{chain}]":
            sys.exit(f"chain_lengths: scan_in[{chain}] ends at {port}")
        print(f"chain_lengths: chain {chain}: {rising} rising-edge and {falling} falling-edge registers"
              f"{', inverted' if inverted else ''}", file=sys.stderr)
        chain_lines.append(f"-DSCAN_CYCLES_{chain}={rising} -DSCAN_INVERTED_{chain}={int(inverted)} -DSCAN_FALLING_{chain}={falling}")

    total = check_coverage(top, "track_core")
    print(f"chain_lengths: all {total} scan registers of both levels on the chains", file=sys.stderr)
    print(" ".join(chain_lines))


if __name__ == "__main__":
    main()
