#!/usr/bin/env python3
# ==============================================================================
# eco_faults.py : damaged copies of the ECO views for its own checks
# ==============================================================================

import argparse
import os
import re
import sys


def fail(message):
    print(f"eco_faults: FAIL {message}")
    sys.exit(1)


# Moves the first cells of the COMPONENTS section one site east.
def moved_cells(text, count):
    moved = 0

    def shift(match):
        nonlocal moved
        if moved >= count or "__fill_" in match.group(0) or "__tapvpwrvgnd_" in match.group(0):
            return match.group(0)
        moved += 1
        return f"{match.group(1)}( {int(match.group(2)) + 460} {match.group(3)} )"

    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    section = re.sub(r"(- \S+ \S+ .*?\+ PLACED )\( (\d+) (\d+) \)", shift, text[start:end])
    if moved < count:
        fail(f"only {moved} cells to move")
    return text[:start] + section + text[end:]


# Moves one wire segment of a net one site east.
def moved_segment(text, net):
    start = text.index("\nNETS ")
    entry = text.index(f"\n    - {net} ", start)
    end = text.index(" ;\n", entry)
    match = re.compile(r"NEW (\S+) \( (\d+) (\d+)( \d+)? \) \( (\d+|\*) (\d+|\*)").search(text, entry, end)
    if not match:
        fail(f"net {net} has no segment to move")
    layer, x0, y0, ext, x1, y1 = match.groups()
    x1 = x1 if x1 == "*" else str(int(x1) + 460)
    moved = f"NEW {layer} ( {int(x0) + 460} {y0}{ext or ''} ) ( {x1} {y1}"
    return text[:match.start()] + moved + text[match.end():]


# The first net named by the synthesis (_N_) that has a routed segment and
# joins no cell of the ECO (eco_*), nor a new flop, and so keeps its wires.
def unchanged_net(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for match in re.finditer(r"\n    - (_\d+_) (.*?) ;\n", text[start:end], re.S):
        body = match.group(2)
        if "eco_" in body or "reserve" in body or "NEW " not in body:
            continue
        return match.group(1)
    fail("no net of the base with a routed segment and no ECO cell")


def instance_body(text, instance):
    match = re.search(r"\s\\?" + re.escape(instance) + r"\s+\(", text)
    if not match:
        fail(f"no instance {instance}")
    return match.end(), text.index(");", match.end())


def connection(text, instance, pin):
    start, end = instance_body(text, instance)
    match = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not match:
        fail(f"{instance} has no pin {pin}")
    return match.group(1)


# Gives an instance's pin another net.
def rewired(text, instance, pin, net):
    start, end = instance_body(text, instance)
    body = text[start:end]
    new_body, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", body)
    if count != 1:
        fail(f"{instance} has no pin {pin}")
    return text[:start] + new_body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # 300 cells moved
    text = open(args.def_path).read()
    with open(os.path.join(args.out, "moved.def"), "w") as handle:
        handle.write(moved_cells(text, 300))

    # a segment of a clock trunk moved
    with open(os.path.join(args.out, "moved_wire.def"), "w") as handle:
        handle.write(moved_segment(text, "clk_root_net"))

    # a segment of a base signal net that the ECO does not change moved
    net = unchanged_net(text)
    with open(os.path.join(args.out, "moved_signal.def"), "w") as handle:
        handle.write(moved_segment(text, net))
    print(f"eco_faults: moved_signal.def moves a segment of {net}")

    # a new flop on a net of its own
    netlist = open(args.netlist).read()
    new_flop = "u_pages.gen_list[1].gen_reserve.reserve_armed$_DFF_PN0_"
    with open(os.path.join(args.out, "stray_clock.v"), "w") as handle:
        handle.write(rewired(netlist, new_flop, "CLK", "eco_stray_clock"))

    # a base register moved to the clock leaf of another
    clock = connection(netlist, "read_ahead_free[0]$_DFF_PN0_", "CLK")
    with open(os.path.join(args.out, "other_leaf.v"), "w") as handle:
        handle.write(rewired(netlist, "cfg_key[0]$_DFFE_PN0P_", "CLK", clock))

    # a new flop looped on itself, out of its chain
    output = connection(netlist, new_flop, "Q")
    with open(os.path.join(args.out, "unstitched.v"), "w") as handle:
        handle.write(rewired(netlist, new_flop, "SCD", output))
    print(f"eco_faults: moved.def, moved_wire.def, moved_signal.def, stray_clock.v, other_leaf.v and unstitched.v "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
