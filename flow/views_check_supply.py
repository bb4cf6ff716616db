#!/usr/bin/env python3
# ==============================================================================
# views_check_supply.py : supply connections of the power netlist view
# ==============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"""\s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<mark>[()\[\]{},;:.=])
    )""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        if match["comment"]:
            continue
        if match["escaped"]:
            yield match["escaped"][1:]
        else:
            yield match.group(match.lastindex)
    if text[position:].strip():
        raise NetlistError(f"cannot read the end of the file: {text[position:position + 40]!r}")


class Reader:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, "")
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        if token == "":
            raise NetlistError("the file ends inside a statement")
        return token

    # a connection, as its text: empty, a net, a bit, a constant or a concatenation
    def expression(self, closing):
        parts = []
        depth = 0
        while depth or self.peek() != closing:
            token = self.take()
            depth += {"{": 1, "}": -1, "[": 1, "]": -1}.get(token, 0)
            parts.append(token)
        return " ".join(parts)


def read_netlist(path):
    """Module name, ports with direction, and instances as (master, name, {pin: net})."""
    with open(path) as handle:
        reader = Reader(handle.read())
    reader.take("module")
    module = reader.take()
    header = []
    reader.take("(")
    while reader.peek() != ")":
        header.append(reader.take())
        if reader.peek() == ",":
            reader.take()
    reader.take(")")
    reader.take(";")

    directions = {}
    instances = []
    while reader.peek() != "endmodule":
        word = reader.take()
        if word in DECLARATIONS:
            if reader.peek() == "[":
                reader.take("[")
                reader.expression("]")
                reader.take("]")
            while True:
                name = reader.take()
                if word in ("input", "output", "inout"):
                    directions[name] = word
                if reader.take() == ";":
                    break
        elif word == "assign":
            reader.expression(";")
            reader.take(";")
        else:
            name = reader.take()
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression(")")
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            instances.append((word, name, pins))
    reader.take("endmodule")
    if reader.peek() != "":
        raise NetlistError(f"{reader.peek()!r} after endmodule")

    undeclared = [port for port in header if port not in directions]
    if undeclared:
        raise NetlistError(f"ports without a direction: {' '.join(undeclared[:5])}")
    return module, {port: directions[port] for port in header}, instances


def supply_pins(paths):
    """Pins of USE POWER and USE GROUND of every macro in the LEF files, and the blocks."""
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins.setdefault(macro, {})
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and not pin and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not pins:
        raise NetlistError(f"no MACRO in {' '.join(paths)}")
    return pins, blocks


def main():
    parser = argparse.ArgumentParser(description="Every instance of the netlist connects its supply pins.")
    parser.add_argument("netlist")
    parser.add_argument("--plain", required=True, help="netlist without supplies, for the instances and ports")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    args = parser.parse_args()

    problems = []
    try:
        masters, blocks = supply_pins(args.lef)
        module, ports, instances = read_netlist(args.netlist)
        plain_module, plain_ports, plain_instances = read_netlist(args.plain)
    except (NetlistError, OSError) as error:
        sys.exit(f"views_check_supply: FAIL cannot check: {error}")

    # Ports
    for net in (args.power, args.ground):
        if ports.get(net) not in ("inout", "input"):
            problems.append(f"{net} is not a port" if net not in ports else f"{net} is an output port")
    extra = set(ports) - set(plain_ports) - {args.power, args.ground}
    missing = set(plain_ports) - set(ports)
    if module != plain_module or extra or missing:
        problems.append(f"module {module} has {len(missing)} ports fewer and {len(extra)} more than "
                        f"{plain_module} of the plain netlist ({' '.join(sorted(missing | extra)[:5])})")

    # Instances
    names = {name for master, name, pins in instances}
    plain_names = {name for master, name, pins in plain_instances}
    lost = sorted(plain_names - names)
    added = sorted(names - plain_names)
    if lost:
        problems.append(f"{len(lost)} instances of the plain netlist missing ({' '.join(lost[:3])})")
    if added:
        problems.append(f"{len(added)} instances not in the plain netlist ({' '.join(added[:3])})")

    # Supply pins
    nets = {"POWER": args.power, "GROUND": args.ground}
    connected = {args.power: 0, args.ground: 0}
    open_pins = []
    wrong = []
    unknown = set()
    for master, name, pins in instances:
        if master not in masters:
            unknown.add(master)
            continue
        for pin, use in masters[master].items():
            net = pins.get(pin, "")
            if not net:
                open_pins.append(f"{name}/{pin}")
            elif net != nets[use]:
                wrong.append(f"{name} connects {pin} to {net}")
            else:
                connected[net] += 1
    if unknown:
        problems.append(f"no LEF for {len(unknown)} masters ({' '.join(sorted(unknown)[:5])})")
    if open_pins:
        problems.append(f"{len(open_pins)} supply pins unconnected ({' '.join(open_pins[:5])})")
    if wrong:
        problems.append(f"{len(wrong)} supply pins on another net ({'; '.join(wrong[:3])})")
    if not instances:
        problems.append("no instance")

    for problem in problems:
        print(f"views_check_supply: {problem}")
    macros = sum(1 for master, name, pins in instances if master in blocks)
    summary = (f"{len(ports)} ports, {len(instances)} instances ({macros} of CLASS BLOCK), "
               f"{connected[args.power]} {args.power} and {connected[args.ground]} {args.ground} pins connected, "
               f"{len(open_pins)} unconnected")
    if problems:
        sys.exit(f"views_check_supply: FAIL {args.netlist}: {summary}")
    print(f"views_check_supply: {args.netlist.split('/')[-1]} {summary}")


if __name__ == "__main__":
    main()
