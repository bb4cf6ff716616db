#!/usr/bin/env python3
# ==============================================================================
# eco_compare.py : ECO layout against its base, cells, clocks and wires
# ==============================================================================

import argparse
import re
import sys

FILL = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")
CLOCK_CELL = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|clkdlybuf\w*)_\d+$")
GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
CLOCK_PORTS = ("clk", "pclk")

failures = []


def fail(message):
    failures.append(message)
    print(f"eco_compare: FAIL {message}")


def pieces(count):
    return f"{count} segment{'' if count == 1 else 's'}"


def stop(message):
    print(f"eco_compare: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def read_placement(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match:
                name, master, status, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if not cells:
        stop(f"no placed components in {path}")
    return cells


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for master, name, body in re.findall(r"\n\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        if FILL.match(master):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.replace("\\", "")] = (master, pins)
    if not instances:
        stop(f"no cells in {path}")
    return instances


# Routed wires of every net, each as a set of pieces: a segment between two
# points (with their extensions), a via at a point, or a patch. The order of
# the pieces and the way DEF groups them into paths do not matter.
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def clean(name):
    return name.replace("\\", "")


def route_pieces(tokens, index, pieces, net):
    while True:
        layer = tokens[index]
        index += 1
        rule = ""
        if tokens[index] == "TAPER":
            rule = "TAPER"
            index += 1
        elif tokens[index] == "TAPERRULE":
            rule = "TAPERRULE " + tokens[index + 1]
            index += 2
        if tokens[index] == "STYLE":
            rule += " STYLE " + tokens[index + 1]
            index += 2
        point = None
        alone = True
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise ValueError(f"net {net}: point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                current = (x, y, int(values[2]) if len(values) == 3 else -1)
                if point is not None:
                    pieces.add(("segment", layer, rule) + tuple(sorted((point, current))))
                    alone = False
                point = current
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError(f"net {net}: patch {' '.join(tokens[index:index + 7])}")
                pieces.add(("patch", layer, point[:2], tuple(int(value) for value in tokens[index + 2:index + 6])))
                alone = False
                index += 7
            elif token == "MASK":
                layer += " MASK " + tokens[index + 1]
                index += 2
            elif token == "VIRTUAL":
                raise ValueError(f"net {net}: virtual point")
            else:
                if point is None or token in ROUTING or token.startswith(("(", ")")):
                    raise ValueError(f"net {net}: {token} where a via was expected")
                pieces.add(("via", token, rule, point[:2]))
                layer = f"{layer}/{token}"
                alone = False
                index += 1
        if alone:
            pieces.add(("point", layer, rule, point))
        if tokens[index] != "NEW":
            return index
        index += 1


def parse_net(tokens):
    if tokens[0] != "-" or tokens[-1] != ";":
        raise ValueError(f"net entry {' '.join(tokens[:4])} ...")
    name = clean(tokens[1])
    index = 2
    pins = set()
    while tokens[index] == "(":
        end = tokens.index(")", index)
        pins.add((clean(tokens[index + 1]), clean(tokens[index + 2])))
        index = end + 1
    pieces = set()
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ValueError(f"net {name}: {tokens[index]} where + was expected")
        keyword = tokens[index + 1]
        if keyword in ROUTING:
            index = route_pieces(tokens, index + 2, pieces, name)
        elif keyword in NET_KEYWORDS:
            index += 3
        else:
            raise ValueError(f"net {name}: keyword {keyword}")
    return name, frozenset(pins), frozenset(pieces)


def read_wires(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                count = int(line.split()[1])
                break
        else:
            stop(f"no NETS section in {path}")
        tokens = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                try:
                    name, pins, pieces = parse_net(tokens)
                except (ValueError, IndexError) as error:
                    stop(f"{path}: unread net entry: {error}")
                nets[name] = (pins, pieces)
                tokens = []
        else:
            stop(f"{path} ends inside its NETS section")
    if tokens or len(nets) != count:
        stop(f"{path}: {len(nets)} nets read, the NETS section holds {count}")
    return nets


# A clock net is reached from a clock port through buffers, inverters and
# clock gates. Each is given as {net: (driver, sinks)}.
def clock_nets(instances):
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = f"{name}/{pin}"
            else:
                loads.setdefault(net, []).append((name, pin))
    nets = {}
    frontier = list(CLOCK_PORTS)
    while frontier:
        net = frontier.pop()
        if net in nets:
            continue
        sinks = sorted(f"{name}/{pin}" for name, pin in loads.get(net, []))
        nets[net] = (drivers.get(net, "port"), sinks)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if (CLOCK_CELL.match(master) and pin == "A") or (GATE.match(master) and pin == "CLK"):
                frontier.extend(value for key, value in pins.items() if key in OUTPUTS)
    return nets


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--limit", type=int, default=250, help="cells added, moved or removed")
    parser.add_argument("--flops", type=int, default=2, help="new flops expected")
    args = parser.parse_args()

    base_cells = read_placement(args.base_def)
    eco_cells = read_placement(args.eco_def)
    real = lambda cells: {name: cell for name, cell in cells.items() if not FILL.match(cell[0])}
    base_cells = real(base_cells)
    eco_cells = real(eco_cells)

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    moved = sorted(name for name in set(base_cells) & set(eco_cells)
                   if base_cells[name][1:] != eco_cells[name][1:])
    resized = sorted(name for name in set(base_cells) & set(eco_cells)
                     if base_cells[name][0] != eco_cells[name][0])
    changed = len(added) + len(removed) + len(moved) + len(resized)
    print(f"eco_compare: {len(added)} cells added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(resized)} resized ({changed} of at most {args.limit})")
    for name in moved[:10]:
        print(f"eco_compare: moved {name} {base_cells[name][1:]} -> {eco_cells[name][1:]}")
    if changed > args.limit:
        fail(f"{changed} cells added, moved, removed or resized, over the limit of {args.limit}")

    # clock tree
    base = read_netlist(args.base_netlist)
    eco = read_netlist(args.eco_netlist)
    base_clock = clock_nets(base)
    eco_clock = clock_nets(eco)
    new_flops = sorted(name for name in eco if name not in base and FLOP.match(eco[name][0]))
    new_sinks = {f"{name}/CLK" for name in new_flops}
    print(f"eco_compare: {len(base_clock)} clock nets in the base, {len(eco_clock)} in the ECO, "
          f"{len(new_flops)} new flops")
    if len(new_flops) != args.flops:
        fail(f"{len(new_flops)} new flops, {args.flops} expected")

    for net, (driver, sinks) in base_clock.items():
        if net not in eco_clock:
            fail(f"clock net {net} is gone")
            continue
        eco_driver, eco_sinks = eco_clock[net]
        if eco_driver != driver:
            fail(f"clock net {net} is driven by {eco_driver}, was {driver}")
        extra = sorted(set(eco_sinks) - set(sinks))
        lost = sorted(set(sinks) - set(eco_sinks))
        if lost:
            fail(f"clock net {net} lost {lost[:3]}")
        for sink in extra:
            if sink not in new_sinks:
                fail(f"clock net {net} gained {sink}, which is no new flop")
    for net in sorted(set(eco_clock) - set(base_clock)):
        fail(f"clock net {net} is new, driven by {eco_clock[net][0]}")

    for cell in base_clock.values():
        name = cell[0].split("/")[0]
        if name in base_cells and name in eco_cells and base_cells[name] != eco_cells[name]:
            fail(f"clock cell {name} moved or resized")

    # new flops on leaves
    for flop in new_flops:
        net = eco[flop][1].get("CLK")
        if net not in base_clock:
            fail(f"new flop {flop} is clocked by {net}, no clock net of the base")
            continue
        driver = base_clock[net][0].split("/")[0]
        master = base.get(driver, ("",))[0]
        register_sinks = [sink for sink in base_clock[net][1] if FLOP.match(base[sink.split("/")[0]][0])]
        if not CLOCK_CELL.match(master) or not register_sinks:
            fail(f"new flop {flop} is on {net}, which is no leaf of a clock buffer")
            continue
        print(f"eco_compare: new flop {flop} on leaf {net} of {driver} ({master.split('__')[1]}), "
              f"{len(register_sinks)} base registers")

    # wires
    base_wires = read_wires(args.base_def)
    eco_wires = read_wires(args.eco_def)
    clock = {clean(net) for net in base_clock}
    joined = {clean(net) for net, (driver, sinks) in base_clock.items()
              if net in eco_clock and set(eco_clock[net][1]) - set(sinks)}
    differing = 0
    for net in sorted(clock):
        if net not in base_wires or net not in eco_wires:
            fail(f"clock net {net} is missing from the {'base' if net not in base_wires else 'ECO'} DEF")
            continue
        added = len(eco_wires[net][1] - base_wires[net][1])
        lost = len(base_wires[net][1] - eco_wires[net][1])
        if not added and not lost:
            continue
        if net in joined:
            print(f"eco_compare: leaf {net} routed again for its new flop, {pieces(added)} added and {lost} lost")
            continue
        differing += 1
        fail(f"wire of clock net {net} differs from the base: {pieces(added)} added and {lost} lost")
    print(f"eco_compare: {len(clock) - len(joined) - differing} of {len(clock) - len(joined)} clock nets "
          f"keep the base's wires, {len(joined)} leaves take new flops")

    # Every other base net whose pins and cells the ECO does not change keeps
    # its wires too: the ECO holds every such wire through its routes.
    changed_cells = set(moved) | set(resized)
    kept = [net for net, (pins, pieces) in base_wires.items()
            if net not in clock and net in eco_wires and eco_wires[net][0] == pins
            and not any(inst in changed_cells for inst, pin in pins)]
    rewired = sorted(net for net in kept if eco_wires[net][1] != base_wires[net][1])
    print(f"eco_compare: {len(kept) - len(rewired)} of {len(kept)} other nets with the base's pins and cells "
          f"keep the base's wires")
    for net in rewired[:10]:
        added = len(eco_wires[net][1] - base_wires[net][1])
        lost = len(base_wires[net][1] - eco_wires[net][1])
        fail(f"wire of net {net} differs from the base: {pieces(added)} added and {lost} lost")
    if len(rewired) > 10:
        fail(f"{len(rewired) - 10} more nets with the base's pins have other wires")

    if failures:
        print(f"eco_compare: FAIL {len(failures)} findings")
        sys.exit(1)
    print("eco_compare: PASS")


if __name__ == "__main__":
    main()
