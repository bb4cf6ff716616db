#!/usr/bin/env python3
# ==============================================================================
# eco_compare.py : ECO layout against its base, cells and clock tree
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

    if failures:
        print(f"eco_compare: FAIL {len(failures)} findings")
        sys.exit(1)
    print("eco_compare: PASS")


if __name__ == "__main__":
    main()
